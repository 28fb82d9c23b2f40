// Port tracker

module pce_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic [31:0]        proportional_below,
  input  logic [31:0]        integral_below,
  input  logic [31:0]        lock_threshold,
  input  logic [31:0]        lock_threshold_negative,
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
  output logic               detector_second,
  output logic signed [18:0] multiplier_a_a,
  output logic signed [18:0] multiplier_a_b,
  output logic signed [18:0] multiplier_b_a,
  output logic signed [18:0] multiplier_b_b,
  input  logic [37:0]        detector_result,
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
  logic [37:0]        power;
  logic [37:0]        power_smeared;
  logic [37:0]        power_leading;
  logic [5:0]         leading;
  logic               shift_right;
  logic [4:0]         left_amount;
  logic [3:0]         right_amount;
  logic [37:0]        left_overflow_mask;
  logic [7:0]         right_below;
  logic signed [37:0] difference;
  logic [37:0]        difference_flipped;
  logic               left_overflow;
  logic [31:0]        left_shifted;
  logic [31:0]        left_result;
  logic signed [37:0] right_truncated;
  logic               right_guard;
  logic               right_sticky;
  logic               right_round;
  logic               right_high;
  logic               right_low;
  logic [31:0]        right_rounded;
  logic [31:0]        right_result;
  logic signed [31:0] error_next;
  logic signed [31:0] error;
  logic               stage6_valid;
  logic               stage6_second;
  logic               stage6_last;
  logic               stage6_bank;
  logic               stage6_buffer;
  logic signed [31:0] proportional_truncated;
  logic               proportional_round;
  logic signed [31:0] integral_truncated;
  logic               integral_round_next;
  logic               below;
  logic [3:0]         count_next;
  logic [31:0]        frequency_error [2];
  logic [31:0]        frequency_word [2];
  logic [3:0]         lock_count [2];
  logic [31:0]        loaded_error;
  logic [31:0]        loaded_word;
  logic [31:0]        correction;
  logic               correction_round;
  logic               correction_kept;
  logic signed [31:0] integral;
  logic               integral_round;
  logic               integral_valid;
  logic               integral_bank;
  logic               loop_update;
  logic               new_lock;
  logic               active_bank;
  logic               started_bank;
  logic               started_bank_next;
  logic [47:0]        drift_sum;
  logic [47:0]        drift_carry;
  logic signed [47:0] unused_drift_product;
  logic [11:0]        unused_drift_low;
  logic               drift_odd;
  logic [3:0]         unused_drift_high;
  logic [31:0]        drift_rounded;
  logic [11:0]        unused_drift_fraction;
  logic [31:0]        drift_term;
  logic [31:0]        advance_word;
  logic [31:0]        phase_hold;
  logic [31:0]        phase_advance;
  logic [31:0]        phase_start;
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
  assign clock_enable = sample_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | correction_valid | integral_valid | arm;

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
  assign detector_second = stage3_second;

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

  // The detector result is the exact error e = zQ wI - zI wQ, or the power
  // P = wI^2 + wQ^2 at n = 1.
  assign difference = detector_result;

  // normalize the error by 2^(29 - L), shifting left for L <= 29
  assign difference_flipped = difference ^ {38{difference[37]}};
  assign left_overflow = |(difference_flipped & left_overflow_mask);
  assign left_shifted = difference[31:0] << left_amount;

  always_comb begin
    if (left_overflow) begin
      left_result = difference[37] ? 32'h8000_0001 : 32'h7FFF_FFFF;
    end else if (left_shifted == 32'h8000_0000) begin
      left_result = 32'h8000_0001;
    end else begin
      left_result = left_shifted;
    end
  end

  // or shifting right with rounding to nearest even for L > 29
  assign right_truncated = difference >>> right_amount;
  assign right_guard = |(difference[7:0] & right_below & ~(right_below >> 1));
  assign right_sticky = |(difference[7:0] & (right_below >> 1));
  assign right_round = right_guard & (right_sticky | right_truncated[0]);
  assign right_rounded = right_truncated[31:0] + 32'(right_round);

  // find the limits from the truncated value, beside the increment
  assign right_high = (~right_truncated[37] & (|right_truncated[36:31]))
                    | ((right_truncated[37:31] == 7'd0) & (&right_truncated[30:0]) & right_round);
  assign right_low = (right_truncated[37] & ~(&right_truncated[36:31]))
                   | ((&right_truncated[37:31]) & (right_truncated[30:0] == 31'd0) & ~right_round);

  always_comb begin
    if (right_high) begin
      right_result = 32'h7FFF_FFFF;
    end else if (right_low) begin
      right_result = 32'h8000_0001;
    end else begin
      right_result = right_rounded;
    end
  end

  assign error_next = shift_right ? right_result : left_result;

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
          power <= detector_result;
        end else begin
          error <= error_next;
        end
      end
    end
  end

  // Find the leading one L of P (0 for P = 0) as the top of a mask of
  // ones, and decode the normalization from it.
  always_comb begin
    power_smeared = power | 38'd1;
    for (int distance = 1; distance < 38; distance = distance * 2) begin
      power_smeared = power_smeared | (power_smeared >> distance);
    end
  end

  assign power_leading = power_smeared & ~(power_smeared >> 1);

  always_comb begin
    leading = 6'd0;
    for (int position = 0; position < 38; position++) begin
      leading = leading | (power_leading[position] ? 6'(position) : 6'd0);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_right <= 1'b0;
      left_amount <= 5'd0;
      right_amount <= 4'd0;
      left_overflow_mask <= '0;
      right_below <= '0;
    end else if (stage6_valid && stage6_second) begin
      shift_right <= power_smeared[30];
      left_amount <= 5'(6'd29 - leading);
      right_amount <= 4'(leading - 6'd29);
      left_overflow_mask <= ~power_smeared << 1;
      right_below <= power_smeared[37:30];
    end
  end

  // loop filter terms, rounding by the decoded masks
  assign proportional_truncated = error >>> kp;
  assign proportional_round = (|(error & proportional_below & ~(proportional_below >> 1)))
                            & ((|(error & (proportional_below >> 1))) | proportional_truncated[0]);
  assign integral_truncated = error >>> ki;
  assign integral_round_next = (|(error & integral_below & ~(integral_below >> 1)))
                             & ((|(error & (integral_below >> 1))) | integral_truncated[0]);

  // lock count, comparing |e_n| without forming it
  assign below = error[31] ? (error > $signed(lock_threshold_negative)) : ($unsigned(error) < lock_threshold);
  assign count_next = !below ? 4'd0 : (lock_count[stage6_bank] == 4'd8) ? 4'd8 : lock_count[stage6_bank] + 4'd1;
  assign loop_update = stage6_valid & ~stage6_second;
  assign new_lock = same_index ? lock_count[active_bank][3] : state_read_data[0];

  // The header takes the last frame's lock state from count_next, one edge
  // before the count itself.
  assign lock_update = loop_update & stage6_last;
  assign lock_buffer = stage6_buffer;
  assign lock_value = count_next[3];

  // A term of an earlier point is dropped once the next point has started,
  // which is decided here already against the bank started after this edge.
  // The rounding of g enters the phase adders as their carry-in.
  assign correction_kept = loop_update & (stage6_bank == started_bank_next);

  // g, the v step and lock at E + 7
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      correction_round <= 1'b0;
      correction_valid <= 1'b0;
      integral <= '0;
      integral_round <= 1'b0;
      integral_valid <= 1'b0;
      integral_bank <= 1'b0;
      lock_count[0] <= 4'd0;
      lock_count[1] <= 4'd0;
      locked <= 1'b0;
    end else begin
      correction_valid <= loop_update;
      integral_valid <= loop_update;
      correction <= correction_kept ? proportional_truncated : 32'd0;
      correction_round <= correction_kept & proportional_round;
      if (loop_update) begin
        integral <= integral_truncated;
        integral_round <= integral_round_next;
        integral_bank <= stage6_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (arm && bank[0] == ~active_bank) begin
          lock_count[bank] <= new_lock ? 4'd8 : 4'd0;
        end else if (loop_update && bank[0] == stage6_bank) begin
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

  // v and f + v by bank at E + 8; the arming edge loads the next point's bank
  assign loaded_error = same_index ? frequency_error[active_bank] : state_read_data[63:32];
  assign loaded_word = frequency + loaded_error;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_error[0] <= '0;
      frequency_error[1] <= '0;
      frequency_word[0] <= '0;
      frequency_word[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arm && bank[0] == ~active_bank) begin
          frequency_error[bank] <= loaded_error;
          frequency_word[bank] <= loaded_word;
        end else if (integral_valid && bank[0] == integral_bank) begin
          frequency_error[bank] <= frequency_error[bank] + integral + 32'(integral_round);
          frequency_word[bank] <= frequency_word[bank] + integral + 32'(integral_round);
        end
      end
    end
  end

  // Keep local copies of the bank selects, so that the phase accumulators
  // do not hang on one register across the block. The keep attribute stops
  // synthesis from merging them with the point control's own.
  assign started_bank_next = frame0 ? active_bank : started_bank;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      started_bank <= 1'b0;
    end else begin
      if (arm) begin
        active_bank <= ~active_bank;
      end
      started_bank <= started_bank_next;
    end
  end

  assign active_frequency_error = frequency_error[active_bank];

  // drift term t = RNE(h x d, 12), rounded in the multiplier's second stage
  pce_booth_multiplier #(.A_WIDTH(32), .B_WIDTH(16)) u_drift_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (1'b1),
    .negate        (1'b0),
    .a             (drift),
    .b             (drift_gain),
    .partial_sum   (drift_sum),
    .partial_carry (drift_carry),
    .product       (unused_drift_product)
  );

  // RNE(x, 12) is (x + 2^11 - 1 + x[12]) / 2^12, truncated.
  assign {drift_odd, unused_drift_low} = drift_sum[12:0] + drift_carry[12:0];
  assign {unused_drift_high, drift_rounded, unused_drift_fraction} = drift_sum + drift_carry + 48'h7FF + 48'(drift_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_term <= '0;
    end else begin
      drift_term <= drift_rounded;
    end
  end

  // phase terms
  assign advance_word = frequency_word[active_bank];
  assign phase_hold = phase + correction + 32'(correction_round);
  assign phase_advance = phase + advance_word + drift_term + correction + 32'(correction_round);
  assign phase_start = advance_word + drift_term;

  // phase read one edge ahead by the table, valid when the next edge is no frame issue
  assign phase_ahead = phase_hold;

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frame_phase <= '0;
    end else begin
      if (frame0) begin
        phase <= phase_start;
      end else if (frame_issue) begin
        phase <= phase_advance;
      end else begin
        phase <= phase_hold;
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
