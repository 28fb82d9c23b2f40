// Lane scheduler

module pce_lane_scheduler #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic                resync,
  input  logic                clear_partial_beats,
  input  logic                clear_align_errors,
  input  logic [LANES-1:0]    west_valid,
  input  logic [14*LANES-1:0] west_sample,
  input  logic                west_frame,
  input  logic                issue_in_point,
  input  logic                issue_bank,
  input  logic                issue_buffer,
  input  logic                issue_first,
  input  logic                issue_second,
  input  logic                issue_last,
  output logic [14*LANES-1:0] sample,
  output logic                accept,
  output logic                frame_issue,
  output logic [1:0]          position,
  output logic [1:0]          position_next,
  output logic                alignment_lost,
  output logic [1:0]          write_slot,
  output logic [1:0]          read_slot,
  output logic                mix,
  output logic                beat_buffer,
  output logic                beat_first,
  output logic                beat_second,
  output logic                last_sample,
  output logic                stage1_valid,
  output logic [1:0]          stage1_position,
  output logic                stage1_first,
  output logic                stage2_valid,
  output logic [1:0]          stage2_position,
  output logic                stage2_first,
  output logic                stage2_second,
  output logic                stage2_last,
  output logic                stage2_bank,
  output logic                stage2_buffer,
  output logic                stage3_valid,
  output logic [1:0]          stage3_position,
  output logic                stage3_last,
  output logic                stage3_buffer,
  output logic                aligned,
  output logic [15:0]         partial_beats,
  output logic [15:0]         align_errors
);

  localparam int BEATS = 8 / LANES;
  localparam logic [1:0] LAST_POSITION = 2'(BEATS - 1);

  // tag fields
  localparam int IN_POINT = 0;
  localparam int BANK = 1;
  localparam int BUFFER = 2;
  localparam int FIRST = 3;
  localparam int SECOND = 4;
  localparam int LAST = 5;

  logic [LANES-1:0] valid_in;
  logic             frame_in;
  logic             full;
  logic             empty;
  logic             partial;
  logic             full_beat;
  logic             realign;
  logic             align_error;
  logic             lose;
  logic [2:0]       lead;
  logic             consume;
  logic [5:0]       tag_fifo [4];
  logic [5:0]       issue_tag;
  logic [5:0]       head;
  logic             stage1_second;
  logic             stage1_last;
  logic             stage1_bank;
  logic             stage1_buffer;

  // west input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= '0;
      frame_in <= 1'b0;
      sample <= '0;
    end else begin
      valid_in <= west_valid;
      frame_in <= west_frame;
      sample <= west_sample;
    end
  end

  // classify the beat
  assign full = &valid_in;
  assign empty = ~|valid_in;
  assign partial = enable & ~full & ~empty;
  assign full_beat = enable & full & ~resync;
  assign realign = full_beat & frame_in & (~aligned | (position != 2'd0));
  assign align_error = full_beat & frame_in & aligned & (position != 2'd0);
  assign accept = full_beat & aligned & ((position == 2'd0) | ~frame_in);
  assign frame_issue = accept & (position == 2'd0);
  assign lose = ~enable | resync | partial;
  assign alignment_lost = aligned & (lose | align_error);

  // A beat with a frame mark out of place realigns at once, as beat 0.
  always_comb begin
    if (realign) begin
      position_next = 2'd1;
    end else if (accept) begin
      position_next = (position == LAST_POSITION) ? 2'd0 : position + 2'd1;
    end else begin
      position_next = position;
    end
  end

  // alignment and position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= 2'd0;
    end else begin
      aligned <= realign | (aligned & ~lose);
      position <= position_next;
    end
  end

  // The first four accepted beats after alignment have no LO.
  assign consume = accept & (lead == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else if (realign) begin
      lead <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      if (accept && lead != 3'd4) begin
        lead <= lead + 3'd1;
      end
      if (accept) begin
        write_slot <= write_slot + 2'd1;
      end
      if (consume) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // store the tag of each issued beat
  assign issue_tag[IN_POINT] = issue_in_point;
  assign issue_tag[BANK] = issue_bank;
  assign issue_tag[BUFFER] = issue_buffer;
  assign issue_tag[FIRST] = issue_first;
  assign issue_tag[SECOND] = issue_second;
  assign issue_tag[LAST] = issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        tag_fifo[slot] <= '0;
      end
    end else if (accept) begin
      tag_fifo[write_slot] <= issue_tag;
    end
  end

  // read the tag of the received beat
  assign head = tag_fifo[read_slot];
  assign mix = consume & head[IN_POINT];
  assign beat_buffer = head[BUFFER];
  assign beat_first = head[FIRST];
  assign beat_second = head[SECOND];
  assign last_sample = mix & head[LAST] & (position == LAST_POSITION);

  // carry the tag down the mixer pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_position <= 2'd0;
      stage1_first <= 1'b0;
      stage1_second <= 1'b0;
      stage1_last <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_buffer <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_position <= 2'd0;
      stage2_first <= 1'b0;
      stage2_second <= 1'b0;
      stage2_last <= 1'b0;
      stage2_bank <= 1'b0;
      stage2_buffer <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_position <= 2'd0;
      stage3_last <= 1'b0;
      stage3_buffer <= 1'b0;
    end else begin
      stage1_valid <= mix;
      stage1_position <= position;
      stage1_first <= head[FIRST];
      stage1_second <= head[SECOND];
      stage1_last <= head[LAST];
      stage1_bank <= head[BANK];
      stage1_buffer <= head[BUFFER];
      stage2_valid <= stage1_valid;
      stage2_position <= stage1_position;
      stage2_first <= stage1_first;
      stage2_second <= stage1_second;
      stage2_last <= stage1_last;
      stage2_bank <= stage1_bank;
      stage2_buffer <= stage1_buffer;
      stage3_valid <= stage2_valid;
      stage3_position <= stage2_position;
      stage3_last <= stage2_last;
      stage3_buffer <= stage2_buffer;
    end
  end

  // count dropped beats and misplaced frame marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_beats <= 16'd0;
      align_errors <= 16'd0;
    end else begin
      if (clear_partial_beats) begin
        partial_beats <= 16'd0;
      end else if (partial && partial_beats != 16'hFFFF) begin
        partial_beats <= partial_beats + 16'd1;
      end
      if (clear_align_errors) begin
        align_errors <= 16'd0;
      end else if (align_error && align_errors != 16'hFFFF) begin
        align_errors <= align_errors + 16'd1;
      end
    end
  end

endmodule
