// Port tracker

module pce_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic [31:0]        lock_threshold,
  input  logic signed [15:0] drift_gain,
  input  logic [31:0]        drift,
  input  logic               sample_valid,
  input  logic signed [29:0] product_i,
  input  logic signed [29:0] product_q,
  input  logic               sample_first,
  input  logic               sample_second,
  input  logic               sample_last,
  input  logic               sample_bank,
  input  logic               sample_buffer,
  input  logic               frame_issue,
  input  logic               frame0,
  input  logic               active_bank,
  input  logic               arm,
  input  logic               same_index,
  input  logic [31:0]        frequency,
  input  logic               memory_enable,
  input  logic               memory_write,
  input  logic [8:0]         memory_address,
  input  logic               memory_clear,
  input  logic               writeback_bank,
  input  logic               csr_strobe,
  input  logic               csr_write,
  input  logic [8:0]         csr_index,
  input  logic               csr_high,
  input  logic [31:0]        csr_write_data,
  output logic               detector_valid,
  output logic               detector_pending,
  output logic signed [18:0] multiplier_a_a,
  output logic signed [18:0] multiplier_a_b,
  output logic signed [18:0] multiplier_b_a,
  output logic signed [18:0] multiplier_b_b,
  input  logic signed [37:0] product_a,
  input  logic signed [37:0] product_b,
  output logic [31:0]        phase,
  output logic [31:0]        phase_ahead,
  output logic [31:0]        frame_phase,
  output logic [31:0]        active_frequency_error,
  output logic               locked,
  output logic               correction_valid,
  output logic               lock_update,
  output logic               lock_buffer,
  output logic               lock_value,
  output logic [63:0]        state_read_data
);

  logic               gated_clk;
  logic               clock_enable;
  logic signed [29:0] sample_i_truncated;
  logic signed [29:0] sample_q_truncated;
  logic               sample_i_round;
  logic               sample_q_round;
  logic signed [17:0] reference_i;
  logic signed [17:0] reference_q;
  logic signed [17:0] previous_i;
  logic signed [17:0] previous_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic               stage3_valid;
  logic               stage3_second;
  logic               stage3_last;
  logic               stage3_bank;
  logic               stage3_buffer;
  logic signed [18:0] predicted_i;
  logic signed [18:0] predicted_q;
  logic               stage4_valid;
  logic               stage4_second;
  logic               stage4_last;
  logic               stage4_bank;
  logic               stage4_buffer;
  logic               stage5_valid;
  logic               stage5_second;
  logic               stage5_last;
  logic               stage5_bank;
  logic               stage5_buffer;
  logic [38:0]        power_sum;
  logic [37:0]        power;
  logic [5:0]         leading;
  logic [5:0]         leading_next;
  logic signed [38:0] difference;
  logic signed [38:0] difference_truncated;
  logic               difference_round;
  logic signed [67:0] scaled;
  logic signed [31:0] error_next;
  logic signed [31:0] error;
  logic               stage6_valid;
  logic               stage6_second;
  logic               stage6_last;
  logic               stage6_bank;
  logic               stage6_buffer;
  logic signed [31:0] integral_truncated;
  logic               integral_round;
  logic signed [31:0] proportional_truncated;
  logic               proportional_round;
  logic [31:0]        magnitude;
  logic               below;
  logic [3:0]         count_next;
  logic [31:0]        frequency_error [2];
  logic [3:0]         lock_count [2];
  logic signed [31:0] correction;
  logic               correction_bank;
  logic               loop_update;
  logic               new_lock;
  logic signed [47:0] drift_product;
  logic signed [47:0] drift_truncated;
  logic               drift_round;
  logic [31:0]        drift_term;
  logic [31:0]        correction_term;
  logic               frame_advance;
  logic               drift_pending;
  logic [31:0]        advance_term;
  logic [31:0]        carried_drift;
  logic               carried_round;
  logic               memory_select;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;
  logic [63:0]        macro_read_data;
  logic               read_done;
  logic               sram_enable;
  logic               sram_write;
  logic [8:0]         sram_address;

  // Gate the sample pipeline, the loop filter and its banks; the phase
  // accumulator and the drift product run on the free clock.
  assign clock_enable = sample_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | correction_valid | arm;

  pce_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // round the mixed reference sample
  pce_round #(.WIDTH(30), .SHIFT_WIDTH(4)) u_round_i (
    .value     (product_i),
    .shift     (4'd12),
    .truncated (sample_i_truncated),
    .round_up  (sample_i_round)
  );

  pce_round #(.WIDTH(30), .SHIFT_WIDTH(4)) u_round_q (
    .value     (product_q),
    .shift     (4'd12),
    .truncated (sample_q_truncated),
    .round_up  (sample_q_round)
  );

  assign reference_i = sample_i_truncated[17:0] + 18'(sample_i_round);
  assign reference_q = sample_q_truncated[17:0] + 18'(sample_q_round);

  // sum two frames to null the image
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      sum_i <= '0;
      sum_q <= '0;
      stage3_valid <= 1'b0;
      stage3_second <= 1'b0;
      stage3_last <= 1'b0;
      stage3_bank <= 1'b0;
      stage3_buffer <= 1'b0;
    end else begin
      stage3_valid <= sample_valid & ~sample_first;
      if (sample_valid) begin
        previous_i <= reference_i;
        previous_q <= reference_q;
        sum_i <= 19'(reference_i) + 19'(previous_i);
        sum_q <= 19'(reference_q) + 19'(previous_q);
        stage3_second <= sample_second;
        stage3_last <= sample_last;
        stage3_bank <= sample_bank;
        stage3_buffer <= sample_buffer;
      end
    end
  end

  // The two phase detector multipliers are shared with the port two ahead
  // or behind, whose reference samples come in other beats. At n = 1 they
  // square the new prediction w = z(1).
  assign multiplier_a_a = stage3_second ? sum_i : sum_q;
  assign multiplier_a_b = stage3_second ? sum_i : predicted_i;
  assign multiplier_b_a = stage3_second ? sum_q : sum_i;
  assign multiplier_b_b = stage3_second ? sum_q : predicted_q;
  assign detector_valid = stage3_valid;
  assign detector_pending = stage4_valid;

  // keep w and carry the tag past the multipliers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_i <= '0;
      predicted_q <= '0;
      stage4_valid <= 1'b0;
      stage4_second <= 1'b0;
      stage4_last <= 1'b0;
      stage4_bank <= 1'b0;
      stage4_buffer <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_second <= 1'b0;
      stage5_last <= 1'b0;
      stage5_bank <= 1'b0;
      stage5_buffer <= 1'b0;
    end else begin
      if (stage3_valid && stage3_second) begin
        predicted_i <= sum_i;
        predicted_q <= sum_q;
      end
      stage4_valid <= stage3_valid;
      stage4_second <= stage3_second;
      stage4_last <= stage3_last;
      stage4_bank <= stage3_bank;
      stage4_buffer <= stage3_buffer;
      stage5_valid <= stage4_valid;
      stage5_second <= stage4_second;
      stage5_last <= stage4_last;
      stage5_bank <= stage4_bank;
      stage5_buffer <= stage4_buffer;
    end
  end

  // error e = zQ wI - zI wQ and the signal power P = wI^2 + wQ^2
  assign difference = 39'(product_a) - 39'(product_b);
  assign power_sum = 39'(product_a) + 39'(product_b);

  pce_round #(.WIDTH(39), .SHIFT_WIDTH(4)) u_round_error (
    .value     (difference),
    .shift     (4'(leading - 6'd29)),
    .truncated (difference_truncated),
    .round_up  (difference_round)
  );

  // normalize the error by 2^(29 - L)
  always_comb begin
    if (leading <= 6'd29) begin
      scaled = 68'(difference) <<< (6'd29 - leading);
    end else begin
      scaled = 68'(difference_truncated) + 68'(difference_round);
    end
    if (scaled > 68'sh7FFF_FFFF) begin
      error_next = 32'sh7FFF_FFFF;
    end else if (scaled < -68'sh7FFF_FFFF) begin
      error_next = -32'sh7FFF_FFFF;
    end else begin
      error_next = scaled[31:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      error <= '0;
      stage6_valid <= 1'b0;
      stage6_second <= 1'b0;
      stage6_last <= 1'b0;
      stage6_bank <= 1'b0;
      stage6_buffer <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      if (stage5_valid) begin
        stage6_second <= stage5_second;
        stage6_last <= stage5_last;
        stage6_bank <= stage5_bank;
        stage6_buffer <= stage5_buffer;
        if (stage5_second) begin
          power <= power_sum[37:0];
        end else begin
          error <= error_next;
        end
      end
    end
  end

  // find the leading one of P
  always_comb begin
    leading_next = 6'd0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (power[bit_index]) begin
        leading_next = 6'(bit_index);
      end
    end
  end

  // loop filter terms
  pce_round #(.WIDTH(32), .SHIFT_WIDTH(5)) u_round_integral (
    .value     (error),
    .shift     (ki),
    .truncated (integral_truncated),
    .round_up  (integral_round)
  );

  pce_round #(.WIDTH(32), .SHIFT_WIDTH(5)) u_round_proportional (
    .value     (error),
    .shift     (kp),
    .truncated (proportional_truncated),
    .round_up  (proportional_round)
  );

  // lock count
  assign magnitude = error[31] ? 32'(-error) : 32'(error);
  assign below = magnitude < lock_threshold;
  assign count_next = !below ? 4'd0 : (lock_count[stage6_bank] == 4'd8) ? 4'd8 : lock_count[stage6_bank] + 4'd1;
  assign loop_update = stage6_valid & ~stage6_second;
  assign new_lock = same_index ? lock_count[active_bank][3] : state_read_data[0];

  // The header takes the last frame's lock state from count_next, one edge
  // before the count itself.
  assign lock_update = loop_update & stage6_last;
  assign lock_buffer = stage6_buffer;
  assign lock_value = count_next[3];

  // v, g and lock by bank; the arming edge loads the next point's bank
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      leading <= 6'd0;
      frequency_error[0] <= '0;
      frequency_error[1] <= '0;
      lock_count[0] <= 4'd0;
      lock_count[1] <= 4'd0;
      correction <= '0;
      correction_valid <= 1'b0;
      correction_bank <= 1'b0;
      locked <= 1'b0;
    end else begin
      correction_valid <= loop_update;
      if (stage6_valid && stage6_second) begin
        leading <= leading_next;
      end
      if (loop_update) begin
        correction <= proportional_truncated + 32'(proportional_round);
        correction_bank <= stage6_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (arm && bank[0] == ~active_bank) begin
          frequency_error[bank] <= same_index ? frequency_error[active_bank] : state_read_data[63:32];
          lock_count[bank] <= new_lock ? 4'd8 : 4'd0;
        end else if (loop_update && bank[0] == stage6_bank) begin
          frequency_error[bank] <= frequency_error[bank] + integral_truncated + 32'(integral_round);
          lock_count[bank] <= count_next;
        end
      end
      if (arm) begin
        locked <= new_lock;
      end else if (loop_update && stage6_bank == active_bank) begin
        locked <= count_next[3];
      end
    end
  end

  assign active_frequency_error = frequency_error[active_bank];

  // drift term t = RNE(h x d, 12)
  pce_booth_multiplier #(.A_WIDTH(32), .B_WIDTH(16)) u_drift_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (drift),
    .b       (drift_gain),
    .product (drift_product)
  );

  pce_round #(.WIDTH(48), .SHIFT_WIDTH(4)) u_round_drift (
    .value     (drift_product),
    .shift     (4'd12),
    .truncated (drift_truncated),
    .round_up  (drift_round)
  );

  assign drift_term = drift_truncated[31:0];

  // A term of an earlier point is dropped once the next point is armed.
  assign correction_term = (correction_valid && correction_bank == active_bank) ? correction : 32'd0;
  assign frame_advance = frame_issue & ~frame0;
  assign advance_term = frame_advance ? frequency + active_frequency_error : 32'd0;
  assign carried_drift = (frame_advance | drift_pending) ? drift_term : 32'd0;
  assign carried_round = (frame_advance | drift_pending) & drift_round;

  // phase read one edge ahead by the table, valid when the next edge is no frame advance
  assign phase_ahead = phase + correction_term + (drift_pending ? drift_term : 32'd0) + 32'(drift_pending & drift_round);

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frame_phase <= '0;
      drift_pending <= 1'b0;
    end else begin
      drift_pending <= frame0;
      if (frame0) begin
        phase <= frequency + active_frequency_error;
      end else begin
        phase <= phase + advance_term + carried_drift + correction_term + 32'(carried_round);
      end
      if (frame_issue) begin
        frame_phase <= frame0 ? 32'd0 : phase;
      end
    end
  end

  // state memory, engine first
  assign memory_select = memory_enable;
  assign sram_enable = memory_enable | csr_strobe;
  assign sram_write = memory_select ? memory_write : csr_write;
  assign sram_address = memory_select ? memory_address : csr_index;

  always_comb begin
    if (memory_select) begin
      write_mask = '1;
      write_data = memory_clear ? 64'd0 : {frequency_error[writeback_bank], power[37:7], lock_count[writeback_bank][3]};
    end else begin
      write_mask = csr_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      write_data = {csr_write_data, csr_write_data};
    end
  end

  pce_sram_512x64 u_state (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_mask (write_mask),
    .write_data (write_data),
    .read_data  (macro_read_data)
  );

  // capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      state_read_data <= '0;
    end else begin
      read_done <= sram_enable & ~sram_write;
      if (read_done) begin
        state_read_data <= macro_read_data;
      end
    end
  end

endmodule
