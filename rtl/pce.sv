// Phase-coherence engine

module pce #(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_csr,
  input  logic                rst_csr_n,
  input  logic [LANES-1:0]    west_valid,
  input  logic [14*LANES-1:0] west_sample,
  input  logic                west_frame,
  input  logic                seq_point_start,
  input  logic [8:0]          seq_freq_index,
  output logic                seq_ready,
  output logic [3:0]          seq_locked,
  output logic                east_valid,
  output logic                east_last,
  output logic [63:0]         east_data,
  input  logic                east_ready,
  input  logic                csr_req,
  input  logic                csr_write,
  input  logic [15:0]         csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic                csr_error,
  output logic [31:0]         csr_rdata,
  input  logic                scan_enable,
  input  logic                test_mode,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out
);

  localparam int BEATS = 8 / LANES;

  logic         core_reset_n;
  logic         enable;
  logic         enable_next;
  logic [15:0]  dwell;
  logic [4:0]   kp;
  logic [4:0]   ki;
  logic [1:0]   drift_source;
  logic [31:0]  lock_threshold;
  logic [4:0]   result_shift;
  logic [127:0] base;
  logic [127:0] step;
  logic [63:0]  drift_gain;
  logic         resync;
  logic         clear_partial_beats;
  logic         clear_align_errors;
  logic         state_busy;
  logic         aligned;
  logic         point_running;
  logic         point_queued;
  logic [15:0]  partial_beats;
  logic [15:0]  align_errors;
  logic         table_strobe;
  logic         table_write;
  logic [7:0]   table_address;
  logic [31:0]  table_write_data;
  logic [31:0]  table_read_data;
  logic         state_strobe;
  logic         state_write;
  logic [1:0]   state_port;
  logic [8:0]   state_index;
  logic         state_high;
  logic [31:0]  state_write_data;
  logic [63:0]  state_read_data;

  logic [14*LANES-1:0] sample;
  logic         accept;
  logic         frame_issue;
  logic [1:0]   position;
  logic [1:0]   position_next;
  logic         alignment_lost;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic         mix;
  logic         beat_buffer;
  logic         beat_first;
  logic         beat_second;
  logic         last_sample;
  logic         stage1_valid;
  logic [1:0]   stage1_position;
  logic         stage1_first;
  logic         stage2_valid;
  logic [1:0]   stage2_position;
  logic         stage2_first;
  logic         stage2_second;
  logic         stage2_last;
  logic         stage2_bank;
  logic         stage2_buffer;
  logic         stage3_valid;
  logic [1:0]   stage3_position;
  logic         stage3_last;
  logic         stage3_buffer;

  logic         issue_in_point;
  logic         issue_bank;
  logic         issue_buffer;
  logic         issue_first;
  logic         issue_second;
  logic         issue_last;
  logic         frame0_pending;
  logic         arm;
  logic         same_index;
  logic [127:0] frequency;
  logic         reserve_buffer;
  logic         record_dumped;
  logic [15:0]  reserve_number;
  logic [8:0]   reserve_index;
  logic [15:0]  reserve_dwell;
  logic         record_ready;
  logic         record_ready_buffer;
  logic         record_sent;
  logic         record_sent_buffer;
  logic         memory_enable;
  logic         memory_write;
  logic [8:0]   memory_address;
  logic         memory_clear;
  logic         writeback_bank;

  logic [31:0]  phase [4];
  logic [31:0]  phase_ahead [4];
  logic [31:0]  frame_phase [4];
  logic [31:0]  active_frequency_error [4];
  logic [63:0]  port_state_read_data [4];
  logic [3:0]   lock_update;
  logic [3:0]   lock_buffer;
  logic [3:0]   lock_value;
  logic [31:0]  drift;
  logic [31:0]  proportional_below;
  logic [31:0]  integral_below;
  logic [31:0]  lock_threshold_negative;
  logic [3:0]   reference_mixed;
  logic [3:0]   correction_valid;
  logic [3:0]   detector_valid;
  logic [3:0]   detector_pending;
  logic [3:0]   detector_second;
  logic signed [18:0] detector_a_a [4];
  logic signed [18:0] detector_a_b [4];
  logic signed [18:0] detector_b_a [4];
  logic signed [18:0] detector_b_b [4];
  logic [37:0]  detector_result [2];

  logic signed [29:0] product_i [LANES];
  logic signed [29:0] product_q [LANES];
  logic [31:0]  lane_table_read_data [LANES];
  logic [7:0]   clip;
  logic [7:0]   dump;
  logic [767:0] dump_sum;

  // synchronize the core reset
  pce_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // register port
  pce_csr u_csr (
    .clk_csr             (clk_csr),
    .rst_csr_n           (rst_csr_n),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .scan_enable         (scan_enable),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_error           (csr_error),
    .csr_rdata           (csr_rdata),
    .enable              (enable),
    .enable_next         (enable_next),
    .dwell               (dwell),
    .kp                  (kp),
    .ki                  (ki),
    .drift_source        (drift_source),
    .lock_threshold      (lock_threshold),
    .result_shift        (result_shift),
    .base                (base),
    .step                (step),
    .drift_gain          (drift_gain),
    .resync              (resync),
    .clear_partial_beats (clear_partial_beats),
    .clear_align_errors  (clear_align_errors),
    .state_busy          (state_busy),
    .aligned             (aligned),
    .point_running       (point_running),
    .point_queued        (point_queued),
    .partial_beats       (partial_beats),
    .align_errors        (align_errors),
    .table_strobe        (table_strobe),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .state_strobe        (state_strobe),
    .state_write         (state_write),
    .state_port          (state_port),
    .state_index         (state_index),
    .state_high          (state_high),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data)
  );

  // lane scheduler
  pce_lane_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .enable              (enable),
    .resync              (resync),
    .clear_partial_beats (clear_partial_beats),
    .clear_align_errors  (clear_align_errors),
    .west_valid          (west_valid),
    .west_sample         (west_sample),
    .west_frame          (west_frame),
    .issue_in_point      (issue_in_point),
    .issue_bank          (issue_bank),
    .issue_buffer        (issue_buffer),
    .issue_first         (issue_first),
    .issue_second        (issue_second),
    .issue_last          (issue_last),
    .sample              (sample),
    .accept              (accept),
    .frame_issue         (frame_issue),
    .position            (position),
    .position_next       (position_next),
    .alignment_lost      (alignment_lost),
    .write_slot          (write_slot),
    .read_slot           (read_slot),
    .mix                 (mix),
    .beat_buffer         (beat_buffer),
    .beat_first          (beat_first),
    .beat_second         (beat_second),
    .last_sample         (last_sample),
    .stage1_valid        (stage1_valid),
    .stage1_position     (stage1_position),
    .stage1_first        (stage1_first),
    .stage2_valid        (stage2_valid),
    .stage2_position     (stage2_position),
    .stage2_first        (stage2_first),
    .stage2_second       (stage2_second),
    .stage2_last         (stage2_last),
    .stage2_bank         (stage2_bank),
    .stage2_buffer       (stage2_buffer),
    .stage3_valid        (stage3_valid),
    .stage3_position     (stage3_position),
    .stage3_last         (stage3_last),
    .stage3_buffer       (stage3_buffer),
    .aligned             (aligned),
    .partial_beats       (partial_beats),
    .align_errors        (align_errors)
  );

  // point control
  pce_point_control u_point (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .enable              (enable),
    .enable_next         (enable_next),
    .dwell               (dwell),
    .base                (base),
    .step                (step),
    .seq_point_start     (seq_point_start),
    .seq_freq_index      (seq_freq_index),
    .seq_ready           (seq_ready),
    .frame_issue         (frame_issue),
    .alignment_lost      (alignment_lost),
    .last_sample         (last_sample),
    .record_sent         (record_sent),
    .record_sent_buffer  (record_sent_buffer),
    .issue_in_point      (issue_in_point),
    .issue_bank          (issue_bank),
    .issue_buffer        (issue_buffer),
    .issue_first         (issue_first),
    .issue_second        (issue_second),
    .issue_last          (issue_last),
    .frame0_pending      (frame0_pending),
    .arm                 (arm),
    .same_index          (same_index),
    .frequency           (frequency),
    .reserve_buffer      (reserve_buffer),
    .reserve_number      (reserve_number),
    .reserve_index       (reserve_index),
    .reserve_dwell       (reserve_dwell),
    .record_dumped       (record_dumped),
    .record_ready        (record_ready),
    .record_ready_buffer (record_ready_buffer),
    .memory_enable       (memory_enable),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .memory_clear        (memory_clear),
    .writeback_bank      (writeback_bank),
    .state_busy          (state_busy),
    .point_running       (point_running),
    .point_queued        (point_queued)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        gated_clk;
    logic        busy;
    logic [31:0] read_phase;
    logic [1:0]  ahead_port;
    logic [1:0]  later_port;
    logic [15:0] operand_i;
    logic [15:0] operand_q;
    logic        negate_i;
    logic        negate_q;
    logic [13:0] lane_sample;

    // Read the table for the beat that the next edge may issue. Beat 0 of
    // a frame takes the port phase after this edge, later beats the phase
    // that their frame took.
    assign ahead_port = 2'(lane / 2);
    assign later_port = 2'((32'(position_next) * LANES + lane) / 2);

    always_comb begin
      if (position_next == 2'd0) begin
        read_phase = frame0_pending ? 32'd0 : phase_ahead[ahead_port];
      end else if (frame_issue) begin
        read_phase = frame0_pending ? 32'd0 : phase[later_port];
      end else begin
        read_phase = frame_phase[later_port];
      end
    end

    pce_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable | table_strobe | busy | mix | stage1_valid),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    pce_nco u_nco (
      .clk              (clk_core),
      .gated_clk        (gated_clk),
      .rst_n            (core_reset_n),
      .enable           (enable),
      .read_phase       (read_phase),
      .issue            (accept & issue_in_point),
      .write_slot       (write_slot),
      .read_slot        (read_slot),
      .table_strobe     (table_strobe),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .table_read_data  (lane_table_read_data[lane]),
      .busy             (busy),
      .operand_i        (operand_i),
      .operand_q        (operand_q),
      .negate_i         (negate_i),
      .negate_q         (negate_q)
    );

    assign lane_sample = sample[14*lane +: 14];

    pce_mixer u_mixer (
      .clk           (gated_clk),
      .rst_n         (core_reset_n),
      .enable        (mix),
      .sample        (lane_sample),
      .operand_i     (operand_i),
      .operand_q     (operand_q),
      .negate_i      (negate_i),
      .negate_q      (negate_q),
      .product_i     (product_i[lane]),
      .product_q     (product_q[lane])
    );

    // flag full-scale samples of the point
    for (genvar beat = 0; beat < BEATS; beat++) begin : gen_clip
      assign clip[beat * LANES + lane] = mix && position == 2'(beat) && (lane_sample == 14'h2000 || lane_sample == 14'h1FFF);
    end
  end

  assign table_read_data = lane_table_read_data[0];

  // integrator banks, one per beat of a frame
  for (genvar bank = 0; bank < BEATS; bank++) begin : gen_bank
    logic gated_clk;

    pce_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stage2_valid && stage2_position == 2'(bank)),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );
  end

  for (genvar receiver = 0; receiver < 8; receiver++) begin : gen_receiver
    localparam int LANE = receiver % LANES;
    localparam int BANK = receiver / LANES;

    logic signed [47:0] sum_i;
    logic signed [47:0] sum_q;
    logic               add;
    logic               first;

    // Give each integrator its own copy of the sample tag, so that the
    // restart select does not fan out from one register to all sums. The
    // keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        add <= 1'b0;
        first <= 1'b0;
      end else begin
        add <= stage1_valid && stage1_position == 2'(BANK);
        first <= stage1_first;
      end
    end

    pce_integrator u_integrator (
      .clk       (gen_bank[BANK].gated_clk),
      .rst_n     (core_reset_n),
      .add       (add),
      .first     (first),
      .product_i (product_i[LANE]),
      .product_q (product_q[LANE]),
      .sum_i     (sum_i),
      .sum_q     (sum_q)
    );

    // dump the last frame's sum
    assign dump[receiver] = stage3_valid && stage3_position == 2'(BANK) && stage3_last;
    assign dump_sum[96*receiver +: 96] = {sum_i, sum_q};
  end

  // Sample the common drift d from the source port, so that the drift
  // products start from a register.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drift <= '0;
    end else begin
      drift <= active_frequency_error[drift_source];
    end
  end

  // decode the loop gains and the lock threshold into registers
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      proportional_below <= '0;
      integral_below <= '0;
      lock_threshold_negative <= '0;
    end else begin
      proportional_below <= ~(32'hFFFF_FFFF << kp);
      integral_below <= ~(32'hFFFF_FFFF << ki);
      lock_threshold_negative <= lock_threshold[31] ? 32'h8000_0000 : 32'd0 - lock_threshold;
    end
  end

  // ports
  for (genvar port = 0; port < 4; port++) begin : gen_port
    localparam int LANE = (2 * port) % LANES;
    localparam int POSITION = (2 * port) / LANES;

    logic        sample_valid;
    logic [15:0] port_drift_gain;

    assign sample_valid = stage2_valid && stage2_position == 2'(POSITION);
    assign port_drift_gain = (drift_source == 2'(port)) ? 16'd0 : drift_gain[16*port +: 16];

    pce_tracker u_tracker (
      .clk                    (clk_core),
      .rst_n                  (core_reset_n),
      .scan_enable            (scan_enable),
      .kp                     (kp),
      .ki                     (ki),
      .proportional_below     (proportional_below),
      .integral_below         (integral_below),
      .lock_threshold         (lock_threshold),
      .lock_threshold_negative (lock_threshold_negative),
      .drift_gain             (port_drift_gain),
      .drift                  (drift),
      .sample_valid           (sample_valid),
      .product_i              (product_i[LANE]),
      .product_q              (product_q[LANE]),
      .sample_first           (stage2_first),
      .sample_second          (stage2_second),
      .sample_last            (stage2_last),
      .sample_bank            (stage2_bank),
      .sample_buffer          (stage2_buffer),
      .frame_issue            (frame_issue),
      .frame0                 (frame_issue & frame0_pending),
      .arm                    (arm),
      .same_index             (same_index),
      .frequency              (frequency[32*port +: 32]),
      .memory_enable          (memory_enable),
      .memory_write           (memory_write),
      .memory_address         (memory_address),
      .memory_clear           (memory_clear),
      .writeback_bank         (writeback_bank),
      .csr_strobe             (state_strobe && state_port == 2'(port)),
      .csr_write              (state_write),
      .csr_index              (state_index),
      .csr_high               (state_high),
      .csr_write_data         (state_write_data),
      .detector_valid         (detector_valid[port]),
      .detector_pending       (detector_pending[port]),
      .detector_second        (detector_second[port]),
      .multiplier_a_a         (detector_a_a[port]),
      .multiplier_a_b         (detector_a_b[port]),
      .multiplier_b_a         (detector_b_a[port]),
      .multiplier_b_b         (detector_b_b[port]),
      .detector_result        (detector_result[port % 2]),
      .phase                  (phase[port]),
      .phase_ahead            (phase_ahead[port]),
      .frame_phase            (frame_phase[port]),
      .active_frequency_error (active_frequency_error[port]),
      .locked                 (seq_locked[port]),
      .correction_valid       (correction_valid[port]),
      .lock_update            (lock_update[port]),
      .lock_buffer            (lock_buffer[port]),
      .lock_value             (lock_value[port]),
      .state_read_data        (port_state_read_data[port])
    );

    // mark reference samples that correct the phase
    assign reference_mixed[port] = mix && position == 2'(POSITION) && !beat_first && !beat_second;
  end

  assign state_read_data = port_state_read_data[state_port];

  // Ports p and p + 2 take their reference samples in different beats, so
  // they share one pair of phase detector multipliers.
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic               gated_clk;
    logic               upper;
    logic signed [18:0] operand_a_a;
    logic signed [18:0] operand_a_b;
    logic signed [18:0] operand_b_a;
    logic signed [18:0] operand_b_b;
    logic [37:0]        sum_a;
    logic [37:0]        carry_a;
    logic [37:0]        sum_b;
    logic [37:0]        carry_b;
    logic signed [37:0] unused_product_a;
    logic signed [37:0] unused_product_b;
    logic               started;
    logic               subtract;
    logic [37:0]        result;

    pce_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (|{detector_valid[pair], detector_valid[pair + 2], detector_pending[pair], detector_pending[pair + 2]}),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    // select the operands of the port that has a sample
    assign upper = detector_valid[pair + 2];
    assign operand_a_a = upper ? detector_a_a[pair + 2] : detector_a_a[pair];
    assign operand_a_b = upper ? detector_a_b[pair + 2] : detector_a_b[pair];
    assign operand_b_a = upper ? detector_b_a[pair + 2] : detector_b_a[pair];
    assign operand_b_b = upper ? detector_b_b[pair + 2] : detector_b_b[pair];

    pce_booth_multiplier #(.A_WIDTH(19), .B_WIDTH(19)) u_multiplier_a (
      .clk           (gated_clk),
      .rst_n         (core_reset_n),
      .enable        (detector_valid[pair] | detector_valid[pair + 2]),
      .negate        (1'b0),
      .a             (operand_a_a),
      .b             (operand_a_b),
      .partial_sum   (sum_a),
      .partial_carry (carry_a),
      .product       (unused_product_a)
    );

    pce_booth_multiplier #(.A_WIDTH(19), .B_WIDTH(19)) u_multiplier_b (
      .clk           (gated_clk),
      .rst_n         (core_reset_n),
      .enable        (detector_valid[pair] | detector_valid[pair + 2]),
      .negate        (1'b0),
      .a             (operand_b_a),
      .b             (operand_b_b),
      .partial_sum   (sum_b),
      .partial_carry (carry_b),
      .product       (unused_product_b)
    );

    // Add the two carry-save pairs in one adder, giving P = A + B at n = 1
    // and e = A - B after it. Both fit 38 bits.
    always_ff @(posedge gated_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        started <= 1'b0;
        subtract <= 1'b0;
        result <= '0;
      end else begin
        started <= detector_valid[pair] | detector_valid[pair + 2];
        if (detector_valid[pair] | detector_valid[pair + 2]) begin
          subtract <= upper ? ~detector_second[pair + 2] : ~detector_second[pair];
        end
        if (started) begin
          result <= sum_a + carry_a + (sum_b ^ {38{subtract}}) + (carry_b ^ {38{subtract}}) + {36'd0, subtract, 1'b0};
        end
      end
    end

    assign detector_result[pair] = result;

    // check that the two ports never meet at the multipliers
    detector_exclusive : assert property (@(negedge clk_core) !(detector_valid[pair] && detector_valid[pair + 2]));
  end

  // The correction of a reference sample sampled at edge E reaches the
  // accumulator at E + 8, inside the 12 edges allowed. The check samples at
  // the falling edge, where the free and the gated registers have both
  // settled. A core reset flushes samples in flight, so the check rests
  // during the state clear that follows it.
  correction_deadline : assert property (@(negedge clk_core)
    memory_clear || ($past(reference_mixed, 7) & ~correction_valid) == 4'd0);

  // record buffers and east link
  pce_result u_result (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_enable         (scan_enable),
    .result_shift        (result_shift),
    .reserve             (arm),
    .reserve_buffer      (reserve_buffer),
    .reserve_number      (reserve_number),
    .reserve_index       (reserve_index),
    .reserve_dwell       (reserve_dwell),
    .clip                (clip),
    .clip_buffer         (beat_buffer),
    .lock_update         (lock_update),
    .lock_buffer         (lock_buffer),
    .lock_value          (lock_value),
    .dump                (dump),
    .dump_buffer         (stage3_buffer),
    .dump_sum            (dump_sum),
    .record_dumped       (record_dumped),
    .record_ready        (record_ready),
    .record_ready_buffer (record_ready_buffer),
    .record_sent         (record_sent),
    .record_sent_buffer  (record_sent_buffer),
    .east_valid          (east_valid),
    .east_last           (east_last),
    .east_data           (east_data),
    .east_ready          (east_ready)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 9'd0;

endmodule
