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
  input  logic         record_ready,
  input  logic         record_ready_buffer,
  output logic         record_sent,
  output logic         record_sent_buffer,
  output logic         east_valid,
  output logic         east_last,
  output logic [63:0]  east_data,
  input  logic         east_ready
);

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
  logic               format_buffer;
  logic [2:0]         format_receiver;
  logic [95:0]        format_sum;
  logic signed [47:0] truncated_i;
  logic signed [47:0] truncated_q;
  logic               round_i;
  logic               round_q;
  logic [63:0]        formatted;
  logic [63:0]        staging;
  logic [63:0]        header;
  logic [3:0]         header_lock;

  // limit to +-(2^31 - 1)
  function automatic logic [31:0] saturate(input logic signed [48:0] value);
    if (value > 49'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -49'sh0_7FFF_FFFF) begin
      return 32'h8000_0001;
    end else begin
      return value[31:0];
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

  // Records leave in the order they became ready.
  assign candidate = (ready[0] & ready[1]) ? older : ready[1];
  assign continuing = sending & (beat != 4'd8);
  assign advance = ~east_valid | east_ready;

  // select the next receiver to format from registers only
  assign format_buffer = continuing ? record_sent_buffer : candidate;
  assign format_receiver = continuing ? beat[2:0] + 3'd1 : 3'd0;
  assign format_sum = sums[format_buffer][format_receiver];

  pce_round #(.WIDTH(48), .SHIFT_WIDTH(5)) u_round_i (
    .value     (format_sum[95:48]),
    .shift     (result_shift),
    .truncated (truncated_i),
    .round_up  (round_i)
  );

  pce_round #(.WIDTH(48), .SHIFT_WIDTH(5)) u_round_q (
    .value     (format_sum[47:0]),
    .shift     (result_shift),
    .truncated (truncated_q),
    .round_up  (round_q)
  );

  assign formatted = {saturate(49'(truncated_i) + 49'(round_i)), saturate(49'(truncated_q) + 49'(round_q))};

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

  // send the header, then eight receivers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_last <= 1'b0;
      east_data <= '0;
      staging <= '0;
      beat <= 4'd0;
      sending <= 1'b0;
      record_sent_buffer <= 1'b0;
    end else if (advance) begin
      if (continuing) begin
        east_data <= staging;
        east_last <= beat == 4'd7;
        staging <= formatted;
        beat <= beat + 4'd1;
      end else if (|ready) begin
        east_valid <= 1'b1;
        east_data <= header;
        east_last <= 1'b0;
        staging <= formatted;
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

endmodule
