// Half-band decimator by 2 with one output for every odd input.
// Even and odd inputs go into separate delay lines, since only the centre tap
// ever sees an even one. Each odd input pre-adds the symmetric pairs, every
// nonzero coefficient turns its pair sum into a few shifted copies (canonical
// signed digits), and a pipelined carry-save tree takes the copies down to two
// rows for a carry-propagate add split over two cycles. We flip the sign bit of
// every copy instead of sign-extending it and add the correction as one
// constant at the end, so the tree is no wider than its data.
module dec_halfband
  import dec_coef_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int TAPS  = 23,
  parameter int IN_W  = 22,
  parameter int OUT_W = 22,
  parameter int SHIFT = 17
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [IN_W-1:0]  in_data,
  output logic             out_valid,
  output logic [OUT_W-1:0] out_data
);

  localparam int PAIRS      = (TAPS + 1) / 4;
  localparam int CENTRE     = 2 * PAIRS - 1;
  localparam int ODD_DEPTH  = 2 * PAIRS - 1;
  localparam int EVEN_DEPTH = PAIRS;
  localparam int SUM_W      = IN_W + 1;
  localparam int WIDTH      = SHIFT + OUT_W;
  localparam int LOW        = (WIDTH + 1) / 2 > SHIFT ? (WIDTH + 1) / 2 : SHIFT + 1;

  // Three 3:2 levels fit one clk_adc cycle at 1.2 GHz.
  localparam int LEVELS_PER_STAGE = 3;

  // Table sizes for the elaboration-time plan
  localparam int DIGITS      = 20;
  localparam int MAX_ROWS    = 256;
  localparam int MAX_COLUMNS = 48;
  localparam int MAX_LEVELS  = 12;
  localparam int FIELD       = 12;
  localparam int ROW_BITS    = MAX_ROWS * FIELD;
  localparam int PLAN_BITS   = (MAX_LEVELS + 1) * MAX_COLUMNS * FIELD;

  // Coefficients
  function automatic int coefficient(input int tap);
    if (STAGE == 1)
      return int'(hb1_coef(tap));
    return int'(hb2_coef(TAPS, tap));
  endfunction

  // Sources 0 to PAIRS-1 are the pair sums, source PAIRS is the centre input.
  function automatic int source_coefficient(input int source);
    if (source < PAIRS)
      return coefficient(2 * source);
    return coefficient(CENTRE);
  endfunction

  function automatic int source_width(input int source);
    return source < PAIRS ? SUM_W : IN_W;
  endfunction

  // signed digit of a coefficient at one position, from its canonical form
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = 0;
      if (rest[0]) begin
        digit = 2 - (rest & 3);
        rest = rest - digit;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

  function automatic int count_rows();
    int count;
    count = 0;
    for (int source = 0; source <= PAIRS; source++)
      for (int position = 0; position < DIGITS; position++)
        if (signed_digit(source_coefficient(source), position) != 0)
          count++;
    return count;
  endfunction

  localparam int ROWS = count_rows();

  // Product rows, one per nonzero signed digit.
  // Fields: 0 source, 1 shift, 2 negative.
  function automatic logic [ROW_BITS-1:0] row_table(input int field);
    logic [ROW_BITS-1:0] entries;
    int row;
    int digit;
    entries = '0;
    row = 0;
    for (int source = 0; source <= PAIRS; source++) begin
      for (int position = 0; position < DIGITS; position++) begin
        digit = signed_digit(source_coefficient(source), position);
        if (digit != 0) begin
          if (field == 0)
            entries[row * FIELD +: FIELD] = FIELD'(source);
          else if (field == 1)
            entries[row * FIELD +: FIELD] = FIELD'(position);
          else
            entries[row * FIELD +: FIELD] = FIELD'(digit < 0);
          row++;
        end
      end
    end
    return entries;
  endfunction

  localparam logic [ROW_BITS-1:0] ROW_SOURCE   = row_table(0);
  localparam logic [ROW_BITS-1:0] ROW_SHIFT    = row_table(1);
  localparam logic [ROW_BITS-1:0] ROW_NEGATIVE = row_table(2);

  function automatic int row_source(input int row);
    return int'(ROW_SOURCE[row * FIELD +: FIELD]);
  endfunction

  function automatic int row_shift(input int row);
    return int'(ROW_SHIFT[row * FIELD +: FIELD]);
  endfunction

  function automatic bit row_negative(input int row);
    return ROW_NEGATIVE[row * FIELD];
  endfunction

  // first column past the row, clipped to the sum width
  function automatic int row_end(input int row);
    int last;
    last = row_shift(row) + source_width(row_source(row));
    return last < WIDTH ? last : WIDTH;
  endfunction

  // place of a row's bit among the bits of its column
  function automatic int row_rank(input int row, input int column);
    int rank;
    rank = 0;
    for (int other = 0; other < row; other++)
      if (row_shift(other) <= column && column < row_end(other))
        rank++;
    return rank;
  endfunction

  // Each copy is a' * 2^s with a' = a + 2^(n-1), the source with its sign bit
  // flipped. A negative digit takes ~a' * 2^s instead. The offset is what
  // these rows leave over the true sum, modulo 2^WIDTH.
  function automatic logic [WIDTH-1:0] offset();
    longint total;
    int top;
    total = 0;
    for (int row = 0; row < ROWS; row++) begin
      top = row_shift(row) + source_width(row_source(row)) - 1;
      total = total - (longint'(1) << top);
      if (row_negative(row))
        total = total + (longint'(1) << row_shift(row));
    end
    return WIDTH'(total);
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset();

  // Greedy reduction: every column takes as many full adders as it can, and a
  // half adder only where it would otherwise stay above the level's target.
  // This leaves far fewer bits at the stage registers than a Dadda tree.
  // Fields: 0 height, 1 full adders, 2 half adders, 3 first bit of the column.
  function automatic logic [PLAN_BITS-1:0] plan(input int field);
    logic [PLAN_BITS-1:0] entries;
    int height [MAX_COLUMNS];
    int next_height [MAX_COLUMNS];
    int tallest;
    int target;
    int carries;
    int full;
    int half;
    int base;
    bit done;
    entries = '0;
    done = 1'b0;
    for (int column = 0; column < MAX_COLUMNS; column++)
      height[column] = 0;
    for (int row = 0; row < ROWS; row++)
      for (int column = row_shift(row); column < row_end(row); column++)
        height[column]++;

    for (int level = 0; level <= MAX_LEVELS; level++) begin
      if (!done) begin
        tallest = 0;
        for (int column = 0; column < WIDTH; column++)
          if (height[column] > tallest)
            tallest = height[column];
        target = 2;
        while (target * 3 / 2 < tallest)
          target = target * 3 / 2;

        carries = 0;
        base = 0;
        for (int column = 0; column < WIDTH; column++) begin
          full = 0;
          half = 0;
          if (tallest > 2) begin
            full = height[column] / 3;
            if (height[column] - 2 * full + carries > target && height[column] - 3 * full >= 2)
              half = 1;
          end
          if (field == 0)
            entries[(level * MAX_COLUMNS + column) * FIELD +: FIELD] = FIELD'(height[column]);
          else if (field == 1)
            entries[(level * MAX_COLUMNS + column) * FIELD +: FIELD] = FIELD'(full);
          else if (field == 2)
            entries[(level * MAX_COLUMNS + column) * FIELD +: FIELD] = FIELD'(half);
          else
            entries[(level * MAX_COLUMNS + column) * FIELD +: FIELD] = FIELD'(base);
          base = base + height[column];
          next_height[column] = height[column] - 2 * full - half + carries;
          carries = full + half;
        end

        if (tallest <= 2)
          done = 1'b1;
        for (int column = 0; column < WIDTH; column++)
          height[column] = next_height[column];
      end
    end
    return entries;
  endfunction

  localparam logic [PLAN_BITS-1:0] HEIGHT = plan(0);
  localparam logic [PLAN_BITS-1:0] FULL   = plan(1);
  localparam logic [PLAN_BITS-1:0] HALF   = plan(2);
  localparam logic [PLAN_BITS-1:0] BASE   = plan(3);

  function automatic int height_at(input int level, input int column);
    return int'(HEIGHT[(level * MAX_COLUMNS + column) * FIELD +: FIELD]);
  endfunction

  function automatic int full_at(input int level, input int column);
    return int'(FULL[(level * MAX_COLUMNS + column) * FIELD +: FIELD]);
  endfunction

  function automatic int half_at(input int level, input int column);
    return int'(HALF[(level * MAX_COLUMNS + column) * FIELD +: FIELD]);
  endfunction

  function automatic int base_at(input int level, input int column);
    return int'(BASE[(level * MAX_COLUMNS + column) * FIELD +: FIELD]);
  endfunction

  // the first level at which no column holds more than two bits
  function automatic int count_levels();
    int tallest;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      tallest = 0;
      for (int column = 0; column < WIDTH; column++)
        if (height_at(level, column) > tallest)
          tallest = height_at(level, column);
      if (tallest <= 2)
        return level;
    end
    return MAX_LEVELS;
  endfunction

  localparam int LEVELS = count_levels();

  function automatic int level_size(input int level);
    return base_at(level, WIDTH - 1) + height_at(level, WIDTH - 1);
  endfunction

  // where the carries from the column below start in the next level
  function automatic int carry_slot(input int level, input int column);
    return height_at(level, column) - 2 * full_at(level, column) - half_at(level, column);
  endfunction

  // The last tree level is held only after the offset merge below.
  function automatic bit stage_ends(input int level);
    return level % LEVELS_PER_STAGE == 0 && level < LEVELS;
  endfunction

  // 3:2 levels for a column of the given height
  function automatic int levels_for(input int height);
    int target;
    int count;
    target = 2;
    count = 0;
    while (target < height) begin
      target = target * 3 / 2;
      count++;
    end
    return count;
  endfunction

  // We size the pipeline for the worst 18-bit coefficients (nine signed digits
  // each) of the longest allowed filter, and delay the input to match. The
  // latency then depends on STAGE alone, whatever TAPS or the coefficients are.
  localparam int LONGEST      = STAGE == 1 ? HB1_TAPS : 59;
  localparam int MOST_PAIRS   = (LONGEST + 1) / 4;
  localparam int WORST_STAGES = (levels_for((MOST_PAIRS + 1) * 9) + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int STAGES       = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int PAD          = WORST_STAGES > STAGES ? WORST_STAGES - STAGES : 0;

  // Input delay
  logic            arrive_valid;
  logic [IN_W-1:0] arrive_data;

  if (PAD == 0) begin : direct
    assign arrive_valid = in_valid;
    assign arrive_data  = in_data;
  end else begin : delay
    logic [PAD-1:0]  delay_valid;
    logic [IN_W-1:0] delay_data [PAD];

    always_ff @(posedge clk) begin
      if (!rst_n)
        delay_valid <= '0;
      else
        delay_valid <= PAD'({delay_valid, in_valid});
    end

    always_ff @(posedge clk) begin
      delay_data[0] <= in_data;
      for (int index = 1; index < PAD; index++)
        delay_data[index] <= delay_data[index-1];
    end

    assign arrive_valid = delay_valid[PAD-1];
    assign arrive_data  = delay_data[PAD-1];
  end

  // Parity of the next input
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      odd <= 1'b0;
    else if (arrive_valid)
      odd <= !odd;
  end

  // Delay lines
  logic            odd_clock;
  logic            even_clock;
  logic [IN_W-1:0] odd_line [ODD_DEPTH];
  logic [IN_W-1:0] even_line [EVEN_DEPTH];

  dec_clock_gate odd_gate (
    .clk,
    .enable      ((arrive_valid && odd) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  dec_clock_gate even_gate (
    .clk,
    .enable      ((arrive_valid && !odd) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge odd_clock) begin
    if (!rst_n) begin
      for (int index = 0; index < ODD_DEPTH; index++)
        odd_line[index] <= '0;
    end else begin
      odd_line[0] <= arrive_data;
      for (int index = 1; index < ODD_DEPTH; index++)
        odd_line[index] <= odd_line[index-1];
    end
  end

  always_ff @(posedge even_clock) begin
    if (!rst_n) begin
      for (int index = 0; index < EVEN_DEPTH; index++)
        even_line[index] <= '0;
    end else begin
      even_line[0] <= arrive_data;
      for (int index = 1; index < EVEN_DEPTH; index++)
        even_line[index] <= even_line[index-1];
    end
  end

  // Symmetric pre-add, on the odd clock
  logic [SUM_W-1:0] pair_sum [PAIRS];

  always_ff @(posedge odd_clock) begin
    pair_sum[0] <= {arrive_data[IN_W-1], arrive_data} + {odd_line[ODD_DEPTH-1][IN_W-1], odd_line[ODD_DEPTH-1]};
    for (int pair = 1; pair < PAIRS; pair++)
      pair_sum[pair] <= {odd_line[pair-1][IN_W-1], odd_line[pair-1]} + {odd_line[ODD_DEPTH-1-pair][IN_W-1], odd_line[ODD_DEPTH-1-pair]};
  end

  // The centre input is read straight from the even line. The next even input
  // moves it on one edge after the pair sums load at the earliest, which is
  // the edge at which the first tree stage takes it.
  logic [IN_W-1:0] centre;

  assign centre = even_line[EVEN_DEPTH-1];

  // Valid pipeline: pair sums, then one bit per tree stage
  logic [STAGES:0] stage_valid;
  logic            low_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      low_valid   <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], arrive_valid && odd};
      low_valid   <= stage_valid[STAGES];
      out_valid   <= low_valid;
    end
  end

  // Product rows
  logic [level_size(0)-1:0] heap;

  for (genvar row = 0; row < ROWS; row++) begin : product
    localparam int SOURCE = row_source(row);
    localparam int START  = row_shift(row);
    localparam int TOP    = source_width(SOURCE) - 1;

    for (genvar column = START; column < row_end(row); column++) begin : copy
      localparam int PLACE = base_at(0, column) + row_rank(row, column);
      localparam bit FLIP  = row_negative(row) ^ (column - START == TOP);

      if (SOURCE < PAIRS) begin : pair
        assign heap[PLACE] = pair_sum[SOURCE][column-START] ^ FLIP;
      end else begin : middle
        assign heap[PLACE] = centre[column-START] ^ FLIP;
      end
    end
  end

  // Carry-save tree
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    logic [level_size(level-1)-1:0] below;
    logic [level_size(level)-1:0]   bits;

    if (level == 1) begin : first
      assign below = heap;
    end else if (stage_ends(level - 1)) begin : registered
      assign below = tree[level-1].hold.held;
    end else begin : direct
      assign below = tree[level-1].bits;
    end

    for (genvar column = 0; column < WIDTH; column++) begin : slice
      localparam int IN_BASE  = base_at(level - 1, column);
      localparam int FULLS    = full_at(level - 1, column);
      localparam int HALVES   = half_at(level - 1, column);
      localparam int USED     = 3 * FULLS + 2 * HALVES;
      localparam int KEPT     = height_at(level - 1, column) - USED;
      localparam int OUT_BASE = base_at(level, column);

      for (genvar index = 0; index < FULLS; index++) begin : full_adder
        localparam int FIRST = IN_BASE + 3 * index;

        assign bits[OUT_BASE+index] = below[FIRST] ^ below[FIRST+1] ^ below[FIRST+2];

        if (column + 1 < WIDTH) begin : carry
          localparam int PLACE = base_at(level, column + 1) + carry_slot(level - 1, column + 1) + index;

          assign bits[PLACE] = (below[FIRST] & below[FIRST+1]) | (below[FIRST] & below[FIRST+2]) | (below[FIRST+1] & below[FIRST+2]);
        end
      end

      for (genvar index = 0; index < HALVES; index++) begin : half_adder
        localparam int FIRST = IN_BASE + 3 * FULLS + 2 * index;

        assign bits[OUT_BASE+FULLS+index] = below[FIRST] ^ below[FIRST+1];

        if (column + 1 < WIDTH) begin : carry
          localparam int PLACE = base_at(level, column + 1) + carry_slot(level - 1, column + 1) + FULLS + index;

          assign bits[PLACE] = below[FIRST] & below[FIRST+1];
        end
      end

      for (genvar index = 0; index < KEPT; index++) begin : keep
        assign bits[OUT_BASE+FULLS+HALVES+index] = below[IN_BASE+USED+index];
      end
    end

    if (stage_ends(level)) begin : hold
      localparam int STEP = level / LEVELS_PER_STAGE;

      logic                         stage_clock;
      logic [level_size(level)-1:0] held;

      dec_clock_gate gate (
        .clk,
        .enable      (stage_valid[STEP-1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock)
        held <= bits;
    end
  end

  // Offset merge, the last stage of the tree. A column with two bits takes its
  // offset bit in one more 3:2 step. A lone bit is held as it is, because its
  // sum and carry with the offset would be the same register twice.
  logic             merge_clock;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  dec_clock_gate merge_gate (
    .clk,
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  assign carry_row[0] = 1'b0;

  for (genvar column = 0; column < WIDTH; column++) begin : merge
    localparam int PLACE      = base_at(LEVELS, column);
    localparam int COUNT      = height_at(LEVELS, column);
    localparam bit OFFSET_BIT = OFFSET[column];

    if (COUNT == 0) begin : empty
      assign sum_row[column] = OFFSET_BIT;

      if (column + 1 < WIDTH) begin : carry
        assign carry_row[column+1] = 1'b0;
      end
    end else if (COUNT == 1) begin : single
      logic held;

      always_ff @(posedge merge_clock)
        held <= tree[LEVELS].bits[PLACE];

      assign sum_row[column] = held ^ OFFSET_BIT;

      if (column + 1 < WIDTH) begin : carry
        assign carry_row[column+1] = held & OFFSET_BIT;
      end
    end else begin : double
      logic held_sum;

      always_ff @(posedge merge_clock)
        held_sum <= tree[LEVELS].bits[PLACE] ^ tree[LEVELS].bits[PLACE+1] ^ OFFSET_BIT;

      assign sum_row[column] = held_sum;

      if (column + 1 < WIDTH) begin : carry
        logic held_carry;

        always_ff @(posedge merge_clock) begin
          if (OFFSET_BIT)
            held_carry <= tree[LEVELS].bits[PLACE] | tree[LEVELS].bits[PLACE+1];
          else
            held_carry <= tree[LEVELS].bits[PLACE] & tree[LEVELS].bits[PLACE+1];
        end

        assign carry_row[column+1] = held_carry;
      end
    end
  end

  // Carry-propagate add, low half
  logic               low_clock;
  logic [LOW:SHIFT]   low_total;
  logic [LOW-1:SHIFT] low_bits;
  logic               low_carry;

  assign low_total = (LOW+1-SHIFT)'(((LOW+1)'(sum_row[LOW-1:0]) + (LOW+1)'(carry_row[LOW-1:0])) >> SHIFT);

  dec_clock_gate low_gate (
    .clk,
    .enable      (stage_valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_bits  <= low_total[LOW-1:SHIFT];
    low_carry <= low_total[LOW];
  end

  // High half. The merge register still holds the same rows here, because
  // outputs come at most every second clock.
  logic                 out_clock;
  logic [WIDTH-LOW-1:0] high_total;

  assign high_total = sum_row[WIDTH-1:LOW] + carry_row[WIDTH-1:LOW] + (WIDTH-LOW)'(low_carry);

  dec_clock_gate out_gate (
    .clk,
    .enable      (low_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock)
    out_data <= {high_total, low_bits};

endmodule
