// dec_lms against its pending-flag mutant, same inputs, under the crossing's guarantees
module lms_equiv #(
  parameter int DUMP_MIN   = 255,
  parameter int STROBE_RUN = 3,
  parameter bit INVARIANTS = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [4:0]  loaded_step,
  input logic [15:0] loaded_dump,
  input logic [3:0]  loaded_delay,
  input logic        loaded_freeze,
  input logic        loaded_strobe,
  input logic [39:0] gain_sum,
  input logic [39:0] coupling_sum
);

  // Both copies, with their registers brought out as ports by expose -dff in
  // the sby script. Copy 0 is the RTL, copy 1 the mutant. The lane outputs
  // are flat vectors here because yosys cannot size a packed array declared
  // in a generate block.
  for (genvar copy = 0; copy < 2; copy++) begin : side
    logic [3:0]       active_delay;
    logic             dump_request;
    logic [71:0]      lane_g;
    logic [63:0]      lane_c;
    logic [17:0]      coef_g;
    logic [15:0]      coef_c;

    logic             pending;
    logic [4:0]       active_step;
    logic [15:0]      active_dump;
    logic             active_freeze;
    logic [15:0]      remaining;
    logic             boundary;
    logic [6:0]       boundary_delay;
    logic [4:0]       shift;
    logic [31:9]      above;
    logic             freeze;
    logic [5:1]       stage_valid;
    logic [49:0]      gain_shifted1;
    logic [47:0]      coupling_shifted1;
    logic             gain_over1;
    logic             coupling_over1;
    logic             gain_negative1;
    logic             coupling_negative1;
    logic [49:0]      gain_step2;
    logic [47:0]      coupling_step2;
    logic [24:0]      gain_lower3;
    logic             gain_carry3;
    logic [24:0]      gain_step_upper3;
    logic [23:0]      coupling_lower3;
    logic             coupling_carry3;
    logic [23:0]      coupling_step_upper3;
    logic [50:0]      gain_result4;
    logic [48:0]      coupling_result4;
    logic [48:0]      gain_state;
    logic [46:0]      coupling_state;

    if (copy == 0) begin : pick
      dec_lms lms (.*);
    end else begin : pick
      dec_lms_mutant lms (.*);
    end

    // Every register but pending
    logic [715:0] state;

    assign state = {
      active_step, active_dump, active_delay, active_freeze, remaining, boundary,
      boundary_delay, shift, above, freeze, stage_valid,
      gain_shifted1, coupling_shifted1, gain_over1, coupling_over1,
      gain_negative1, coupling_negative1, gain_step2, coupling_step2,
      gain_lower3, gain_carry3, gain_step_upper3,
      coupling_lower3, coupling_carry3, coupling_step_upper3,
      gain_result4, coupling_result4, gain_state, coupling_state, lane_g, lane_c
    };
  end

  // Clock and input timing
  //
  // The inputs come from clk flops, so they only move at a rising edge. The
  // run starts in the low phase to give the clock gate's latch a defined
  // value before the first edge.
  logic [25:0] loaded;

  assign loaded = {loaded_step, loaded_dump, loaded_delay, loaded_freeze};

  always @($global_clock) begin
    if ($initstate) begin
      assume (!clk);
    end else begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable({rst_n, scan_en, loaded, loaded_strobe, gain_sum, coupling_sum}));
      end
    end
  end

  // The cycle before, as seen at each rising edge
  logic        started = 1'b0;
  logic        last_rst_n;
  logic [25:0] last_loaded;
  logic [7:0]  strobe_run = 8'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_rst_n <= rst_n;
    last_loaded <= loaded;
    strobe_run <= loaded_strobe ? strobe_run + 8'(strobe_run != 8'hff) : 8'd0;
  end

  // Environment
  //
  // Both copies start from the same state and take a reset at the first edge.
  // The bank facts below are proved in crossing.sby and regs_dump.sby.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (side[0].state == side[1].state);
      assume (side[0].pending == side[1].pending);
    end
    if (started && rst_n && !loaded_strobe) begin
      assume (loaded == last_loaded);
    end
    assume (loaded_dump >= 16'(DUMP_MIN));
    assume (!(loaded_strobe && strobe_run >= 8'(STROBE_RUN)));
  end

  // Outputs
  always_comb begin
    assert (side[0].active_delay == side[1].active_delay);
    assert (side[0].dump_request == side[1].dump_request);
    assert (side[0].lane_g == side[1].lane_g);
    assert (side[0].lane_c == side[1].lane_c);
    assert (side[0].coef_g == side[1].coef_g);
    assert (side[0].coef_c == side[1].coef_c);
  end

  // Invariants that make the induction close. A search for a counterexample
  // does not need them.
  //
  // Only pending may differ. With pending clear the RTL's active bank equals
  // last cycle's loaded bank. The mutant's pending stays clear only while
  // the strobe has been high on every cycle of the window so far, so a
  // window that outlasts any strobe run always ends with it set.
  logic [4:0]  active_step;
  logic [15:0] active_dump;
  logic [15:0] remaining;

  assign active_step = side[0].active_step;
  assign active_dump = side[0].active_dump;
  assign remaining = side[0].remaining;

  if (INVARIANTS) begin : invariants
    always_comb begin
      assert (side[0].state == side[1].state);
      if (started) begin
        assert (strobe_run <= 8'(STROBE_RUN));
        assert (active_dump >= 16'(DUMP_MIN));
        assert (remaining <= active_dump);
        assert (!side[0].boundary || remaining == 16'd0);
        if (!side[0].pending) begin
          assert ({active_step, active_dump, side[0].active_delay, side[0].active_freeze}
                  == last_loaded);
        end
        if (last_rst_n && !side[1].pending) begin
          assert (active_dump - remaining <= 16'(strobe_run));
        end
      end
    end
  end

endmodule
