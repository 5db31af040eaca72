// Correlator: four-lane pre-sum into a window accumulator
module dec_correlator #(
  parameter int WIDTH = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][WIDTH-1:0] lane_terms,
  input  logic                  dump_request,
  output logic [39:0]           window_sum
);

  logic [3:0][23:0] extended;
  logic [23:0]      first_sum;
  logic [23:0]      first_carry;
  logic [23:0]      second_sum;
  logic [23:0]      second_carry;
  logic [23:0]      term;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      extended[lane] = 24'(signed'(lane_terms[lane]));
    end
  end

  // Four terms to two, then one adder
  assign first_sum = extended[0] ^ extended[1] ^ extended[2];
  assign first_carry = ((extended[0] & extended[1]) | (extended[0] & extended[2])
                      | (extended[1] & extended[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ extended[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & extended[3])
                       | (first_carry & extended[3])) << 1;

  // Lanes hold zero terms in reset, so the pre-sum needs no reset of its own.
  always_ff @(posedge clk) begin
    term <= second_sum + second_carry;
  end

  dec_accumulator accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .term        (term),
    .dump_request(dump_request),
    .window_sum  (window_sum)
  );

endmodule
