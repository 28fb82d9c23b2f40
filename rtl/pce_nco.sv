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
  output logic [15:0] operand_i,
  output logic [15:0] operand_q,
  output logic        negate_i,
  output logic        negate_q
);

  logic               sram_enable;
  logic               sram_write;
  logic [7:0]         sram_address;
  logic [31:0]        macro_read_data;
  logic               register_read;
  logic [7:0]         read_offset;
  logic [1:0]         read_quadrant;
  logic signed [7:0]  offset;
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
  logic [23:0]        sine_sum;
  logic [23:0]        sine_carry;
  logic [23:0]        cosine_sum;
  logic [23:0]        cosine_carry;
  logic signed [23:0] unused_sine_product;
  logic signed [23:0] unused_cosine_product;
  logic signed [23:0] sine_offset_exact;
  logic signed [23:0] cosine_offset_exact;
  logic signed [31:0] sine_offset_product;
  logic signed [31:0] cosine_offset_product;
  logic signed [31:0] sine_product;
  logic signed [31:0] cosine_product;
  logic               sine_round;
  logic               sine_keep;
  logic               cosine_round;
  logic signed [17:0] cosine_wide;
  logic signed [17:0] sine_wide;
  logic signed [15:0] cosine_value;
  logic signed [15:0] sine_value;
  logic [33:0]        lo_entry;
  logic [33:0]        lo_fifo [4];
  logic [33:0]        lo_head;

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

  // Issue stage: offset u - 128, signed. The stage loads every cycle,
  // because only valid_1 decides what the next stage takes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      quadrant_1 <= 2'd0;
      slot_1 <= 2'd0;
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
      offset <= {~read_offset[7], read_offset[6:0]};
      quadrant_1 <= read_quadrant;
      slot_1 <= write_slot;
    end
  end

  // products S x (u - 128) and C x (u - 128), carry-save
  pce_booth_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_sine_multiplier (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .enable        (valid_1),
    .negate        (1'b0),
    .a             (table_read_data[31:16]),
    .b             (offset),
    .partial_sum   (sine_sum),
    .partial_carry (sine_carry),
    .product       (unused_sine_product)
  );

  pce_booth_multiplier #(.A_WIDTH(16), .B_WIDTH(8)) u_cosine_multiplier (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .enable        (valid_1),
    .negate        (1'b0),
    .a             (table_read_data[15:0]),
    .b             (offset),
    .partial_sum   (cosine_sum),
    .partial_carry (cosine_carry),
    .product       (unused_cosine_product)
  );

  // scale by 201 = 128 + 64 + 8 + 1, giving S x D and C x D exactly
  assign sine_offset_exact = sine_sum + sine_carry;
  assign cosine_offset_exact = cosine_sum + cosine_carry;
  assign sine_offset_product = 32'(sine_offset_exact);
  assign cosine_offset_product = 32'(cosine_offset_exact);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_product <= '0;
      cosine_product <= '0;
    end else if (valid_2) begin
      sine_product <= (sine_offset_product <<< 7) + (sine_offset_product <<< 6) + (sine_offset_product <<< 3) + sine_offset_product;
      cosine_product <= (cosine_offset_product <<< 7) + (cosine_offset_product <<< 6) + (cosine_offset_product <<< 3) + cosine_offset_product;
    end
  end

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

  // Interpolate: c = C - RNE(S x D, 23), s = S + RNE(C x D, 23). The
  // rounding enters each adder as its carry-in, -t - r being ~t + ~r.
  assign sine_round = sine_product[22] & ((|sine_product[21:0]) | sine_product[23]);
  assign cosine_round = cosine_product[22] & ((|cosine_product[21:0]) | cosine_product[23]);
  assign sine_keep = ~sine_round;
  assign cosine_wide = 18'($signed(word_3[15:0])) + ~18'(sine_product >>> 23) + 18'(sine_keep);
  assign sine_wide = 18'($signed(word_3[31:16])) + 18'(cosine_product >>> 23) + 18'(cosine_round);
  assign cosine_value = saturate(cosine_wide);
  assign sine_value = saturate(sine_wide);

  // Unfold the quadrant. The mixer negates its product by the sign of its
  // Booth digits, so only the swap of c and s is done here.
  assign lo_entry[15:0] = quadrant_3[0] ? sine_value : cosine_value;
  assign lo_entry[31:16] = quadrant_3[0] ? cosine_value : sine_value;
  assign lo_entry[32] = quadrant_3[1] ^ quadrant_3[0];
  assign lo_entry[33] = ~quadrant_3[1];

  // LO FIFO, four beats deep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        lo_fifo[slot] <= '0;
      end
    end else if (valid_3) begin
      lo_fifo[slot_3] <= lo_entry;
    end
  end

  assign lo_head = lo_fifo[read_slot];
  assign operand_i = lo_head[15:0];
  assign operand_q = lo_head[31:16];
  assign negate_i = lo_head[32];
  assign negate_q = lo_head[33];
  assign busy = register_read | valid_1 | valid_2 | valid_3;

endmodule
