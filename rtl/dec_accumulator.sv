// Window accumulator, 40 bits split at bit 24
//
// The lower 24 bits add one term per clock and hand their carry to the upper
// 16 bits through a register, so the loop that must close in one clock is
// only the 24-bit add and the clear select. The upper half adds that carry
// and the term's sign one clock later. On a dump the next term starts a new
// window, and the finished sum is captured with its upper half completed.
// The dump request arrives one clock early and is registered here, so the
// long wire from the LMS unit does not share a clock with the clear select.
module dec_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] term,
  input  logic        dump_request,
  output logic [39:0] window_sum
);

  logic [23:0] lower;
  logic [15:0] upper;
  logic        carry;
  logic        sign;
  logic [24:0] lower_next;
  logic [15:0] upper_next;
  logic        dump;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump <= 1'b0;
    end else begin
      dump <= dump_request;
    end
  end

  assign lower_next = {1'b0, dump ? 24'd0 : lower} + {1'b0, term};
  assign upper_next = upper + {16{sign}} + {15'd0, carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower <= '0;
      carry <= 1'b0;
      sign <= 1'b0;
      upper <= '0;
    end else begin
      lower <= lower_next[23:0];
      carry <= lower_next[24];
      sign <= term[23];
      upper <= dump ? 16'd0 : upper_next;
    end
  end

  // Dumped sum, clocked once a window
  logic dump_clk;

  dec_clock_gate dump_gate (
    .clk        (clk),
    .enable     (dump),
    .test_enable(scan_en),
    .gated_clk  (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    window_sum <= {upper_next, lower};
  end

endmodule
