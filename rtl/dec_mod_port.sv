// Modulator port registers and the dither output
module dec_mod_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mod_valid,
  input  logic [19:0] mod_coarse,
  input  logic [23:0] mod_fine,
  output logic [3:0]  mod_dither,
  input  logic [3:0]  dither_word,
  output logic        word_valid,
  output logic [19:0] word_coarse,
  output logic [23:0] word_fine,
  output logic [5:0]  fine_last
);

  logic [3:0] dither_held;

  // Port registers
  always_ff @(posedge clk) begin
    word_coarse <= mod_coarse;
    word_fine <= mod_fine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mod_valid;
    end
  end

  // Sample 3 of the last valid word, lane 0's previous sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_last <= '0;
    end else if (word_valid) begin
      fine_last <= word_fine[23:18];
    end
  end

  // Dither to the front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither_held <= '0;
    end else begin
      dither_held <= dither_word;
    end
  end

  // The reset synchronizer asserts on an edge, so the port drops with it
  // rather than one clock later.
  assign mod_dither = dither_held & {4{rst_n}};

endmodule
