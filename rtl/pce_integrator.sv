// Receiver integrator

module pce_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               add,
  input  logic               first,
  input  logic signed [29:0] product_i,
  input  logic signed [29:0] product_q,
  output logic signed [47:0] sum_i,
  output logic signed [47:0] sum_q
);

  // accumulate, restarting at frame 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (add) begin
      sum_i <= (first ? 48'sd0 : sum_i) + 48'(product_i);
      sum_q <= (first ? 48'sd0 : sum_q) + 48'(product_q);
    end
  end

endmodule
