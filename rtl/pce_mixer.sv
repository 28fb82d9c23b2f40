// Lane mixer

module pce_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [13:0] sample,
  input  logic signed [15:0] operand_i,
  input  logic signed [15:0] operand_q,
  input  logic               negate_i,
  input  logic               negate_q,
  output logic signed [29:0] product_i,
  output logic signed [29:0] product_q
);

  logic [29:0] unused_sum_i;
  logic [29:0] unused_carry_i;
  logic [29:0] unused_sum_q;
  logic [29:0] unused_carry_q;

  // I = x cos, the LO operand negated by its digits where the quadrant asks
  pce_booth_multiplier #(.A_WIDTH(14), .B_WIDTH(16)) u_multiplier_i (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .negate        (negate_i),
    .a             (sample),
    .b             (operand_i),
    .partial_sum   (unused_sum_i),
    .partial_carry (unused_carry_i),
    .product       (product_i)
  );

  // Q = x (-sin)
  pce_booth_multiplier #(.A_WIDTH(14), .B_WIDTH(16)) u_multiplier_q (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .negate        (negate_q),
    .a             (sample),
    .b             (operand_q),
    .partial_sum   (unused_sum_q),
    .partial_carry (unused_carry_q),
    .product       (product_q)
  );

endmodule
