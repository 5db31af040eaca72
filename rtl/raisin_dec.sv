// Raisin-DEC top level
module raisin_dec #(
  parameter int HB2_TAPS = 47
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        mod_valid,
  input  logic [19:0] mod_coarse,
  input  logic [23:0] mod_fine,
  output logic [3:0]  mod_dither,
  output logic        ddc_valid,
  output logic [15:0] ddc_data,
  input  logic        ddc_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  // No load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic adc_rst_n;
  logic apb_rst_n;
  logic cfg_rst_n;

  dec_reset_sync adc_reset (
    .clk      (clk_adc),
    .rst_in_n (rst_adc_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  dec_reset_sync apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // The clk_adc copy of the configuration belongs to the register bus reset
  dec_reset_sync cfg_reset (
    .clk      (clk_adc),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // Register bus and crossings
  logic [4:0]  cfg_step;
  logic [15:0] cfg_dump;
  logic [3:0]  cfg_delay;
  logic        cfg_freeze;
  logic        cfg_changed;
  logic [17:0] mirror_g;
  logic [15:0] mirror_c;
  logic        overflow_set;
  logic [4:0]  loaded_step;
  logic [15:0] loaded_dump;
  logic [3:0]  loaded_delay;
  logic        loaded_freeze;
  logic        loaded_strobe;
  logic [17:0] coef_g;
  logic [15:0] coef_c;
  logic        drop;

  dec_apb_regs registers (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_step    (cfg_step),
    .cfg_dump    (cfg_dump),
    .cfg_delay   (cfg_delay),
    .cfg_freeze  (cfg_freeze),
    .cfg_changed (cfg_changed),
    .mirror_g    (mirror_g),
    .mirror_c    (mirror_c),
    .overflow_set(overflow_set)
  );

  dec_cfg_sync crossings (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .cfg_step     (cfg_step),
    .cfg_dump     (cfg_dump),
    .cfg_delay    (cfg_delay),
    .cfg_freeze   (cfg_freeze),
    .cfg_changed  (cfg_changed),
    .mirror_g     (mirror_g),
    .mirror_c     (mirror_c),
    .overflow_set (overflow_set),
    .clk_adc      (clk_adc),
    .cfg_rst_n    (cfg_rst_n),
    .adc_rst_n    (adc_rst_n),
    .loaded_step  (loaded_step),
    .loaded_dump  (loaded_dump),
    .loaded_delay (loaded_delay),
    .loaded_freeze(loaded_freeze),
    .loaded_strobe(loaded_strobe),
    .coef_g       (coef_g),
    .coef_c       (coef_c),
    .drop         (drop)
  );

  // Modulator port and dither
  logic        word_valid;
  logic [19:0] word_coarse;
  logic [23:0] word_fine;
  logic [5:0]  fine_last;
  logic [3:0]  dither_word;
  logic [3:0]  dither_aligned;
  logic [3:0]  active_delay;

  dec_mod_port modulator (
    .clk        (clk_adc),
    .rst_n      (adc_rst_n),
    .mod_valid  (mod_valid),
    .mod_coarse (mod_coarse),
    .mod_fine   (mod_fine),
    .mod_dither (mod_dither),
    .dither_word(dither_word),
    .word_valid (word_valid),
    .word_coarse(word_coarse),
    .word_fine  (word_fine),
    .fine_last  (fine_last)
  );

  dec_dither dither (
    .clk    (clk_adc),
    .rst_n  (adc_rst_n),
    .delay  (active_delay),
    .word   (dither_word),
    .aligned(dither_aligned)
  );

  // Combiner lanes
  logic [3:0][17:0] lane_g;
  logic [3:0][15:0] lane_c;
  // Every lane carries the same valid, and the decimator takes lane 0's
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][19:0] lane_y;
  logic [3:0][16:0] gain_terms;
  logic [3:0][21:0] coupling_terms;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [5:0] fine_prev;

    if (lane == 0) begin : first
      assign fine_prev = fine_last;
    end else begin : later
      assign fine_prev = word_fine[6*lane-1 -: 6];
    end

    dec_combiner_lane combiner (
      .clk          (clk_adc),
      .rst_n        (adc_rst_n),
      .in_valid     (word_valid),
      .in_coarse    (word_coarse[5*lane +: 5]),
      .in_fine      (word_fine[6*lane +: 6]),
      .in_fine_prev (fine_prev),
      .coef_g       (lane_g[lane]),
      .coef_c       (lane_c[lane]),
      .dither       (dither_aligned[lane]),
      .y_valid      (lane_valid[lane]),
      .y            (lane_y[lane]),
      .gain_term    (gain_terms[lane]),
      .coupling_term(coupling_terms[lane])
    );
  end

  // Correlators and the coefficient update
  logic        dump_request;
  logic [39:0] gain_sum;
  logic [39:0] coupling_sum;

  dec_correlator #(
    .WIDTH(17)
  ) gain_correlator (
    .clk         (clk_adc),
    .rst_n       (adc_rst_n),
    .scan_en     (scan_en),
    .lane_terms  (gain_terms),
    .dump_request(dump_request),
    .window_sum  (gain_sum)
  );

  dec_correlator #(
    .WIDTH(22)
  ) coupling_correlator (
    .clk         (clk_adc),
    .rst_n       (adc_rst_n),
    .scan_en     (scan_en),
    .lane_terms  (coupling_terms),
    .dump_request(dump_request),
    .window_sum  (coupling_sum)
  );

  dec_lms lms (
    .clk          (clk_adc),
    .rst_n        (adc_rst_n),
    .scan_en      (scan_en),
    .loaded_step  (loaded_step),
    .loaded_dump  (loaded_dump),
    .loaded_delay (loaded_delay),
    .loaded_freeze(loaded_freeze),
    .loaded_strobe(loaded_strobe),
    .active_delay (active_delay),
    .dump_request (dump_request),
    .gain_sum     (gain_sum),
    .coupling_sum (coupling_sum),
    .lane_g       (lane_g),
    .lane_c       (lane_c),
    .coef_g       (coef_g),
    .coef_c       (coef_c)
  );

  // Decimator and output link
  logic        sinc_valid;
  logic [21:0] sinc_data;
  logic        first_half_valid;
  logic [21:0] first_half_data;
  logic        second_half_valid;
  logic [41:0] second_half_data;

  dec_sinc4 sinc (
    .clk      (clk_adc),
    .rst_n    (adc_rst_n),
    .scan_en  (scan_en),
    .in_valid (lane_valid[0]),
    .in_y     (lane_y),
    .out_valid(sinc_valid),
    .out_data (sinc_data)
  );

  dec_halfband #(
    .STAGE(1),
    .TAPS (23),
    .IN_W (22),
    .OUT_W(22),
    .SHIFT(17)
  ) first_half (
    .clk      (clk_adc),
    .rst_n    (adc_rst_n),
    .scan_en  (scan_en),
    .in_valid (sinc_valid),
    .in_data  (sinc_data),
    .out_valid(first_half_valid),
    .out_data (first_half_data)
  );

  dec_halfband #(
    .STAGE(2),
    .TAPS (HB2_TAPS),
    .IN_W (22),
    .OUT_W(42),
    .SHIFT(0)
  ) second_half (
    .clk      (clk_adc),
    .rst_n    (adc_rst_n),
    .scan_en  (scan_en),
    .in_valid (first_half_valid),
    .in_data  (first_half_data),
    .out_valid(second_half_valid),
    .out_data (second_half_data)
  );

  dec_output link (
    .clk      (clk_adc),
    .rst_n    (adc_rst_n),
    .in_valid (second_half_valid),
    .in_data  (second_half_data),
    .ddc_ready(ddc_ready),
    .ddc_valid(ddc_valid),
    .ddc_data (ddc_data),
    .drop     (drop)
  );

endmodule
