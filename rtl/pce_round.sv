// Round to nearest even

module pce_round #(
  parameter int WIDTH = 32,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic signed [WIDTH-1:0]       value,
  input  logic        [SHIFT_WIDTH-1:0] shift,
  output logic signed [WIDTH-1:0]       truncated,
  output logic                          round_up
);

  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] half;
  logic             guard;
  logic             sticky;

  // split the value at the shift
  assign truncated = value >>> shift;
  assign below = value & ~({WIDTH{1'b1}} << shift);
  assign half = (shift == '0) ? '0 : (WIDTH'(1) << (shift - 1'b1));

  // The caller adds round_up as a carry-in, so that the increment merges
  // into its own adder.
  assign guard = |(below & half);
  assign sticky = |(below & (half - 1'b1));
  assign round_up = guard & (sticky | truncated[0]);

endmodule
