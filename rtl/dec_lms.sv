// Dump windows, active configuration bank and LMS coefficient update
//
// A down-counter cuts the word edges into windows of DUMP + 1, and the bank
// loaded from the register bus becomes active at the next window boundary.
// The boundary travels six edges to meet the first term of the new window at
// the accumulators, which then dump the window sums. The update scales each
// sum by 2^(31 - STEP), limits it, adds it to G or K in two halves, clamps,
// and writes g and c into every lane's copy exactly 12 edges after the
// boundary.
module dec_lms (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       loaded_step,
  input  logic [15:0]      loaded_dump,
  input  logic [3:0]       loaded_delay,
  input  logic             loaded_freeze,
  input  logic             loaded_strobe,
  output logic [3:0]       active_delay,
  output logic             dump_request,
  input  logic [39:0]      gain_sum,
  input  logic [39:0]      coupling_sum,
  output logic [3:0][17:0] lane_g,
  output logic [3:0][15:0] lane_c,
  output logic [17:0]      coef_g,
  output logic [15:0]      coef_c
);

  // Active bank
  logic [4:0]  active_step;
  logic [15:0] active_dump;
  logic        active_freeze;
  logic        pending;
  logic        take_loaded;
  logic        boundary;

  assign take_loaded = pending | loaded_strobe;

  // In reset the active bank follows the loaded one, so settings written
  // before the datapath starts apply from the first word.
  always_ff @(posedge clk) begin
    if (!rst_n || (boundary && take_loaded)) begin
      active_step <= loaded_step;
      active_dump <= loaded_dump;
      active_delay <= loaded_delay;
      active_freeze <= loaded_freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || boundary) begin
      pending <= 1'b0;
    end else if (loaded_strobe) begin
      pending <= 1'b1;
    end
  end

  // Window counter, boundary is high in the clock before a window's first edge
  logic [15:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      boundary <= 1'b1;
    end else begin
      boundary <= remaining == 16'd1;
      if (boundary) begin
        remaining <= take_loaded ? loaded_dump : active_dump;
      end else begin
        remaining <= remaining - 16'd1;
      end
    end
  end

  // Boundary to the accumulators, which register it once more so that it
  // meets the first term of the window. The sums are ready one edge after
  // that.
  logic [6:0] boundary_delay;
  logic       sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_delay <= '0;
    end else begin
      boundary_delay <= {boundary_delay[5:0], boundary};
    end
  end

  assign dump_request = boundary_delay[4];
  assign sum_valid = boundary_delay[6];

  // Step and freeze of the window that is closing, held until its update.
  // The shift is 31 - STEP, and above[t] is set when the shift is at least t,
  // which marks the sum bits that would overflow the limits below.
  logic [4:0]  shift;
  logic [31:9] above;
  logic        freeze;

  always_ff @(posedge clk) begin
    if (boundary) begin
      shift <= ~active_step;
      freeze <= active_freeze;
      for (int t = 9; t < 32; t++) begin
        above[t] <= {1'b0, ~active_step} >= 6'(t);
      end
    end
  end

  // Update sequence
  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], sum_valid};
    end
  end

  // The update registers only clock while an update runs, and in reset so
  // that G, K and the copies take their reset values.
  logic update_enable;
  logic update_clk;

  assign update_enable = sum_valid | (|stage_valid) | !rst_n;

  dec_clock_gate update_gate (
    .clk        (clk),
    .enable     (update_enable),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  // Shift by the upper bits and flag overflow. The gain step is limited to
  // +-2^49 and the coupling step to +-2^47, which is enough for the clamps.
  logic [38:0] gain_differs;
  logic [38:0] coupling_differs;
  logic        gain_over;
  logic        coupling_over;
  logic [49:0] gain_coarse_shift;
  logic [47:0] coupling_coarse_shift;

  assign gain_differs = gain_sum[38:0] ^ {39{gain_sum[39]}};
  assign coupling_differs = coupling_sum[38:0] ^ {39{coupling_sum[39]}};

  always_comb begin
    gain_over = 1'b0;
    for (int i = 18; i < 39; i++) begin
      gain_over = gain_over | (gain_differs[i] & above[49 - i]);
    end
    coupling_over = 1'b0;
    for (int i = 16; i < 39; i++) begin
      coupling_over = coupling_over | (coupling_differs[i] & above[47 - i]);
    end
  end

  assign gain_coarse_shift = {{10{gain_sum[39]}}, gain_sum} << {shift[4:2], 2'b00};
  assign coupling_coarse_shift = {{8{coupling_sum[39]}}, coupling_sum} << {shift[4:2], 2'b00};

  logic [49:0] gain_shifted1;
  logic [47:0] coupling_shifted1;
  logic        gain_over1;
  logic        coupling_over1;
  logic        gain_negative1;
  logic        coupling_negative1;

  always_ff @(posedge update_clk) begin
    gain_shifted1 <= gain_coarse_shift;
    coupling_shifted1 <= coupling_coarse_shift;
    gain_over1 <= gain_over;
    coupling_over1 <= coupling_over;
    gain_negative1 <= gain_sum[39];
    coupling_negative1 <= coupling_sum[39];
  end

  // Finish the shift and limit
  logic [49:0] gain_fine_shift;
  logic [47:0] coupling_fine_shift;
  logic [49:0] gain_step2;
  logic [47:0] coupling_step2;

  assign gain_fine_shift = gain_shifted1 << shift[1:0];
  assign coupling_fine_shift = coupling_shifted1 << shift[1:0];

  always_ff @(posedge update_clk) begin
    gain_step2 <= gain_over1 ? {gain_negative1, {49{~gain_negative1}}} : gain_fine_shift;
    coupling_step2 <= coupling_over1 ? {coupling_negative1, {47{~coupling_negative1}}}
                                     : coupling_fine_shift;
  end

  // Lower halves: G - step and K + step. Both halves read G and K straight
  // from their registers, which is safe because they only change at the end
  // of the update and a window is far longer than the update.
  logic [48:0] gain_state;
  logic [46:0] coupling_state;
  logic [25:0] gain_lower;
  logic [24:0] coupling_lower;
  logic [24:0] gain_step_upper3;
  logic [23:0] coupling_step_upper3;
  logic [24:0] gain_lower3;
  logic        gain_carry3;
  logic [23:0] coupling_lower3;
  logic        coupling_carry3;

  assign gain_lower = {1'b0, gain_state[24:0]} + {1'b0, ~gain_step2[24:0]} + 26'd1;
  assign coupling_lower = {1'b0, coupling_state[23:0]} + {1'b0, coupling_step2[23:0]};

  always_ff @(posedge update_clk) begin
    gain_lower3 <= gain_lower[24:0];
    gain_carry3 <= gain_lower[25];
    gain_step_upper3 <= gain_step2[49:25];
    coupling_lower3 <= coupling_lower[23:0];
    coupling_carry3 <= coupling_lower[24];
    coupling_step_upper3 <= coupling_step2[47:24];
  end

  // Upper halves
  logic [25:0] gain_upper;
  logic [24:0] coupling_upper;
  logic [50:0] gain_result4;
  logic [48:0] coupling_result4;

  assign gain_upper = {2'b00, gain_state[48:25]} + ~{gain_step_upper3[24], gain_step_upper3}
                    + {25'd0, gain_carry3};
  assign coupling_upper = {{2{coupling_state[46]}}, coupling_state[46:24]}
                        + {coupling_step_upper3[23], coupling_step_upper3}
                        + {24'd0, coupling_carry3};

  always_ff @(posedge update_clk) begin
    gain_result4 <= {gain_upper, gain_lower3};
    coupling_result4 <= {coupling_upper, coupling_lower3};
  end

  // Clamp into G and K
  logic [48:0] gain_clamped;
  logic [46:0] coupling_clamped;

  always_comb begin
    if (gain_result4[50]) begin
      gain_clamped = '0;
    end else if (gain_result4[49]) begin
      gain_clamped = '1;
    end else begin
      gain_clamped = gain_result4[48:0];
    end
    if (coupling_result4[48:46] == 3'b000 || coupling_result4[48:46] == 3'b111) begin
      coupling_clamped = coupling_result4[46:0];
    end else begin
      coupling_clamped = {coupling_result4[48], {46{~coupling_result4[48]}}};
    end
  end

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      gain_state <= 49'd1 << 47;
      coupling_state <= '0;
    end else if (stage_valid[4] && !freeze) begin
      gain_state <= gain_clamped;
      coupling_state <= coupling_clamped;
    end
  end

  // Lane copies, all written at the same edge
  always_ff @(posedge update_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        lane_g[lane] <= 18'h1_0000;
        lane_c[lane] <= '0;
      end else if (stage_valid[5]) begin
        lane_g[lane] <= gain_state[48:31];
        lane_c[lane] <= coupling_state[46:31];
      end
    end
  end

  assign coef_g = lane_g[0];
  assign coef_c = lane_c[0];

endmodule
