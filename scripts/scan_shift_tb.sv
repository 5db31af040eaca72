// Shifts a pseudo-random pattern through every scan chain of a raisin_dec netlist
module scan_shift_tb;

  localparam int CHAINS = 9;

  logic        clk_adc = 1'b0;
  logic        pclk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [3:0]  mod_dither;
  logic        ddc_valid;
  logic [15:0] ddc_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Resets stay released: in shift every scan flop takes its scan input.
  raisin_dec dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (1'b1),
    .mod_valid  (1'b0),
    .mod_coarse (20'h0),
    .mod_fine   (24'h0),
    .mod_dither (mod_dither),
    .ddc_valid  (ddc_valid),
    .ddc_data   (ddc_data),
    .ddc_ready  (1'b0),
    .pclk       (pclk),
    .presetn    (1'b1),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (8'h0),
    .apb_pwdata (32'h0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int   length [CHAINS];
  bit   inverted [CHAINS];
  real  period_ns = 10.0;
  int   seed = 1;
  int   shifts = 0;
  int   failures = 0;
  int   compared [CHAINS];
  bit   pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1, one per chain
  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // A chain of length L shows after edge t what went in before edge t - L + 1.
  task automatic shift_chain(int chain, ref logic clock);
    int edges = 0;
    bit expected;
    forever begin
      @(negedge clock);
      if (edges >= length[chain] && edges <= shifts) begin
        expected = pattern[chain][edges - length[chain]] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (failures <= 20)
            $display("SCAN FAIL chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges,
                     scan_out[chain], expected);
        end
      end
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][$];
      @(posedge clock);
      edges++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL no +length%0d or +inverted%0d given", chain, chain);
        $error("chain %0d undescribed", chain);
        $finish;
      end
      shifts = length[chain] > shifts ? length[chain] : shifts;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));

    // Every bit is compared once it has passed the whole chain, so the longest
    // chain is filled twice over.
    shifts = 2 * shifts + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'(seed) * 32'h9E37_79B9 + 32'(chain + 1);
      compared[chain] = 0;
    end

    fork
      forever begin
        #(period_ns / 2) clk_adc = !clk_adc;
      end
      // pclk lags by a third of a period, as no phase is specified
      begin
        #(period_ns / 3);
        forever begin
          #(period_ns / 2) pclk = !pclk;
        end
      end
    join_none
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        if (index < 8)
          shift_chain(index, clk_adc);
        else
          shift_chain(index, pclk);
      join_none
    end

    #(period_ns * (shifts + 4));
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] < length[chain] + 1) begin
        failures++;
        $display("SCAN FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, period_ns);
    else begin
      $display("SCAN FAIL %0d mismatches", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
