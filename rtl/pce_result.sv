// Record buffers and east link

module pce_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [4:0]   result_shift,
  input  logic         reserve,
  input  logic         reserve_buffer,
  input  logic [15:0]  reserve_number,
  input  logic [8:0]   reserve_index,
  input  logic [15:0]  reserve_dwell,
  input  logic [7:0]   clip,
  input  logic         clip_buffer,
  input  logic [3:0]   lock_update,
  input  logic [3:0]   lock_buffer,
  input  logic [3:0]   lock_value,
  input  logic [7:0]   dump,
  input  logic         dump_buffer,
  input  logic [767:0] dump_sum,
  input  logic         record_dumped,
  input  logic         record_ready,
  input  logic         record_ready_buffer,
  output logic         record_sent,
  output logic         record_sent_buffer,
  output logic         east_valid,
  output logic         east_last,
  output logic [63:0]  east_data,
  input  logic         east_ready
);

  localparam int FIFO_DEPTH = 4;

  logic               gated_clk;
  logic [95:0]        sums [2][8];
  logic [15:0]        number [2];
  logic [8:0]         index [2];
  logic [15:0]        dwell [2];
  logic [7:0]         clip_flags [2];
  logic [3:0]         lock_flags [2];
  logic [1:0]         ready;
  logic               older;
  logic               candidate;
  logic [3:0]         beat;
  logic               sending;
  logic               continuing;
  logic               advance;
  logic [63:0]        header;
  logic [3:0]         header_lock;
  logic [63:0]        offered;
  logic [1:0]         format_pending;
  logic               format_older;
  logic               job_valid;
  logic               job_buffer;
  logic [2:0]         job_receiver;
  logic               issue;
  logic               issue_buffer;
  logic [2:0]         issue_receiver;
  logic               take_pending;
  logic               pending_buffer;
  logic [2:0]         occupancy;
  logic               selected_valid;
  logic [95:0]        selected_sum;
  logic [15:0]        shift_below;
  logic signed [47:0] selected_i;
  logic signed [47:0] selected_q;
  logic               shifted_valid;
  logic signed [47:0] truncated_i;
  logic signed [47:0] truncated_q;
  logic               round_i;
  logic               round_q;
  logic [63:0]        formatted;
  logic [63:0]        fifo [FIFO_DEPTH];
  logic [1:0]         fifo_write;
  logic [1:0]         fifo_read;
  logic               pop;

  // Round up and limit to +-(2^31 - 1). The limits are found from the
  // truncated value, so that they do not wait for the increment.
  function automatic logic [31:0] saturate(input logic [47:0] value, input logic round_up);
    logic high;
    logic low;
    logic [31:0] rounded;
    high = (~value[47] & (|value[46:31])) | ((value[47:31] == 17'd0) & (&value[30:0]) & round_up);
    low = (value[47] & ~(&value[46:31])) | ((&value[47:31]) & (value[30:0] == 31'd0) & ~round_up);
    rounded = value[31:0] + 32'(round_up);
    if (high) begin
      return 32'h7FFF_FFFF;
    end else if (low) begin
      return 32'h8000_0001;
    end else begin
      return rounded;
    end
  endfunction

  // The sums change only when a receiver dumps.
  pce_clock_gate u_gate (
    .clk         (clk),
    .enable      (|dump),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // take the dumped sums
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int receiver = 0; receiver < 8; receiver++) begin
          sums[buffer][receiver] <= '0;
        end
      end
    end else begin
      for (int receiver = 0; receiver < 8; receiver++) begin
        if (dump[receiver]) begin
          sums[dump_buffer][receiver] <= dump_sum[96*receiver +: 96];
        end
      end
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        number[buffer] <= '0;
        index[buffer] <= '0;
        dwell[buffer] <= '0;
        clip_flags[buffer] <= '0;
        lock_flags[buffer] <= '0;
      end
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (reserve && reserve_buffer == buffer[0]) begin
          number[buffer] <= reserve_number;
          index[buffer] <= reserve_index;
          dwell[buffer] <= reserve_dwell;
          clip_flags[buffer] <= '0;
        end else if (clip_buffer == buffer[0]) begin
          clip_flags[buffer] <= clip_flags[buffer] | clip;
        end
        for (int port = 0; port < 4; port++) begin
          if (lock_update[port] && lock_buffer[port] == buffer[0]) begin
            lock_flags[buffer][port] <= lock_value[port];
          end
        end
      end
    end
  end

  // Format the receiver beats ahead of the link, in record order, into a
  // FIFO. The first beat of a record is in the FIFO at T + 7.
  assign pending_buffer = (format_pending[0] & format_pending[1]) ? format_older : format_pending[1];
  assign take_pending = ~job_valid & |format_pending;
  assign issue = (job_valid | take_pending) & (occupancy < 3'(FIFO_DEPTH));
  assign issue_buffer = job_valid ? job_buffer : pending_buffer;
  assign issue_receiver = job_valid ? job_receiver : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_pending <= 2'b00;
      format_older <= 1'b0;
      job_valid <= 1'b0;
      job_buffer <= 1'b0;
      job_receiver <= 3'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (record_dumped && record_ready_buffer == buffer[0]) begin
          format_pending[buffer] <= 1'b1;
        end else if (issue && !job_valid && pending_buffer == buffer[0]) begin
          format_pending[buffer] <= 1'b0;
        end
      end
      if (record_dumped && format_pending[~record_ready_buffer]) begin
        format_older <= ~record_ready_buffer;
      end
      if (issue) begin
        job_valid <= issue_receiver != 3'd7;
        job_buffer <= issue_buffer;
        job_receiver <= issue_receiver + 3'd1;
      end
    end
  end

  // decode the rounding position once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_below <= '0;
    end else begin
      shift_below <= ~(16'hFFFF << result_shift);
    end
  end

  // select, then shift and round, then saturate
  assign selected_i = selected_sum[95:48];
  assign selected_q = selected_sum[47:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      selected_sum <= '0;
      shifted_valid <= 1'b0;
      truncated_i <= '0;
      truncated_q <= '0;
      round_i <= 1'b0;
      round_q <= 1'b0;
    end else begin
      selected_valid <= issue;
      shifted_valid <= selected_valid;
      if (issue) begin
        selected_sum <= sums[issue_buffer][issue_receiver];
      end
      if (selected_valid) begin
        truncated_i <= selected_i >>> result_shift;
        truncated_q <= selected_q >>> result_shift;
        round_i <= (|(selected_i[15:0] & shift_below & ~(shift_below >> 1)))
                 & ((|(selected_i[15:0] & (shift_below >> 1))) | selected_i[6'(result_shift)]);
        round_q <= (|(selected_q[15:0] & shift_below & ~(shift_below >> 1)))
                 & ((|(selected_q[15:0] & (shift_below >> 1))) | selected_q[6'(result_shift)]);
      end
    end
  end

  assign formatted = {saturate(truncated_i, round_i), saturate(truncated_q, round_q)};

  // formatted beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        fifo[slot] <= '0;
      end
      fifo_write <= 2'd0;
    end else if (shifted_valid) begin
      fifo[fifo_write] <= formatted;
      fifo_write <= fifo_write + 2'd1;
    end
  end

  // Records leave in the order they became ready.
  assign candidate = (ready[0] & ready[1]) ? older : ready[1];
  assign continuing = sending & (beat != 4'd8);
  assign advance = ~east_valid | east_ready;
  assign pop = advance & continuing;

  // Ports whose last lock update lands at this edge pass it straight to the
  // header, so that the header can leave at T + 7.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (lock_update[port] && lock_buffer[port] == candidate) begin
        header_lock[port] = lock_value[port];
      end else begin
        header_lock[port] = lock_flags[candidate][port];
      end
    end
  end

  assign header = {number[candidate], 7'd0, index[candidate], dwell[candidate], clip_flags[candidate], 4'd0, header_lock};

  // The next beat is chosen from registers, so that east_ready only steers
  // the final load.
  assign offered = continuing ? fifo[fifo_read] : header;

  // send the header, then eight receivers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_last <= 1'b0;
      east_data <= '0;
      beat <= 4'd0;
      sending <= 1'b0;
      record_sent_buffer <= 1'b0;
      fifo_read <= 2'd0;
    end else if (advance) begin
      if (continuing) begin
        east_data <= offered;
        east_last <= beat == 4'd7;
        beat <= beat + 4'd1;
        fifo_read <= fifo_read + 2'd1;
      end else if (|ready) begin
        east_valid <= 1'b1;
        east_data <= offered;
        east_last <= 1'b0;
        beat <= 4'd0;
        sending <= 1'b1;
        record_sent_buffer <= candidate;
      end else begin
        east_valid <= 1'b0;
        east_last <= 1'b0;
        sending <= 1'b0;
      end
    end
  end

  assign record_sent = east_valid & east_ready & east_last;

  // count the beats issued to the formatter and not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
    end else begin
      occupancy <= occupancy + 3'(issue) - 3'(pop);
    end
  end

  // ready flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 2'b00;
      older <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (record_ready && record_ready_buffer == buffer[0]) begin
          ready[buffer] <= 1'b1;
        end else if (advance && !continuing && |ready && candidate == buffer[0]) begin
          ready[buffer] <= 1'b0;
        end
      end
      if (record_ready && ready[~record_ready_buffer]) begin
        older <= ~record_ready_buffer;
      end
    end
  end

  // check that every receiver beat was formatted in time
  formatted_in_time : assert property (@(posedge clk)
    !(advance && continuing) || (occupancy > 3'(selected_valid) + 3'(shifted_valid)));

endmodule
