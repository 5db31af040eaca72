// Polyphase sinc4 decimator by 4, one output per valid word of four samples.
// The nine samples before the word wait in a history that shifts on each
// valid word. Mirror taps are pre-added, each pair sum splits into one to three
// shifted copies, and two carry-save stages take the thirteen copies down to
// two rows for the final add and the shift by 6.
module dec_sinc4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [79:0] in_y,
  output logic        out_valid,
  output logic [21:0] out_data
);

  function automatic logic [20:0] widen(input logic [19:0] value);
    return {value[19], value};
  endfunction

  function automatic logic [27:0] scaled(input logic [20:0] value, input int shift);
    return 28'(signed'(value)) << shift;
  endfunction

  function automatic logic [27:0] majority(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Word samples, oldest first
  logic [19:0] sample [4];

  for (genvar index = 0; index < 4; index++) begin : split
    assign sample[index] = in_y[20*index +: 20];
  end

  // History, newest first: history[i] holds x[4m-1-i]
  logic        history_clock;
  logic [19:0] history [9];

  dec_clock_gate history_gate (
    .clk,
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (!rst_n) begin
      for (int index = 0; index < 9; index++)
        history[index] <= '0;
    end else begin
      history[0] <= sample[3];
      history[1] <= sample[2];
      history[2] <= sample[1];
      history[3] <= sample[0];
      for (int index = 4; index < 9; index++)
        history[index] <= history[index-4];
    end
  end

  // Pre-add of mirror taps
  logic [20:0] pair_sum [6];

  always_ff @(posedge history_clock) begin
    pair_sum[0] <= widen(sample[3]) + widen(history[8]);
    pair_sum[1] <= widen(sample[2]) + widen(history[7]);
    pair_sum[2] <= widen(sample[1]) + widen(history[6]);
    pair_sum[3] <= widen(sample[0]) + widen(history[5]);
    pair_sum[4] <= widen(history[0]) + widen(history[4]);
    pair_sum[5] <= widen(history[1]) + widen(history[3]);
  end

  // The centre sample x[4m-3] is read from history[6], where the shift has
  // just put it. The next word moves it on one edge later at the earliest,
  // which is the edge at which the first tree stage takes it.
  logic [20:0] centre;

  assign centre = widen(history[6]);

  // Valid pipeline
  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
      out_valid   <= stage_valid[2];
    end
  end

  // Copies for h4 = 1 4 10 20 31 40 44 40 31 20 10 4 1. The -1 of 31 is the
  // inverted row plus the carry into the final add.
  logic [27:0] row [13];

  assign row[0]  = scaled(pair_sum[0], 0);
  assign row[1]  = scaled(pair_sum[1], 2);
  assign row[2]  = scaled(pair_sum[2], 3);
  assign row[3]  = scaled(pair_sum[2], 1);
  assign row[4]  = scaled(pair_sum[3], 4);
  assign row[5]  = scaled(pair_sum[3], 2);
  assign row[6]  = scaled(pair_sum[4], 5);
  assign row[7]  = ~scaled(pair_sum[4], 0);
  assign row[8]  = scaled(pair_sum[5], 5);
  assign row[9]  = scaled(pair_sum[5], 3);
  assign row[10] = scaled(centre, 5);
  assign row[11] = scaled(centre, 3);
  assign row[12] = scaled(centre, 2);

  // 13 rows to 9, copies grouped by shift
  logic [27:0] first_sum [4];
  logic [27:0] first_carry [4];

  assign first_sum[0]   = row[0] ^ row[7] ^ row[3];
  assign first_carry[0] = majority(row[0], row[7], row[3]) << 1;
  assign first_sum[1]   = row[1] ^ row[5] ^ row[12];
  assign first_carry[1] = majority(row[1], row[5], row[12]) << 1;
  assign first_sum[2]   = row[2] ^ row[9] ^ row[11];
  assign first_carry[2] = majority(row[2], row[9], row[11]) << 1;
  assign first_sum[3]   = row[4] ^ row[6] ^ row[8];
  assign first_carry[3] = majority(row[4], row[6], row[8]) << 1;

  // 9 to 6
  logic [27:0] second_sum [3];
  logic [27:0] second_carry [3];

  assign second_sum[0]   = first_sum[0] ^ first_carry[0] ^ first_sum[1];
  assign second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
  assign second_sum[1]   = first_carry[1] ^ first_sum[2] ^ first_carry[2];
  assign second_carry[1] = majority(first_carry[1], first_sum[2], first_carry[2]) << 1;
  assign second_sum[2]   = first_sum[3] ^ row[10] ^ first_carry[3];
  assign second_carry[2] = majority(first_sum[3], row[10], first_carry[3]) << 1;

  // 6 to 4
  logic [27:0] third_sum [2];
  logic [27:0] third_carry [2];

  assign third_sum[0]   = second_sum[0] ^ second_carry[0] ^ second_sum[1];
  assign third_carry[0] = majority(second_sum[0], second_carry[0], second_sum[1]) << 1;
  assign third_sum[1]   = second_carry[1] ^ second_sum[2] ^ second_carry[2];
  assign third_carry[1] = majority(second_carry[1], second_sum[2], second_carry[2]) << 1;

  // First tree register. The low bits left out are always zero.
  logic        tree_clock;
  logic [27:0] upper_sum;
  logic [27:3] upper_carry;
  logic [27:4] lower_sum;
  logic [27:5] lower_carry;

  dec_clock_gate tree_gate (
    .clk,
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    upper_sum   <= third_sum[0];
    upper_carry <= 25'(third_carry[0] >> 3);
    lower_sum   <= 24'(third_sum[1] >> 4);
    lower_carry <= 23'(third_carry[1] >> 5);
  end

  // 4 rows to 2
  logic [27:0] merge_sum;
  logic [27:0] merge_carry;
  logic [27:0] last_sum;
  logic [27:0] last_carry;

  assign merge_sum   = upper_sum ^ {upper_carry, 3'b0} ^ {lower_sum, 4'b0};
  assign merge_carry = majority(upper_sum, {upper_carry, 3'b0}, {lower_sum, 4'b0}) << 1;
  assign last_sum    = merge_sum ^ merge_carry ^ {lower_carry, 5'b0};
  assign last_carry  = majority(merge_sum, merge_carry, {lower_carry, 5'b0}) << 1;

  logic        final_clock;
  logic [27:0] total_sum;
  logic [27:5] total_carry;

  dec_clock_gate final_gate (
    .clk,
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    total_sum   <= last_sum;
    total_carry <= 23'(last_carry >> 5);
  end

  // Final add and shift
  logic output_clock;

  dec_clock_gate output_gate (
    .clk,
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock)
    out_data <= 22'((total_sum + {total_carry, 5'b0} + 28'd1) >> 6);

endmodule
