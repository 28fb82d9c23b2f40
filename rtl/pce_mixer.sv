// Lane mixer

module pce_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [13:0] sample,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] negative_sine,
  output logic signed [29:0] product_i,
  output logic signed [29:0] product_q
);

  // I = x cos
  pce_booth_multiplier #(.A_WIDTH(14), .B_WIDTH(16)) u_multiplier_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .a       (sample),
    .b       (cosine),
    .product (product_i)
  );

  // Q = x (-sin)
  pce_booth_multiplier #(.A_WIDTH(14), .B_WIDTH(16)) u_multiplier_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .a       (sample),
    .b       (negative_sine),
    .product (product_q)
  );

endmodule
