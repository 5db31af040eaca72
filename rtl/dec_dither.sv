// Dither source (PRBS23, four bits a clock) and its alignment delay line
module dec_dither (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] delay,
  output logic [3:0] word,
  output logic [3:0] aligned
);

  logic [22:0]      state;
  logic [15:0][3:0] history;

  // Four steps of x^23 + x^18 + 1 in one clock. The new bits enter at the
  // bottom, so all four taps still read bits of the old state.
  assign word[0] = state[22] ^ state[17];
  assign word[1] = state[21] ^ state[16];
  assign word[2] = state[20] ^ state[15];
  assign word[3] = state[19] ^ state[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '1;
    end else begin
      state <= {state[18:0], word[0], word[1], word[2], word[3]};
    end
  end

  // Delay line, history[k] holds the word made k edges ago
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      aligned <= '0;
    end else begin
      history <= {history[14:0], word};
      aligned <= history[delay];
    end
  end

endmodule
