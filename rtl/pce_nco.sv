// Lane NCO

module pce_nco (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] read_phase,
  input  logic        issue,
  input  logic [1:0]  write_slot,
  input  logic [1:0]  read_slot,
  input  logic        table_strobe,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,
  output logic        busy,
  output logic [15:0] cosine,
  output logic [15:0] negative_sine
);

  logic               sram_enable;
  logic               sram_write;
  logic [7:0]         sram_address;
  logic [31:0]        macro_read_data;
  logic               register_read;
  logic [7:0]         read_offset;
  logic [1:0]         read_quadrant;
  logic signed [15:0] slope;
  logic [1:0]         quadrant_1;
  logic [1:0]         slot_1;
  logic               valid_1;
  logic [31:0]        word_2;
  logic [1:0]         quadrant_2;
  logic [1:0]         slot_2;
  logic               valid_2;
  logic [31:0]        word_3;
  logic [1:0]         quadrant_3;
  logic [1:0]         slot_3;
  logic               valid_3;
  logic signed [31:0] sine_product;
  logic signed [31:0] cosine_product;
  logic signed [31:0] sine_truncated;
  logic signed [31:0] cosine_truncated;
  logic               sine_round;
  logic               cosine_round;
  logic signed [17:0] cosine_wide;
  logic signed [17:0] sine_wide;
  logic signed [15:0] cosine_value;
  logic signed [15:0] sine_value;
  logic signed [15:0] lo_cosine;
  logic signed [15:0] lo_negative_sine;
  logic [31:0]        lo_fifo [4];

  // limit to +-32767
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // The engine reads the table one edge ahead of the issue; the register
  // port has the table while the engine is disabled.
  assign sram_enable = enable | table_strobe;
  assign sram_write = ~enable & table_write;
  assign sram_address = enable ? read_phase[29:22] : table_address;

  pce_sram_256x32 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_write_data),
    .read_data  (macro_read_data)
  );

  // keep the offset and quadrant of the word being read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= 8'd0;
      read_quadrant <= 2'd0;
      register_read <= 1'b0;
    end else begin
      register_read <= ~enable & table_strobe & ~table_write;
      if (enable) begin
        read_offset <= read_phase[21:14];
        read_quadrant <= read_phase[31:30];
      end
    end
  end

  // capture the word at the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_data <= '0;
    end else if (issue || register_read) begin
      table_read_data <= macro_read_data;
    end
  end

  // issue stage: slope D = (u - 128) x 201
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
      quadrant_1 <= 2'd0;
      slot_1 <= 2'd0;
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
      if (issue) begin
        slope <= ($signed({8'd0, read_offset}) - 16'sd128) * 16'sd201;
        quadrant_1 <= read_quadrant;
        slot_1 <= write_slot;
      end
    end
  end

  // interpolation products S x D and C x D
  pce_booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_sine_multiplier (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .enable  (valid_1),
    .a       (table_read_data[31:16]),
    .b       (slope),
    .product (sine_product)
  );

  pce_booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_cosine_multiplier (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .enable  (valid_1),
    .a       (table_read_data[15:0]),
    .b       (slope),
    .product (cosine_product)
  );

  // delay the word to meet its products
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_2 <= '0;
      quadrant_2 <= 2'd0;
      slot_2 <= 2'd0;
      valid_2 <= 1'b0;
      word_3 <= '0;
      quadrant_3 <= 2'd0;
      slot_3 <= 2'd0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      if (valid_1) begin
        word_2 <= table_read_data;
        quadrant_2 <= quadrant_1;
        slot_2 <= slot_1;
      end
      if (valid_2) begin
        word_3 <= word_2;
        quadrant_3 <= quadrant_2;
        slot_3 <= slot_2;
      end
    end
  end

  // interpolate: c = C - RNE(S x D, 23), s = S + RNE(C x D, 23)
  pce_round #(.WIDTH(32), .SHIFT_WIDTH(5)) u_round_sine (
    .value     (sine_product),
    .shift     (5'd23),
    .truncated (sine_truncated),
    .round_up  (sine_round)
  );

  pce_round #(.WIDTH(32), .SHIFT_WIDTH(5)) u_round_cosine (
    .value     (cosine_product),
    .shift     (5'd23),
    .truncated (cosine_truncated),
    .round_up  (cosine_round)
  );

  assign cosine_wide = 18'($signed(word_3[15:0])) - sine_truncated[17:0] - 18'(sine_round);
  assign sine_wide = 18'($signed(word_3[31:16])) + cosine_truncated[17:0] + 18'(cosine_round);
  assign cosine_value = saturate(cosine_wide);
  assign sine_value = saturate(sine_wide);

  // unfold the quadrant into cos and -sin
  always_comb begin
    case (quadrant_3)
      2'd0: begin
        lo_cosine = cosine_value;
        lo_negative_sine = -sine_value;
      end
      2'd1: begin
        lo_cosine = -sine_value;
        lo_negative_sine = -cosine_value;
      end
      2'd2: begin
        lo_cosine = -cosine_value;
        lo_negative_sine = sine_value;
      end
      default: begin
        lo_cosine = sine_value;
        lo_negative_sine = cosine_value;
      end
    endcase
  end

  // LO FIFO, four beats deep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        lo_fifo[slot] <= '0;
      end
    end else if (valid_3) begin
      lo_fifo[slot_3] <= {lo_negative_sine, lo_cosine};
    end
  end

  assign cosine = lo_fifo[read_slot][15:0];
  assign negative_sine = lo_fifo[read_slot][31:16];
  assign busy = register_read | valid_1 | valid_2 | valid_3;

endmodule
