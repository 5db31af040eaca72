// What dec_cfg_sync guarantees to dec_lms about the loaded bank and its strobe
module crossing_env #(
  parameter int PCLK_GAP     = 2,
  parameter int DUMP_MIN     = 255,
  parameter int CFG_DUMP_MIN = DUMP_MIN,
  parameter int STROBE_RUN   = 3,
  parameter bit INVARIANTS   = 1
) (
  input logic        pclk,
  input logic        prst_n,
  input logic [4:0]  cfg_step,
  input logic [15:0] cfg_dump,
  input logic [3:0]  cfg_delay,
  input logic        cfg_freeze,
  input logic        cfg_changed,
  input logic        clk_adc,
  input logic        cfg_rst_n,
  input logic        adc_rst_n,
  input logic [17:0] coef_g,
  input logic [15:0] coef_c,
  input logic        drop
);

  logic [17:0] mirror_g;
  logic [15:0] mirror_c;
  logic        overflow_set;
  logic [4:0]  loaded_step;
  logic [15:0] loaded_dump;
  logic [3:0]  loaded_delay;
  logic        loaded_freeze;
  logic        loaded_strobe;

  // Brought out as ports by the script
  logic        bank_request;
  logic        bank_request_seen;
  logic        bank_acknowledge;
  logic [15:0] bank_dump;
  logic [15:0] bank_hold_dump;

  dec_cfg_sync crossings (.*);

  // Clocks
  //
  // clk_adc toggles on every step. pclk is free but for its rising edges,
  // which are at least PCLK_GAP clk_adc edges apart. The kits run clk_adc at
  // 3.6 (IHP) and 6 (ASAP7) times pclk, so a gap of two leaves a cycle for a
  // synchronizer that resolves late. The pclk-side inputs may move at any
  // step.
  logic       pclk_last;
  logic       adc_last;
  logic       pclk_rose;
  logic       adc_rose;
  logic [1:0] adc_edges = 2'd0;
  logic [1:0] edges_now;
  logic [1:0] pclk_edges = 2'd0;
  logic       ready;

  assign pclk_rose = !$initstate && pclk && !pclk_last;
  assign adc_rose = !$initstate && clk_adc && !adc_last;
  assign edges_now = adc_edges + 2'(adc_rose && adc_edges != 2'd3);
  assign ready = pclk_edges == 2'd3;

  always @($global_clock) begin
    if ($initstate) begin
      assume (!pclk && !clk_adc);
    end else begin
      assume (clk_adc != adc_last);
      if (pclk_rose) begin
        assume (edges_now >= 2'(PCLK_GAP));
      end
      if (!adc_rose) begin
        assume ($stable(cfg_rst_n));
      end
    end
    pclk_last <= pclk;
    adc_last <= clk_adc;
    adc_edges <= pclk_rose ? 2'd0 : edges_now;
    if (pclk_rose && !ready) begin
      pclk_edges <= pclk_edges + 2'd1;
    end
  end

  // Power-up: presetn is held over three pclk edges, so both sides are reset
  // and the synchronizers are flushed. From then on the resets are free.
  // cfg_dump has its floor from the register bank's reset on (regs_dump).
  always_comb begin
    if (!ready) begin
      assume (!prst_n);
      assume (!cfg_rst_n);
    end else begin
      assume (cfg_dump >= 16'(CFG_DUMP_MIN));
    end
  end

  // The cycle before, as seen at each clk_adc edge
  logic        adc_started = 1'b0;
  logic [25:0] loaded;
  logic [25:0] last_loaded;
  logic [7:0]  strobe_run = 8'd0;

  assign loaded = {loaded_step, loaded_dump, loaded_delay, loaded_freeze};

  always_ff @(posedge clk_adc) begin
    adc_started <= 1'b1;
    last_loaded <= loaded;
    strobe_run <= loaded_strobe ? strobe_run + 8'(strobe_run != 8'hff) : 8'd0;
  end

  // Facts for dec_lms
  //
  // The strobe can be high on three cycles in a row when the two resets are
  // pulsed apart: a stale request seen after a clk_adc-side reset, the
  // request pulled back by prst_n, then the strobe of the next reset. Four
  // cannot happen.
  always_comb begin
    if (adc_started && loaded != last_loaded) begin
      assert (loaded_strobe);
    end
    assert (loaded_dump >= 16'(DUMP_MIN));
    assert (!(loaded_strobe && strobe_run >= 8'(STROBE_RUN)));
  end

  // Invariants that make the induction close, not needed for a search
  //
  // From the second power-up edge on no request is out until the first
  // transfer starts, and the held bank is garbage only until then.
  if (INVARIANTS) begin : invariants
    always_comb begin
      if (pclk_edges != 2'd0 && !ready) begin
        assert (!bank_request);
      end
      if (pclk_edges >= 2'd2) begin
        assert (bank_dump >= 16'(DUMP_MIN));
        assert (bank_hold_dump >= 16'(DUMP_MIN)
                || (!bank_request && !bank_request_seen && !bank_acknowledge));
      end
    end
  end

endmodule
