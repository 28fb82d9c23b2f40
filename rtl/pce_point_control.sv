// Point control

module pce_point_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         enable_next,
  input  logic [15:0]  dwell,
  input  logic [127:0] base,
  input  logic [127:0] step,
  input  logic         seq_point_start,
  input  logic [8:0]   seq_freq_index,
  output logic         seq_ready,
  input  logic         frame_issue,
  input  logic         alignment_lost,
  input  logic         last_sample,
  input  logic         record_sent,
  input  logic         record_sent_buffer,
  output logic         issue_in_point,
  output logic         issue_bank,
  output logic         issue_buffer,
  output logic         issue_first,
  output logic         issue_second,
  output logic         issue_last,
  output logic         frame0_pending,
  output logic         arm,
  output logic         same_index,
  output logic [127:0] frequency,
  output logic         reserve_buffer,
  output logic [15:0]  reserve_number,
  output logic [8:0]   reserve_index,
  output logic [15:0]  reserve_dwell,
  output logic         record_dumped,
  output logic         record_ready,
  output logic         record_ready_buffer,
  output logic         memory_enable,
  output logic         memory_write,
  output logic [8:0]   memory_address,
  output logic         memory_clear,
  output logic         writeback_bank,
  output logic         state_busy,
  output logic         point_running,
  output logic         point_queued
);

  logic         accept_point;
  logic         queued;
  logic         queued_next;
  logic [8:0]   queued_index;
  logic [15:0]  queued_dwell;
  logic [15:0]  queued_number;
  logic [3:0]   queued_age;
  logic [8:0]   index_bits;
  logic [127:0] frequency_sum;
  logic [127:0] step_shifted;
  logic         read_pending;
  logic [15:0]  point_number;
  logic         armed;
  logic         armed_next;
  logic         armed_counted;
  logic         armed_buffer;
  logic [8:0]   armed_index;
  logic [15:0]  armed_dwell;
  logic         start;
  logic         active_bank;
  logic         current;
  logic         current_next;
  logic         second;
  logic [15:0]  frames_left;
  logic         started_bank;
  logic         current_buffer;
  logic [8:0]   current_index;
  logic         previous_valid;
  logic         previous_valid_next;
  logic [8:0]   previous_index;
  logic [8:0]   previous_index_next;
  logic [8:0]   queued_index_next;
  logic         drop_previous;
  logic         last_frame;
  logic         second_to_last;
  logic         frame_tag_in_point;
  logic         frame_tag_bank;
  logic         frame_tag_buffer;
  logic         frame_tag_first;
  logic         frame_tag_second;
  logic         frame_tag_last;
  logic         finishing;
  logic         finishing_next;
  logic         finished;
  logic         finishing_bank;
  logic         finishing_buffer;
  logic [8:0]   finishing_index;
  logic [8:1]   since_last;
  logic         drop_armed;
  logic         drop_current;
  logic         drop_finishing;
  logic [1:0]   reserved;
  logic         clearing;
  logic         clearing_next;
  logic [8:0]   clear_index;

  assign accept_point = seq_point_start & seq_ready;

  // arm the queued point at the running point's second-to-last frame
  assign last_frame = current & (frames_left == 16'd1);
  assign second_to_last = current & (frames_left == 16'd2);
  assign arm = frame_issue & queued & (queued_age >= 4'd11) & ~armed & (~current | second_to_last) & ~&reserved;
  assign reserve_buffer = reserved[0];
  assign reserve_number = queued_number;
  assign reserve_index = queued_index;
  assign reserve_dwell = queued_dwell;

  // An armed point starts at the second frame issue after its arming edge.
  assign frame0_pending = armed & armed_counted;
  assign start = frame_issue & frame0_pending;

  // drop points on a disable or a loss of alignment
  assign drop_armed = armed & ~enable;
  assign drop_current = current & (~enable | alignment_lost);
  assign drop_finishing = finishing & ~finished & (~enable | alignment_lost);

  // next state of the point slots
  always_comb begin
    if (~enable) begin
      queued_next = 1'b0;
    end else if (arm) begin
      queued_next = 1'b0;
    end else if (accept_point) begin
      queued_next = 1'b1;
    end else begin
      queued_next = queued;
    end

    if (~enable) begin
      armed_next = 1'b0;
    end else if (arm) begin
      armed_next = 1'b1;
    end else if (start) begin
      armed_next = 1'b0;
    end else begin
      armed_next = armed;
    end

    if (start) begin
      current_next = 1'b1;
    end else if (drop_current) begin
      current_next = 1'b0;
    end else if (frame_issue && last_frame) begin
      current_next = 1'b0;
    end else begin
      current_next = current;
    end

    if (drop_finishing) begin
      finishing_next = 1'b0;
    end else if (since_last[8]) begin
      finishing_next = 1'b0;
    end else if (frame_issue && last_frame) begin
      finishing_next = 1'b1;
    end else begin
      finishing_next = finishing;
    end

    clearing_next = clearing & (clear_index != 9'd511);
  end

  // seq_ready as a next-state register: one point queued or armed, one
  // running, and none accepted before the finishing point's write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
    end else begin
      seq_ready <= enable_next & ~clearing_next & ~queued_next & ~armed_next & ~finishing_next;
    end
  end

  // Follow the sequencer inputs while no point is queued, so that the
  // accept edge itself only sets the queued flag. The point number counts
  // one edge late, when no point can be accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_index <= 9'd0;
      queued_dwell <= 16'd0;
      queued_number <= 16'd0;
      queued_age <= 4'd0;
      point_number <= 16'd0;
      read_pending <= 1'b0;
    end else begin
      queued <= queued_next;
      read_pending <= accept_point;
      if (read_pending) begin
        point_number <= point_number + 16'd1;
      end
      if (!queued) begin
        queued_index <= seq_freq_index;
        queued_dwell <= dwell;
        queued_number <= point_number;
        queued_age <= 4'd0;
      end else if (queued_age != 4'd15) begin
        queued_age <= queued_age + 4'd1;
      end
    end
  end

  // Form BASE + i x STEP by shift and add, one index bit per cycle, so the
  // words are ready nine edges after the accept edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_sum <= '0;
      step_shifted <= '0;
      index_bits <= 9'd0;
    end else if (!queued) begin
      frequency_sum <= base;
      step_shifted <= step;
      index_bits <= seq_freq_index;
    end else if (index_bits != 9'd0) begin
      for (int port = 0; port < 4; port++) begin
        if (index_bits[0]) begin
          frequency_sum[32*port +: 32] <= frequency_sum[32*port +: 32] + step_shifted[32*port +: 32];
        end
        step_shifted[32*port +: 32] <= step_shifted[32*port +: 32] << 1;
      end
      index_bits <= index_bits >> 1;
    end
  end

  assign frequency = frequency_sum;

  // tag the issued beat
  always_comb begin
    if (frame_issue) begin
      if (start) begin
        issue_in_point = 1'b1;
        issue_bank = active_bank;
        issue_buffer = armed_buffer;
        issue_first = 1'b1;
        issue_second = 1'b0;
        issue_last = 1'b0;
      end else begin
        issue_in_point = current;
        issue_bank = started_bank;
        issue_buffer = current_buffer;
        issue_first = 1'b0;
        issue_second = second;
        issue_last = frames_left == 16'd1;
      end
    end else begin
      issue_in_point = frame_tag_in_point;
      issue_bank = frame_tag_bank;
      issue_buffer = frame_tag_buffer;
      issue_first = frame_tag_first;
      issue_second = frame_tag_second;
      issue_last = frame_tag_last;
    end
  end

  // hold the tag of the frame for its later beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag_in_point <= 1'b0;
      frame_tag_bank <= 1'b0;
      frame_tag_buffer <= 1'b0;
      frame_tag_first <= 1'b0;
      frame_tag_second <= 1'b0;
      frame_tag_last <= 1'b0;
    end else if (frame_issue) begin
      frame_tag_in_point <= issue_in_point;
      frame_tag_bank <= issue_bank;
      frame_tag_buffer <= issue_buffer;
      frame_tag_first <= issue_first;
      frame_tag_second <= issue_second;
      frame_tag_last <= issue_last;
    end else if (alignment_lost || !enable) begin
      frame_tag_in_point <= 1'b0;
    end
  end

  // armed point, from its arming edge to its frame 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_counted <= 1'b0;
      armed_buffer <= 1'b0;
      armed_index <= 9'd0;
      armed_dwell <= 16'd0;
      active_bank <= 1'b0;
    end else begin
      armed <= armed_next;
      if (arm) begin
        armed_counted <= 1'b0;
        armed_buffer <= reserved[0];
        armed_index <= queued_index;
        armed_dwell <= queued_dwell;
        active_bank <= ~active_bank;
      end else if (frame_issue) begin
        armed_counted <= 1'b1;
      end
    end
  end

  // running point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      second <= 1'b0;
      frames_left <= 16'd0;
      started_bank <= 1'b0;
      current_buffer <= 1'b0;
      current_index <= 9'd0;
    end else begin
      current <= current_next;
      if (start) begin
        second <= 1'b1;
        frames_left <= armed_dwell - 16'd1;
        started_bank <= active_bank;
        current_buffer <= armed_buffer;
        current_index <= armed_index;
      end else if (frame_issue && current) begin
        second <= 1'b0;
        frames_left <= frames_left - 16'd1;
      end
    end
  end

  // The point armed last lends its live v and lock state to a next point of
  // the same index, because its write-back may come after that point's read.
  // A drop or an ENABLE clear ends the loan: after a clear the write-back
  // ends before the next accept, and software may have written the state.
  always_comb begin
    if (armed) begin
      drop_previous = drop_armed;
    end else if (current) begin
      drop_previous = drop_current;
    end else begin
      drop_previous = drop_finishing;
    end
  end

  always_comb begin
    if (~enable) begin
      previous_valid_next = 1'b0;
      previous_index_next = previous_index;
    end else if (arm) begin
      previous_valid_next = 1'b1;
      previous_index_next = queued_index;
    end else begin
      previous_valid_next = previous_valid & ~drop_previous;
      previous_index_next = previous_index;
    end
    queued_index_next = queued ? queued_index : seq_freq_index;
  end

  // Compare the indices from the next-state values, so that same_index is
  // a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_index <= 9'd0;
      same_index <= 1'b0;
    end else begin
      previous_valid <= previous_valid_next;
      previous_index <= previous_index_next;
      same_index <= previous_valid_next & (previous_index_next == queued_index_next);
    end
  end

  // finishing point, from its last frame issue to its write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finished <= 1'b0;
      finishing_bank <= 1'b0;
      finishing_buffer <= 1'b0;
      finishing_index <= 9'd0;
      since_last <= '0;
    end else begin
      finishing <= finishing_next;
      since_last <= {since_last[7:1], last_sample};
      if (frame_issue && last_frame) begin
        finished <= 1'b0;
        finishing_bank <= started_bank;
        finishing_buffer <= current_buffer;
        finishing_index <= current_index;
      end else if (last_sample) begin
        finished <= 1'b1;
      end
    end
  end

  // record buffers, reserved at arming and freed when sent or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (arm && reserved[0] == buffer[0]) begin
          reserved[buffer] <= 1'b1;
        end else if (drop_armed && armed_buffer == buffer[0]) begin
          reserved[buffer] <= 1'b0;
        end else if (drop_current && current_buffer == buffer[0]) begin
          reserved[buffer] <= 1'b0;
        end else if (drop_finishing && finishing_buffer == buffer[0]) begin
          reserved[buffer] <= 1'b0;
        end else if (record_sent && record_sent_buffer == buffer[0]) begin
          reserved[buffer] <= 1'b0;
        end
      end
    end
  end

  // The sums are in the record buffer after edge T + 4, and the header may
  // leave at T + 7, so formatting starts after T + 3 and the record is ready
  // after T + 6.
  assign record_dumped = since_last[3];
  assign record_ready = since_last[5];
  assign record_ready_buffer = finishing_buffer;

  // clear the state memories after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 9'd0;
    end else if (clearing) begin
      clearing <= clearing_next;
      clear_index <= clear_index + 9'd1;
    end
  end

  // State memory command: clear, write-back at T + 9, read at t_a + 1.
  assign memory_enable = clearing | since_last[8] | read_pending;
  assign memory_write = clearing | since_last[8];
  assign memory_clear = clearing;
  assign writeback_bank = finishing_bank;

  always_comb begin
    if (clearing) begin
      memory_address = clear_index;
    end else if (since_last[8]) begin
      memory_address = finishing_index;
    end else begin
      memory_address = queued_index;
    end
  end

  // status
  assign state_busy = clearing | finishing;
  assign point_running = current | armed;
  assign point_queued = queued;

endmodule
