// Point queue and state word runs

  // directed stream state, edge 0 being the first edge of the stream
  int directed_edge = 0;
  int directed_beat = 0;
  int directed_frame = 0;
  int directed_epoch = 0;
  int directed_position = 0;
  bit directed_aligned = 1'b0;
  bit directed_misplace_due = 1'b0;
  int directed_mark_edge = -1;
  logic [31:0] directed_noise = 32'h2545_F491;
  logic [31:0] directed_gaps = 32'h0000_ACE1;
  int directed_accepts [$];
  int directed_issues [$];
  int directed_issue_beats [$];
  int directed_beat_edges [int];
  bit directed_ready [$];
  logic [3:0] directed_locked [$];
  int directed_transfer_edges [$];
  logic [64:0] directed_transfers [$];

  function automatic int beat_key(input int epoch, input int position);
    return epoch * 65536 + position;
  endfunction

  function automatic void directed_start();
    directed_edge = 0;
    directed_beat = 0;
    directed_frame = 0;
    directed_epoch = 0;
    directed_position = 0;
    directed_aligned = 1'b0;
    directed_misplace_due = 1'b0;
    directed_mark_edge = -1;
    directed_gaps = 32'h0000_ACE1;
    directed_accepts.delete();
    directed_issues.delete();
    directed_issue_beats.delete();
    directed_beat_edges.delete();
    directed_ready.delete();
    directed_locked.delete();
    directed_transfer_edges.delete();
    directed_transfers.delete();
  endfunction

  // One stream cycle: note the outputs after the previous edge, then drive
  // the inputs for the next. A noisy beat carries the tone at 1/16 of its
  // level plus uniform noise of +-512 from a xorshift generator.
  task automatic directed_cycle(input bit full, input bit noisy, input bit start, input logic [8:0] index);
    @(negedge clk_core);

    // outputs after the previous edge
    if (directed_edge > 0) begin
      directed_ready.push_back(seq_ready === 1'b1);
      directed_locked.push_back(seq_locked);
    end
    if (east_valid === 1'b1 && east_ready) begin
      directed_transfer_edges.push_back(directed_edge);
      directed_transfers.push_back({east_last, east_data});
    end
    if (start && seq_ready === 1'b1) begin
      directed_accepts.push_back(directed_edge);
    end

    // sequencer
    seq_point_start = start;
    seq_freq_index = index;

    // west lanes
    if (!full) begin
      west_valid = 4'h0;
      west_frame = 1'b0;
      west_sample = {4{14'h1555}};
    end else begin
      bit realign;

      realign = !directed_aligned;
      if (directed_misplace_due && directed_beat == 1) begin
        directed_beat = 0;
        directed_frame++;
        directed_misplace_due = 1'b0;
        directed_mark_edge = directed_edge;
        realign = 1'b1;
      end
      west_valid = 4'hF;
      west_frame = directed_beat == 0;
      for (int lane = 0; lane < 4; lane++) begin
        int tone;

        tone = $signed(wave[directed_beat * 4 + lane][directed_frame % 4]);
        if (noisy) begin
          directed_noise ^= directed_noise << 13;
          directed_noise ^= directed_noise >> 17;
          directed_noise ^= directed_noise << 5;
          tone = (tone >>> 4) + int'(directed_noise[9:0]) - 512;
        end
        west_sample[14 * lane +: 14] = 14'(tone);
      end

      // A beat at an even position after the aligning mark, from the second
      // on, issues the LO of beat 0 four beats later: a frame issue at the
      // next edge.
      if (realign) begin
        directed_epoch++;
        directed_position = 0;
        directed_aligned = 1'b1;
      end else begin
        directed_position++;
        if (directed_position % 2 == 0) begin
          directed_issues.push_back(directed_edge + 1);
          directed_issue_beats.push_back(beat_key(directed_epoch, directed_position + 4));
        end
      end
      directed_beat_edges[beat_key(directed_epoch, directed_position)] = directed_edge;
      if (directed_beat == 1) begin
        directed_frame++;
      end
      directed_beat = 1 - directed_beat;
    end
    directed_edge++;
  endtask

  // idle inputs until the outputs after the last edge are noted
  task automatic directed_finish(input int cycles);
    repeat (cycles) begin
      directed_cycle(1'b0, 1'b0, 1'b0, 9'd0);
    end
    drive_idle();
  endtask

  // number of the first frame issue at or after an edge
  function automatic int issue_from(input int edge_number);
    foreach (directed_issues[issue]) begin
      if (directed_issues[issue] >= edge_number) begin
        return issue;
      end
    end
    return -1;
  endfunction

  function automatic int issue_edge(input int issue);
    if (issue < 0 || issue >= directed_issues.size()) begin
      return -1;
    end
    return directed_issues[issue];
  endfunction

  // edge that samples receiver 7 of the frame of a frame issue
  function automatic int frame_end(input int issue);
    int key;

    if (issue < 0 || issue >= directed_issues.size()) begin
      return -1;
    end
    key = directed_issue_beats[issue] + 1;
    if (!directed_beat_edges.exists(key)) begin
      return -1;
    end
    return directed_beat_edges[key];
  endfunction

  function automatic logic [63:0] record_beat(input int record, input int beat);
    if (9 * record + beat >= directed_transfers.size()) begin
      return 64'hx;
    end
    return directed_transfers[9 * record + beat][63:0];
  endfunction

  function automatic int record_end(input int record);
    if (9 * record + 8 >= directed_transfer_edges.size()) begin
      return -1;
    end
    return directed_transfer_edges[9 * record + 8];
  endfunction

  function automatic bit ready_after(input int edge_number);
    if (edge_number < 0 || edge_number >= directed_ready.size()) begin
      return 1'bx;
    end
    return directed_ready[edge_number];
  endfunction

  function automatic logic [3:0] locked_after(input int edge_number);
    if (edge_number < 0 || edge_number >= directed_locked.size()) begin
      return 4'hx;
    end
    return directed_locked[edge_number];
  endfunction

  // one check over a range of edges, reporting the first edge that differs
  function automatic void expect_ready(input int first, input int last, input bit level, input string reason);
    int wrong;

    wrong = -1;
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if (ready_after(edge_number) !== level && wrong < 0) begin
        wrong = edge_number;
      end
    end
    expect_true(first <= last && wrong < 0, $sformatf("seq_ready %0b after edge %0d, expected %0b from edge %0d to %0d: %s",
                                                      !level, wrong, level, first, last, reason));
  endfunction

  function automatic void expect_locked(input int first, input int last, input logic [3:0] flags, input string reason);
    int wrong;

    wrong = -1;
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if (locked_after(edge_number) !== flags && wrong < 0) begin
        wrong = edge_number;
      end
    end
    expect_true(first <= last && wrong < 0, $sformatf("seq_locked %04b after edge %0d, expected %04b from edge %0d to %0d: %s",
                                                      wrong < 0 ? 4'h0 : locked_after(wrong), wrong, flags, first, last, reason));
  endfunction

  function automatic void expect_accept(input int point, input int expected, input string reason);
    int accepted;

    accepted = point < directed_accepts.size() ? directed_accepts[point] : -1;
    expect_true(accepted == expected, $sformatf("point %0d accepted at edge %0d, expected %0d: %s", point, accepted, expected, reason));
  endfunction

  function automatic void expect_record(input int record, input logic [63:0] beats [8], input logic [3:0] flags, input string name);
    logic [63:0] header;

    header = record_beat(record, 0);
    expect_true(header[3:0] === flags, $sformatf("%s header 0x%016h has lock flags %04b, expected %04b", name, header, header[3:0], flags));
    for (int receiver = 0; receiver < 8; receiver++) begin
      expect_true(record_beat(record, receiver + 1) === beats[receiver],
                  $sformatf("%s receiver %0d beat 0x%016h, expected 0x%016h", name, receiver, record_beat(record, receiver + 1), beats[receiver]));
    end
  endfunction

  // read the state words of one index
  task automatic check_state_words(input int index, input logic [63:0] words [4]);
    for (int port = 0; port < 4; port++) begin
      check_register(state_address(port, index, 0), words[port][31:0]);
      check_register(state_address(port, index, 1), words[port][63:32]);
    end
  endtask

  task automatic restart_core();
    longint unsigned done_cycle;

    @(negedge clk_core);
    rst_core_n = 1'b0;
    #200.0;
    release_core_reset();
    wait_state_idle(done_cycle);
  endtask

  // P1 (306) stays armed until its frame 0, so P2 (367) waits for that
  // frame 0, and P3 (306) for P1's write-back, which it then reads.
  task automatic queue_while_armed();
    int indices [3] = '{306, 367, 306};
    int p1_arm;
    int p1_first;
    int p1_last;
    int p1_end;
    int p2_arm;
    int p3_arm;

    $display("points 306, 367, 306 requested back to back, DWELL 64");
    write_register(ADDR_DWELL, 32'd64);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(16);
    directed_start();
    for (int cycle = 0; cycle < 440; cycle++) begin
      int count;

      count = directed_accepts.size();
      directed_cycle(1'b1, 1'b0, count < 3, 9'(indices[count % 3]));
    end
    directed_finish(4);
    $display("stream done, %0d points accepted, %0d beats sent", directed_accepts.size(), directed_transfers.size());

    // schedule from the frame issues of the stream
    expect_accept(0, 0, "seq_ready high before the stream");
    p1_arm = issue_from(directed_accepts[0] + 12);
    p1_first = p1_arm + 2;
    p1_last = p1_first + 63;
    p1_end = frame_end(p1_last);
    p2_arm = p1_last - 1;
    p3_arm = p2_arm + 2 + 62;
    $display("P1: armed at edge %0d, frame 0 at %0d, last frame issue %0d, last sample %0d",
             issue_edge(p1_arm), issue_edge(p1_first), issue_edge(p1_last), p1_end);

    // one point queued or armed at a time
    expect_ready(directed_accepts[0], issue_edge(p1_first) - 1, 1'b0, "P1 queued or armed");
    expect_ready(issue_edge(p1_first), issue_edge(p1_first), 1'b1, "P1 started, nothing queued");
    expect_accept(1, issue_edge(p1_first) + 1, "the edge after P1 leaves the armed slot");
    expect_true(issue_edge(p2_arm) >= issue_edge(p1_first) + 13, "P2 accepted too late to arm at P1's second-to-last frame");

    // P2 arms from its zero word while P1 is locked
    expect_locked(issue_edge(p2_arm) - 1, issue_edge(p2_arm) - 1, 4'hF, "P1 locked on the tone");
    expect_locked(issue_edge(p2_arm), issue_edge(p2_arm), 4'h0, "P2 armed at P1's second-to-last frame issue");

    // next request waits for the write-back at T + 9
    expect_ready(issue_edge(p1_first) + 1, p1_end + 8, 1'b0, "P2 queued or armed, then P1's write-back pending");
    expect_ready(p1_end + 9, p1_end + 9, 1'b1, "P1 wrote back, nothing queued or armed");
    expect_accept(2, p1_end + 10, "the earliest accept edge after P1 is T + 10");

    // P1 locked every port, so P3 starts locked from P1's word
    expect_true(record_beat(0, 0) === 64'h0000_0132_0040_000F,
                $sformatf("P1 header 0x%016h, expected 0x00000132_0040000F", record_beat(0, 0)));
    expect_locked(issue_edge(p3_arm), issue_edge(p3_arm) + 12, 4'hF, "P3 armed with the word P1 wrote");
    expect_true(record_end(0) == p1_end + 16, $sformatf("P1 record ended at edge %0d, expected %0d", record_end(0), p1_end + 16));
    expect_true(directed_transfers.size() == 27, $sformatf("%0d beats sent, expected three records", directed_transfers.size()));
    write_register(ADDR_CONTROL, 32'h0);
  endtask

  // P3 is requested while P2 is armed for P1's last frames, then a mark out
  // of place right after P1's last sample drops P2. About a third of the
  // beats are empty, and BASE is off the nominal IF so that v moves.
  task automatic drop_after_arming(input int indices [3], input logic [3:0] p3_start_flags, input logic [63:0] p3_beats [8],
                                   input int state_indices [2], input logic [63:0] state_words [2][4]);
    int p1_arm;
    int p1_first;
    int p1_last;
    int p1_end;
    int p2_arm;
    int p2_first;
    int p3_arm;
    int p3_end;
    logic [63:0] p1_beats [8];
    longint unsigned done_cycle;

    $display("points %0d, %0d, %0d with a drop after the third is requested, DWELL 16", indices[0], indices[1], indices[2]);
    restart_core();
    write_register(ADDR_DWELL, 32'd16);
    write_register(ADDR_BASE + 16'd0, 32'h4002_0000);
    write_register(ADDR_BASE + 16'd1, 32'h3FFE_8000);
    write_register(ADDR_BASE + 16'd2, 32'h4002_8000);
    write_register(ADDR_BASE + 16'd3, 32'h3FFF_0000);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(16);
    directed_start();
    p1_end = -1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      int count;
      bit full;

      // leave a beat empty when the gap generator is 0 modulo 3
      full = 1'b1;
      if (cycle > 0) begin
        directed_gaps ^= directed_gaps << 13;
        directed_gaps ^= directed_gaps >> 17;
        directed_gaps ^= directed_gaps << 5;
        full = directed_gaps % 3 != 0;
      end

      // misplace a mark from the edge after P1's last sample
      if (p1_end < 0 && directed_accepts.size() > 0) begin
        p1_arm = issue_from(directed_accepts[0] + 12);
        p1_end = p1_arm < 0 ? -1 : frame_end(p1_arm + 2 + 15);
        if (p1_end >= 0) begin
          directed_misplace_due = 1'b1;
        end
      end
      count = directed_accepts.size();
      directed_cycle(full, 1'b0, count < 3, 9'(indices[count % 3]));
    end
    directed_finish(4);
    $display("stream done, %0d points accepted, %0d beats sent, frame mark out of place at edge %0d",
             directed_accepts.size(), directed_transfers.size(), directed_mark_edge);

    // schedule from the frame issues of the stream
    expect_accept(0, 0, "seq_ready high before the stream");
    p1_first = p1_arm + 2;
    p1_last = p1_first + 15;
    p2_arm = p1_last - 1;
    p2_first = p1_last + 1;
    $display("P1: armed at edge %0d, frame 0 at %0d, last frame issue %0d, last sample %0d; P2 frame 0 at %0d",
             issue_edge(p1_arm), issue_edge(p1_first), issue_edge(p1_last), p1_end, issue_edge(p2_first));
    expect_true(directed_mark_edge > p1_end && directed_mark_edge > issue_edge(p2_first),
                $sformatf("frame mark out of place at edge %0d, not after P1's last sample (%0d) and P2's frame 0 (%0d)",
                          directed_mark_edge, p1_end, issue_edge(p2_first)));

    // P3 waits for P2's frame 0 and P1's write-back
    expect_accept(1, issue_edge(p1_first) + 1, "the edge after P1 leaves the armed slot");
    expect_locked(issue_edge(p2_arm), issue_edge(p2_arm), indices[1] == indices[0] ? 4'hF : 4'h0,
                  "P2 armed at P1's second-to-last frame issue, from P1's live state or its zero word");
    expect_ready(issue_edge(p1_first) + 1, p1_end + 8, 1'b0, "P2 queued or armed, then P1's write-back pending");
    expect_accept(2, p1_end + 10, "the earliest accept edge after P1 is T + 10");

    // P3 starts from its own state word
    p3_arm = issue_from(directed_accepts.size() > 2 ? directed_accepts[2] + 12 : 1 << 30);
    p3_end = frame_end(p3_arm + 2 + 15);
    $display("P3: armed at edge %0d, last sample %0d", issue_edge(p3_arm), p3_end);
    expect_locked(issue_edge(p3_arm), issue_edge(p3_arm) + 8, p3_start_flags, "P3 armed from its state word");

    // P1's record, the same whatever the indices
    p1_beats = '{64'hFFF7_5F04_E890_2EE0, 64'h151A_98A2_E6E1_523B, 64'h2995_7B6E_F8DD_5AB1, 64'h2C7D_17F4_1A11_C075,
                 64'h1481_3E37_3963_6BB8, 64'hE771_5226_41E1_50D8, 64'hBA85_8608_2704_924C, 64'hA883_AB08_EF56_1DB8};
    expect_true(directed_transfers.size() == 18, $sformatf("%0d beats sent, expected the records of P1 and P3", directed_transfers.size()));
    expect_record(0, p1_beats, 4'hF, "P1");
    expect_record(1, p3_beats, 4'hF, "P3");
    expect_true(record_end(0) == p1_end + 16, $sformatf("P1 record ended at edge %0d, expected %0d", record_end(0), p1_end + 16));
    expect_true(record_end(1) == p3_end + 16, $sformatf("P3 record ended at edge %0d, expected %0d", record_end(1), p3_end + 16));

    // write-backs, and none from the dropped P2
    write_register(ADDR_CONTROL, 32'h0);
    wait_state_idle(done_cycle);
    for (int entry = 0; entry < 2; entry++) begin
      check_state_words(state_indices[entry], state_words[entry]);
    end
    if (indices[1] != indices[0] && indices[1] != indices[2]) begin
      check_state_words(indices[1], '{64'h0, 64'h0, 64'h0, 64'h0});
    end
  endtask

  // full rate at DWELL 16, points taken as soon as seq_ready allows
  task automatic back_to_back();
    int first;
    int ends [$];

    $display("ten back-to-back points at full rate, DWELL 16");
    restart_core();
    write_register(ADDR_DWELL, 32'd16);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(16);
    directed_start();
    for (int cycle = 0; cycle < 380; cycle++) begin
      int count;

      count = directed_accepts.size();
      directed_cycle(1'b1, 1'b0, count < 10, 9'(3 + 37 * count));
    end
    directed_finish(4);

    // last beat at T + 16, records 2 x DWELL cycles apart
    first = issue_from(directed_accepts[0] + 12) + 2;
    for (int point = 0; point < 10; point++) begin
      ends.push_back(frame_end(first + 16 * point + 15));
      expect_true(record_end(point) == ends[point] + 16,
                  $sformatf("point %0d record ended at edge %0d, expected T + 16 = %0d", point, record_end(point), ends[point] + 16));
    end
    $display("%0.3f samples per cycle between the last beats of points 0 and 9",
             8.0 * 16.0 * 9.0 / (record_end(9) - record_end(0)));
    expect_true(record_end(9) - record_end(0) == 9 * 32, $sformatf("last beats of points 0 and 9 are %0d edges apart, expected %0d",
                                                                   record_end(9) - record_end(0), 9 * 32));
    write_register(ADDR_CONTROL, 32'h0);
  endtask

  task automatic run_point_queue();
    longint unsigned done_cycle;

    watchdog_ns = 2.0e6;
    vector_run = 1'b1;
    clip_flags_expected = 0;
    reset_both();
    wait_state_idle(done_cycle);
    load_table(1'b0);

    queue_while_armed();

    // Beats and state words are the loop arithmetic for this stream, worked
    // through with the reference model.

    // P3 reads P1's word, written at T + 9
    drop_after_arming('{242, 377, 242}, 4'hF,
                      '{64'hE890_2EE0_0007_06D4, 64'hE6E1_02F4_EAE3_B03A, 64'hF8DF_0F43_D66A_A4D8, 64'h1A13_93DF_D382_72E8,
                        64'h3964_4C30_EB85_B5DD, 64'h41E0_4174_1896_A702, 64'h2702_8966_457A_1850, 64'hEF53_8D78_577C_7E7E},
                      '{242, 242},
                      '{'{64'hFFFF_B22C_0022_5511, 64'h0000_6148_006F_3EE1, 64'hFFFF_6886_00E8_117F, 64'h0000_3DCF_018C_C4F5},
                        '{64'hFFFF_B22C_0022_5511, 64'h0000_6148_006F_3EE1, 64'hFFFF_6886_00E8_117F, 64'h0000_3DCF_018C_C4F5}});

    // P3's index is new, so it starts from zero and P1's word stays
    drop_after_arming('{242, 377, 119}, 4'h0,
                      '{64'hE890_2EE0_0007_9950, 64'hE6E0_7ED3_EAE4_4D10, 64'hF8DF_7735_D66A_984B, 64'h1A14_0329_D382_A076,
                        64'h3962_AEF6_EB81_9DEA, 64'h41E2_350F_1891_F55C, 64'h2702_CEDA_4579_E77C, 64'hEF53_E4F8_577C_9341},
                      '{242, 119},
                      '{'{64'hFFFF_DAD4_0022_5511, 64'h0000_33C3_006F_4345, 64'hFFFF_AFEA_00E8_2055, 64'h0000_1FD0_018C_DE31},
                        '{64'hFFFF_D354_0022_5511, 64'h0000_2F79_006F_3EE1, 64'hFFFF_A861_00E8_0DE9, 64'h0000_1D35_018C_C4F5}});

    // P2 takes P1's live state and is dropped, P3 reads P1's word
    drop_after_arming('{242, 242, 242}, 4'hF,
                      '{64'hE890_2EE0_0007_06D4, 64'hE6E1_02F4_EAE3_B03A, 64'hF8DF_0F43_D66A_A4D8, 64'h1A13_93DF_D382_72E8,
                        64'h3964_4C30_EB85_B5DD, 64'h41E0_4174_1896_A702, 64'h2702_8966_457A_1850, 64'hEF53_8D78_577C_7E7E},
                      '{242, 242},
                      '{'{64'hFFFF_B22C_0022_5511, 64'h0000_6148_006F_3EE1, 64'hFFFF_6886_00E8_117F, 64'h0000_3DCF_018C_C4F5},
                        '{64'hFFFF_B22C_0022_5511, 64'h0000_6148_006F_3EE1, 64'hFFFF_6886_00E8_117F, 64'h0000_3DCF_018C_C4F5}});

    back_to_back();
  endtask

  // A runs unlocked on a weak noisy tone. Software then writes a locked
  // word with v_p for every port, and B of the same index must start from
  // it. BASE is off the nominal IF by 0x40000, -0x30000, 0x50000 and
  // -0x20000, and v_p cancels it with port 0's drift term
  // (v_0 = -0x40000, v_p = 0x40000 - offset_p), so B's LO sits on the tone,
  // every e_n of B is 0 and B writes v_p back unchanged. B's beats and P
  // were worked through with the reference model.
  task automatic run_state_write();
    localparam int INDEX = 77;
    logic [31:0] v [4] = '{32'hFFFC_0000, 32'h0007_0000, 32'hFFFF_0000, 32'h0006_0000};
    logic [63:0] b_beats [8] = '{64'hFD12_05DC_0000_05DC, 64'hFCDD_00FD_FD5B_8B8F, 64'hFF1A_7766_FACD_8C30, 64'h0340_EE5D_FA6F_849F,
                                 64'h072D_6C8B_FD72_F6BF, 64'h083A_F5B5_0315_695F, 64'h04E2_0799_08AE_64DF, 64'hFDEC_9A07_0AEF_EE47};
    logic [63:0] b_words [4] = '{64'hFFFC_0000_0022_5511, 64'h0007_0000_006F_40AB, 64'hFFFF_0000_00E8_18AD, 64'h0006_0000_018C_D12B};
    longint unsigned done_cycle;
    int b_arm;
    int b_end;

    watchdog_ns = 2.0e6;
    vector_run = 1'b1;
    clip_flags_expected = 0;
    reset_both();
    wait_state_idle(done_cycle);
    load_table(1'b0);
    write_register(ADDR_DWELL, 32'd32);
    write_register(ADDR_LOCK_THRESHOLD, 32'h0001_0000);
    write_register(ADDR_RESULT_SHIFT, 32'd4);
    write_register(ADDR_BASE + 16'd0, 32'h4004_0000);
    write_register(ADDR_BASE + 16'd1, 32'h3FFD_0000);
    write_register(ADDR_BASE + 16'd2, 32'h4005_0000);
    write_register(ADDR_BASE + 16'd3, 32'h3FFE_0000);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(16);

    // point A on the weak noisy tone
    $display("point A, index %0d, on a weak noisy tone", INDEX);
    directed_start();
    for (int cycle = 0; cycle < 110; cycle++) begin
      directed_cycle(1'b1, 1'b1, directed_accepts.size() < 1, 9'(INDEX));
    end
    directed_finish(4);
    expect_true(directed_transfers.size() == 9, $sformatf("point A sent %0d beats, expected 9", directed_transfers.size()));
    expect_true(record_beat(0, 0) === 64'h0000_004D_0020_0000,
                $sformatf("point A header 0x%016h, expected 0x0000004D_00200000 (unlocked)", record_beat(0, 0)));

    // disable and write the state words
    $display("writing a locked state word with v for every port");
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_STATUS, 32'h0);
    for (int port = 0; port < 4; port++) begin
      write_register(state_address(port, INDEX, 0), 32'h1);
      write_register(state_address(port, INDEX, 1), v[port]);
    end
    for (int port = 0; port < 4; port++) begin
      check_register(state_address(port, INDEX, 0), 32'h1);
      check_register(state_address(port, INDEX, 1), v[port]);
    end

    // point B of the same index on the clean tone
    $display("point B, index %0d, after the write", INDEX);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(16);
    directed_start();
    for (int cycle = 0; cycle < 110; cycle++) begin
      directed_cycle(1'b1, 1'b0, directed_accepts.size() < 1, 9'(INDEX));
    end
    directed_finish(4);

    // B armed at the first frame issue 12 edges after its accept edge
    expect_accept(0, 0, "seq_ready high after ENABLE");
    b_arm = issue_from(directed_accepts[0] + 12);
    b_end = frame_end(b_arm + 2 + 31);
    $display("point B: accepted at edge %0d, armed at %0d, last sample %0d", directed_accepts[0], issue_edge(b_arm), b_end);
    expect_locked(issue_edge(b_arm), b_end + 16, 4'hF, "point B armed from the written words, every e_n 0");
    expect_true(directed_transfers.size() == 9, $sformatf("point B sent %0d beats, expected 9", directed_transfers.size()));
    expect_true(record_beat(0, 0) === 64'h0001_004D_0020_000F,
                $sformatf("point B header 0x%016h, expected 0x0001004D_0020000F", record_beat(0, 0)));
    expect_record(0, b_beats, 4'hF, "point B");
    expect_true(record_end(0) == b_end + 16, $sformatf("point B record ended at edge %0d, expected %0d", record_end(0), b_end + 16));

    // B's write-back keeps v_p
    write_register(ADDR_CONTROL, 32'h0);
    wait_state_idle(done_cycle);
    check_state_words(INDEX, b_words);
  endtask
