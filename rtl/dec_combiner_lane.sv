// One combiner lane
//
// The lane corrects one sample per word for residue gain, coupling and
// dither: y = (coarse - 16) * 4096 + ((g * fine - 2 * c * fine_prev) >>> 8)
// - (2 * d - 1) * 2048. Both products are radix-4 Booth trees, compressed in
// carry-save form over the first two stages and resolved by one adder in the
// third, so y is registered three edges after the port register. A fourth
// stage forms this lane's share of the two correlator terms from y >>> 4.
module dec_combiner_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [4:0]  in_coarse,
  input  logic [5:0]  in_fine,
  input  logic [5:0]  in_fine_prev,
  input  logic [17:0] coef_g,
  input  logic [15:0] coef_c,
  input  logic        dither,
  output logic        y_valid,
  output logic [19:0] y,
  output logic [16:0] gain_term,
  output logic [21:0] coupling_term
);

  // Booth digit of three multiplier bits: {negative, double, single}
  function automatic logic [2:0] booth(input logic [2:0] bits);
    logic double_digit;
    double_digit = (bits == 3'b100) || (bits == 3'b011);
    return {bits[2], double_digit, bits[1] ^ bits[0]};
  endfunction

  // Stage 1: partial products
  //
  // Each Booth row is held as its value plus 2^(msb) with the top bit
  // inverted, so no row needs sign extension. The offsets of all six rows add
  // up to -(2^24 - 2^18), which the coarse row of stage 2 carries. The +1 of
  // each negated row sits in a free low bit of a later row.
  logic [6:0]       fine_bits;
  logic [6:0]       prev_bits;
  logic [2:0][2:0]  gain_digit;
  logic [2:0][2:0]  coupling_digit;
  logic [2:0][18:0] gain_magnitude;
  logic [2:0][19:0] gain_row;
  logic [2:0][16:0] coupling_magnitude;
  logic [2:0][17:0] coupling_word;
  logic [2:0][17:0] coupling_row;

  assign fine_bits = {in_fine, 1'b0};
  assign prev_bits = {in_fine_prev, 1'b0};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      gain_digit[j] = booth(fine_bits[2*j +: 3]);
      gain_magnitude[j] = gain_digit[j][1] ? {coef_g, 1'b0}
                        : gain_digit[j][0] ? {1'b0, coef_g}
                        : '0;
      gain_row[j] = {~gain_digit[j][2], gain_magnitude[j] ^ {19{gain_digit[j][2]}}};

      // The coupling product is subtracted, so its digits are negated
      coupling_digit[j] = booth(prev_bits[2*j +: 3]);
      coupling_digit[j][2] = ~coupling_digit[j][2];
      coupling_magnitude[j] = coupling_digit[j][1] ? {coef_c, 1'b0}
                            : coupling_digit[j][0] ? {coef_c[15], coef_c}
                            : '0;
      coupling_word[j] = {coupling_magnitude[j][16], coupling_magnitude[j]}
                       ^ {18{coupling_digit[j][2]}};
      coupling_row[j] = {~coupling_word[j][17], coupling_word[j][16:0]};
    end
  end

  // g * fine rows at bits 0, 2 and 4
  logic [23:0] gain_rows [3];
  logic [23:0] gain_sum_next;
  logic [21:0] gain_carry_next;

  assign gain_rows[0] = 24'(gain_row[0]);
  assign gain_rows[1] = 24'({gain_row[1], coupling_digit[0][2], gain_digit[0][2]});
  assign gain_rows[2] = {gain_row[2], coupling_digit[1][2], gain_digit[1][2], 2'b00};

  assign gain_sum_next = gain_rows[0] ^ gain_rows[1] ^ gain_rows[2];
  assign gain_carry_next = (gain_rows[0][21:0] & gain_rows[1][21:0])
                         | (gain_rows[0][21:0] & gain_rows[2][21:0])
                         | (gain_rows[1][21:0] & gain_rows[2][21:0]);

  // -2 * c * fine_prev rows at bits 1, 3 and 5
  logic [22:1] coupling_rows [3];
  logic [22:1] coupling_sum_next;
  logic [20:3] coupling_carry_next;

  assign coupling_rows[0] = 22'(coupling_row[0]);
  assign coupling_rows[1] = 22'({coupling_row[1], 2'b00});
  assign coupling_rows[2] = {coupling_row[2], gain_digit[2][2], 3'b000};

  assign coupling_sum_next = coupling_rows[0] ^ coupling_rows[1] ^ coupling_rows[2];
  assign coupling_carry_next = (coupling_rows[0][20:3] & coupling_rows[1][20:3])
                             | (coupling_rows[0][20:3] & coupling_rows[2][20:3])
                             | (coupling_rows[1][20:3] & coupling_rows[2][20:3]);

  logic        valid1;
  logic [23:0] gain_sum1;
  logic [21:0] gain_carry1;
  logic [22:1] coupling_sum1;
  logic [20:3] coupling_carry1;
  logic        coupling_negative1;
  logic [4:0]  coarse1;
  logic [5:0]  fine_prev1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    gain_sum1 <= gain_sum_next;
    gain_carry1 <= gain_carry_next;
    coupling_sum1 <= coupling_sum_next;
    coupling_carry1 <= coupling_carry_next;
    coupling_negative1 <= coupling_digit[2][2];
    coarse1 <= in_coarse;
    fine_prev1 <= in_fine_prev;
  end

  // Stage 2: coarse row and carry-save sum
  //
  // The coarse row is 256 * ((coarse - 16) * 4096 - (2 * d - 1) * 2048) plus
  // the Booth offsets, which works out to ((coarse - 32 - d) << 20) + 2^19 +
  // 2^18. Bit 5 takes the +1 of the last coupling row. Everything is modulo
  // 2^28, of which y keeps bits 27 to 8. Bits 27 and 26 of the row are always
  // set and nothing else reaches them, so stage 3 adds them back instead of
  // registering two constant flops.
  logic [5:0]  coarse_top;
  logic [25:0] coarse_row;
  logic [23:0] rows_a;
  logic [23:0] rows_b;
  logic [23:0] rows_c;
  logic [23:0] rows_d;
  logic [23:0] level1_sum;
  logic [23:2] level1_carry;
  logic [23:0] level2_sum;
  logic [24:3] level2_carry;
  logic [25:0] level3_sum;
  logic [25:4] level3_carry;

  assign coarse_top = {1'b1, coarse1} - {5'd0, dither};
  assign coarse_row = {coarse_top, 2'b11, 12'd0, coupling_negative1, 5'd0};

  assign rows_a = gain_sum1;
  assign rows_b = 24'({gain_carry1, 1'b0});
  assign rows_c = 24'({coupling_sum1, 1'b0});
  assign rows_d = 24'({coupling_carry1, 4'b0000});

  assign level1_sum = rows_a ^ rows_b ^ rows_c;
  assign level1_carry = (rows_a[22:1] & rows_b[22:1]) | (rows_a[22:1] & rows_c[22:1])
                      | (rows_b[22:1] & rows_c[22:1]);

  assign level2_sum = level1_sum ^ {level1_carry, 2'b00} ^ rows_d;
  assign level2_carry = (level1_sum[23:2] & level1_carry) | (level1_sum[23:2] & rows_d[23:2])
                      | (level1_carry & rows_d[23:2]);

  assign level3_sum = 26'(level2_sum) ^ 26'({level2_carry, 3'b000}) ^ coarse_row;
  assign level3_carry = (22'(level2_sum[23:3]) & level2_carry)
                      | (22'(level2_sum[23:3]) & coarse_row[24:3])
                      | (level2_carry & coarse_row[24:3]);

  logic        valid2;
  logic        dither2;
  logic [5:0]  fine_prev2;
  logic [25:0] total_sum2;
  logic [25:4] total_carry2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    dither2 <= dither;
    fine_prev2 <= fine_prev1;
    total_sum2 <= level3_sum;
    total_carry2 <= level3_carry;
  end

  // Stage 3: combined sample, and the Booth digits of fine_prev for stage 4
  logic [19:0]     y_next;
  logic            dither3;
  logic [6:0]      prev_bits2;
  logic [2:0][2:0] term_digit;

  assign y_next = 20'(({2'b11, total_sum2} + 28'({total_carry2, 4'b0000})) >> 8);
  assign prev_bits2 = {fine_prev2, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    y <= y_next;
    dither3 <= dither2;
    for (int j = 0; j < 3; j++) begin
      term_digit[j] <= booth(prev_bits2[2*j +: 3]);
    end
  end

  // Stage 4: correlator terms
  //
  // fine_prev * y16 uses the same kind of Booth rows, at bits 0, 2 and 4.
  // Their offsets, -(2^17 + 2^19 + 2^21) modulo 2^22 or 11 << 17, are folded
  // into the top of row 0. The +1 of the top row has no free bit left, so it
  // forms a fourth row on its own.
  logic [15:0]      y16;
  logic [16:0]      gain_next;
  logic [2:0][16:0] term_magnitude;
  logic [2:0][17:0] term_word;
  logic [21:0]      term_rows [3];
  logic [21:0]      term_top_one;
  logic [21:0]      term_level1_sum;
  logic [21:1]      term_level1_carry;
  logic [21:0]      term_level2_sum;
  logic [21:2]      term_level2_carry;
  logic [21:0]      coupling_next;

  assign y16 = y[19:4];
  assign gain_next = dither3 ? {y16[15], y16} : -{y16[15], y16};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      term_magnitude[j] = term_digit[j][1] ? {y16, 1'b0}
                        : term_digit[j][0] ? {y16[15], y16}
                        : '0;
      term_word[j] = {term_magnitude[j][16], term_magnitude[j]} ^ {18{term_digit[j][2]}};
    end
  end

  assign term_rows[0] = {2'b01, ~term_word[0][17], term_word[0][17], term_word[0]};
  assign term_rows[1] = 22'({~term_word[1][17], term_word[1][16:0], 1'b0, term_digit[0][2]});
  assign term_rows[2] = {~term_word[2][17], term_word[2][16:0], 1'b0, term_digit[1][2], 2'b00};

  assign term_level1_sum = term_rows[0] ^ term_rows[1] ^ term_rows[2];
  assign term_level1_carry = (term_rows[0][20:0] & term_rows[1][20:0])
                           | (term_rows[0][20:0] & term_rows[2][20:0])
                           | (term_rows[1][20:0] & term_rows[2][20:0]);

  assign term_top_one = 22'({term_digit[2][2], 4'b0000});
  assign term_level2_sum = term_level1_sum ^ {term_level1_carry, 1'b0} ^ term_top_one;
  assign term_level2_carry = (term_level1_sum[20:1] & term_level1_carry[20:1])
                           | (term_level1_sum[20:1] & term_top_one[20:1])
                           | (term_level1_carry[20:1] & term_top_one[20:1]);

  assign coupling_next = term_level2_sum + {term_level2_carry, 2'b00};

  // Gaps give zero terms
  always_ff @(posedge clk) begin
    if (!rst_n || !y_valid) begin
      gain_term <= '0;
      coupling_term <= '0;
    end else begin
      gain_term <= gain_next;
      coupling_term <= coupling_next;
    end
  end

endmodule
