// Crossings between the register bus and clk_adc
//
// Three handshakes pass between the domains, each a request toggle answered by
// an acknowledge toggle through dec_sync. The configuration bank goes to
// clk_adc, the coefficients come back to a pclk mirror in free-running
// transfers, and dropped samples come back as overflow requests. Data crosses
// only in hold registers that stay still from the request until its
// acknowledge returns, and every handshake is reset by presetn on both sides.
module dec_cfg_sync (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [4:0]  cfg_step,
  input  logic [15:0] cfg_dump,
  input  logic [3:0]  cfg_delay,
  input  logic        cfg_freeze,
  input  logic        cfg_changed,
  output logic [17:0] mirror_g,
  output logic [15:0] mirror_c,
  output logic        overflow_set,
  input  logic        clk_adc,
  input  logic        cfg_rst_n,
  // No crossing is reset by the datapath reset, so a clk_adc reset alone
  // never disturbs a transfer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        adc_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  loaded_step,
  output logic [15:0] loaded_dump,
  output logic [3:0]  loaded_delay,
  output logic        loaded_freeze,
  output logic        loaded_strobe,
  input  logic [17:0] coef_g,
  input  logic [15:0] coef_c,
  input  logic        drop
);

  localparam logic [4:0]  STEP_RESET  = 5'd10;
  localparam logic [15:0] DUMP_RESET  = 16'd4095;
  localparam logic [3:0]  DELAY_RESET = 4'd4;
  localparam logic [17:0] GAIN_RESET  = 18'h1_0000;

  // Reset order under presetn
  //
  // We force both ends of every toggle pair to zero, so a pair agrees again
  // after the reset and no toggle from before it is taken for a new one. The
  // clk_adc side is forced first because clk_adc is the faster clock (3.6 or
  // 6 times pclk), so every toggle the pclk side compares after its own
  // release was sampled after that force. The clk_adc side stays in reset one edge longer than its
  // synchronizer says. The pclk side was forced before presetn rose, so by then
  // every toggle the clk_adc side compares was sampled after that force and
  // well clear of it.
  logic cfg_settled;
  logic cfg_live;

  always_ff @(posedge clk_adc)
    cfg_settled <= cfg_rst_n;

  assign cfg_live = cfg_rst_n && cfg_settled;

  // Configuration bank, pclk side
  logic        bank_request;
  logic        bank_pending;
  logic        bank_acknowledge_seen;
  logic        bank_idle;
  logic        bank_start;
  logic [4:0]  bank_hold_step;
  logic [15:0] bank_hold_dump;
  logic [3:0]  bank_hold_delay;
  logic        bank_hold_freeze;

  // A write seen while a transfer is out waits in bank_pending and goes whole
  // in the next one.
  assign bank_idle = bank_request == bank_acknowledge_seen;
  assign bank_start = bank_idle && (bank_pending || cfg_changed);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      bank_request <= 1'b0;
      bank_pending <= 1'b0;
    end else if (bank_start) begin
      bank_request <= !bank_request;
      bank_pending <= 1'b0;
    end else if (cfg_changed) begin
      bank_pending <= 1'b1;
    end
  end

  // Held banks are only read after a request, so they need no reset
  always_ff @(posedge pclk) begin
    if (prst_n && bank_start) begin
      bank_hold_step <= cfg_step;
      bank_hold_dump <= cfg_dump;
      bank_hold_delay <= cfg_delay;
      bank_hold_freeze <= cfg_freeze;
    end
  end

  // Configuration bank, clk_adc side
  logic bank_request_seen;
  logic bank_acknowledge;
  logic bank_arrived;

  dec_sync bank_request_sync (
    .clk(clk_adc),
    .d  (bank_request),
    .q  (bank_request_seen)
  );

  assign bank_arrived = bank_request_seen != bank_acknowledge;

  always_ff @(posedge clk_adc) begin
    if (!cfg_live)
      bank_acknowledge <= 1'b0;
    else
      bank_acknowledge <= bank_request_seen;
  end

  // Loaded bank
  logic [4:0]  bank_step;
  logic [15:0] bank_dump;
  logic [3:0]  bank_delay;
  logic        bank_freeze;
  logic        bank_loaded;

  always_ff @(posedge clk_adc) begin
    if (!cfg_live) begin
      bank_step <= STEP_RESET;
      bank_dump <= DUMP_RESET;
      bank_delay <= DELAY_RESET;
      bank_freeze <= 1'b0;
      bank_loaded <= 1'b0;
    end else begin
      bank_loaded <= bank_arrived;
      if (bank_arrived) begin
        bank_step <= bank_hold_step;
        bank_dump <= bank_hold_dump;
        bank_delay <= bank_hold_delay;
        bank_freeze <= bank_hold_freeze;
      end
    end
  end

  // Like the port outputs, the bank shows its reset values as soon as the
  // synchronizer asserts, two edges after presetn falls, and the strobe marks
  // that cycle.
  assign loaded_step = cfg_rst_n ? bank_step : STEP_RESET;
  assign loaded_dump = cfg_rst_n ? bank_dump : DUMP_RESET;
  assign loaded_delay = cfg_rst_n ? bank_delay : DELAY_RESET;
  assign loaded_freeze = cfg_rst_n && bank_freeze;
  assign loaded_strobe = bank_loaded || (cfg_settled && !cfg_rst_n);

  dec_sync bank_acknowledge_sync (
    .clk(pclk),
    .d  (bank_acknowledge),
    .q  (bank_acknowledge_seen)
  );

  // Coefficient mirror, clk_adc side
  logic        coef_request;
  logic        coef_acknowledge_seen;
  logic        coef_idle;
  logic [17:0] coef_hold_g;
  logic [15:0] coef_hold_c;

  // A new transfer starts on every acknowledge. A clk_adc reset must not pull
  // a request back, because a pclk side still taking the held pair could then
  // see it change and tear the mirror.
  assign coef_idle = coef_request == coef_acknowledge_seen;

  always_ff @(posedge clk_adc) begin
    if (!cfg_live)
      coef_request <= 1'b0;
    else if (coef_idle)
      coef_request <= !coef_request;
  end

  always_ff @(posedge clk_adc) begin
    if (cfg_live && coef_idle) begin
      coef_hold_g <= coef_g;
      coef_hold_c <= coef_c;
    end
  end

  // Coefficient mirror, pclk side
  logic coef_request_seen;
  logic coef_acknowledge;

  dec_sync coef_request_sync (
    .clk(pclk),
    .d  (coef_request),
    .q  (coef_request_seen)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      coef_acknowledge <= 1'b0;
      mirror_g <= GAIN_RESET;
      mirror_c <= 16'd0;
    end else begin
      coef_acknowledge <= coef_request_seen;
      if (coef_request_seen != coef_acknowledge) begin
        mirror_g <= coef_hold_g;
        mirror_c <= coef_hold_c;
      end
    end
  end

  dec_sync coef_acknowledge_sync (
    .clk(clk_adc),
    .d  (coef_acknowledge),
    .q  (coef_acknowledge_seen)
  );

  // Overflow requests, clk_adc side
  logic overflow_request;
  logic overflow_pending;
  logic overflow_acknowledge_seen;
  logic overflow_idle;

  // A drop while a request is out waits for the next one. Neither is cleared
  // by a clk_adc reset, so no drop is lost.
  assign overflow_idle = overflow_request == overflow_acknowledge_seen;

  always_ff @(posedge clk_adc) begin
    if (!cfg_live) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (overflow_idle && (drop || overflow_pending)) begin
      overflow_request <= !overflow_request;
      overflow_pending <= 1'b0;
    end else if (drop) begin
      overflow_pending <= 1'b1;
    end
  end

  // Overflow requests, pclk side
  logic overflow_request_seen;
  logic overflow_acknowledge;

  dec_sync overflow_request_sync (
    .clk(pclk),
    .d  (overflow_request),
    .q  (overflow_request_seen)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      overflow_acknowledge <= 1'b0;
      overflow_set <= 1'b0;
    end else begin
      overflow_acknowledge <= overflow_request_seen;
      overflow_set <= overflow_request_seen != overflow_acknowledge;
    end
  end

  dec_sync overflow_acknowledge_sync (
    .clk(clk_adc),
    .d  (overflow_acknowledge),
    .q  (overflow_acknowledge_seen)
  );

endmodule
