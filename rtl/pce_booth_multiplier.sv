// Radix-4 Booth multiplier

module pce_booth_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              enable,
  input  logic                              negate,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0]        partial_sum,
  output logic [A_WIDTH+B_WIDTH-1:0]        partial_carry,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  // count rows after one 3:2 level
  function automatic int compressed(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  // count rows at a tree level
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = compressed(count);
    end
    return count;
  endfunction

  // count levels down to a carry-save pair
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = compressed(count);
      levels++;
    end
    return levels;
  endfunction

  // Each row carries its sign bit inverted, and this constant subtracts the
  // 2^(A_WIDTH + 2j) that the inversion adds, so no row is sign-extended.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] weight;
    total = '0;
    weight = '0;
    weight[A_WIDTH] = 1'b1;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - weight;
      weight = weight << 2;
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic signed [2*DIGITS-1:0] b_extended;
  logic [WIDTH-1:0]           negative_row;
  logic                       second_enable;

  // extend b to whole digits
  if (2 * DIGITS > B_WIDTH) begin : gen_odd
    assign b_extended = {b[B_WIDTH-1], b};
  end else begin : gen_even
    assign b_extended = b;
  end

  // Booth digits and partial products, after the encoder table of
  // Projeto de um multiplicador em ponto flutuante (Nishida, 2013), section 5.5
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]       triplet;
    logic             zero;
    logic             double;
    logic             negative;
    logic [A_WIDTH:0] multiple;
    logic [A_WIDTH:0] partial;

    // take three bits of b
    if (digit == 0) begin : gen_first
      assign triplet = {b_extended[1:0], 1'b0};
    end else begin : gen_next
      assign triplet = b_extended[2*digit+1:2*digit-1];
    end

    // Encode. Negating every digit gives the product with -b, exactly,
    // also for the most negative b.
    assign zero = (triplet == 3'b000) | (triplet == 3'b111);
    assign double = (triplet == 3'b011) | (triplet == 3'b100);
    assign negative = ~zero & (triplet[2] ^ negate);

    // A negative digit is inverted here and its +1 enters through negative_row.
    assign multiple = double ? {a, 1'b0} : {a[A_WIDTH-1], a};
    assign partial = zero ? '0 : multiple ^ {(A_WIDTH + 1){negative}};

    // place the +1 of this digit
    assign negative_row[2*digit] = negative;
    assign negative_row[2*digit+1] = 1'b0;
  end

  // clear the columns above the last digit
  if (WIDTH > 2 * DIGITS) begin : gen_negative_top
    assign negative_row[WIDTH-1:2*DIGITS] = '0;
  end

  // carry-save tree of 3:2 compressors
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : gen_matrix
      // shift each partial product to its digit
      for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_partial
        logic [A_WIDTH:0] placed;
        assign placed = {~gen_digit[digit].partial[A_WIDTH], gen_digit[digit].partial[A_WIDTH-1:0]};
        assign row[digit] = WIDTH'(placed) << (2 * digit);
      end
      assign row[DIGITS] = negative_row;
      assign row[DIGITS+1] = SIGN_CORRECTION;
    end else begin : gen_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      // compress each group of three rows
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] carry;
        assign x = gen_level[level-1].row[3*group];
        assign y = gen_level[level-1].row[3*group+1];
        assign z = gen_level[level-1].row[3*group+2];
        assign carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = {carry, 1'b0};
      end

      // pass the rows left over
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : gen_pass
        assign row[2*GROUPS+rest] = gen_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // stage 1: carry-save pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      second_enable <= 1'b0;
    end else begin
      second_enable <= enable;
      if (enable) begin
        partial_sum <= gen_level[LEVELS].row[0];
        partial_carry <= gen_level[LEVELS].row[1];
      end
    end
  end

  // stage 2: carry-propagate sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (second_enable) begin
      product <= partial_sum + partial_carry;
    end
  end

endmodule
