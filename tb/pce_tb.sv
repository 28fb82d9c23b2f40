// Kushtia-PCE top-level testbench
`timescale 1ns/1ps

module pce_tb;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_PARTIAL_BEATS = 16'h0003;
  localparam logic [15:0] ADDR_ALIGN_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_DWELL = 16'h0008;
  localparam logic [15:0] ADDR_LOOP_GAINS = 16'h0009;
  localparam logic [15:0] ADDR_DRIFT_SOURCE = 16'h000A;
  localparam logic [15:0] ADDR_LOCK_THRESHOLD = 16'h000B;
  localparam logic [15:0] ADDR_RESULT_SHIFT = 16'h000C;
  localparam logic [15:0] ADDR_BASE = 16'h0010;
  localparam logic [15:0] ADDR_STEP = 16'h0014;
  localparam logic [15:0] ADDR_DRIFT_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_TABLE = 16'h0100;
  localparam logic [15:0] ADDR_STATE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam logic [31:0] LOCK_THRESHOLD_RESET = 32'h0100_0000;
  localparam logic [31:0] STATUS_STATE_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ALIGNED = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h4;
  localparam logic [31:0] STATUS_QUEUED = 32'h8;
  localparam logic [47:0] LIST_END = 48'hFFFF_0000_0000;

  localparam int CSR_TIMEOUT_CYCLES = 400;
  int error_limit = 10;
  localparam int RECORD_BEATS = 9;
  localparam int CLEAR_CYCLES_MIN = 512;
  localparam int CLEAR_CYCLES_MAX = 1200;
  localparam int LATENCY_LIMIT = 17;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  real core_period_ns = 8.695;
  real core_high_ns = 4.348;
  real core_low_ns = 4.347;

  // stimulus
  logic [3:0] west_valid = 4'h0;
  logic [55:0] west_sample = 56'h0;
  logic west_frame = 1'b0;
  logic seq_point_start = 1'b0;
  logic [8:0] seq_freq_index = 9'h0;
  logic east_ready = 1'b1;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = 16'h0;
  logic [31:0] csr_wdata = 32'h0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'h0;

  // responses
  wire seq_ready;
  wire [3:0] seq_locked;
  wire east_valid;
  wire east_last;
  wire [63:0] east_data;
  wire csr_ack;
  wire csr_error;
  wire [31:0] csr_rdata;
  wire [8:0] scan_out;

  pce dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .west_valid(west_valid),
    .west_sample(west_sample),
    .west_frame(west_frame),
    .seq_point_start(seq_point_start),
    .seq_freq_index(seq_freq_index),
    .seq_ready(seq_ready),
    .seq_locked(seq_locked),
    .east_valid(east_valid),
    .east_last(east_last),
    .east_data(east_data),
    .east_ready(east_ready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_error(csr_error),
    .csr_rdata(csr_rdata),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string cases_root = "tests/cases";
  string first_error = "";
  int unsigned check_count = 0;
  int unsigned error_count = 0;
  bit monitors_on = 1'b0;
  bit vector_run = 1'b0;
  longint unsigned core_cycle = 0;
  longint unsigned core_release_cycle = 0;
  realtime core_release_time = 0.0;

  // core clock from +period_ns, register clock at 20 ns
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0) begin
      $display("note: no +period_ns, clk_core runs at %0.3f ns", core_period_ns);
    end
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #10.0 clk_csr = ~clk_csr;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // result reporting
  function automatic string time_stamp();
    return $sformatf("%0.3f ns, core cycle %0d", $realtime, core_cycle);
  endfunction

  task automatic finish_fail(input string reason);
    $display("checks %0d, errors %0d", check_count, error_count);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish(0);

    // block the caller until the simulation ends
    forever begin
      #1000.0;
    end
  endtask

  task automatic finish_run();
    if (error_count != 0) begin
      finish_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    end
    if (check_count == 0) begin
      finish_fail("no check ran");
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("checks %0d, errors 0", check_count);
    $display("BENCH PASS");
    $finish(0);
    forever begin
      #1000.0;
    end
  endtask

  function automatic void note_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR at %s: %s", time_stamp(), message);
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      note_error(message);
    end
  endfunction

  // stop early once errors pile up
  always @(posedge clk_core) begin
    if (error_count >= error_limit) begin
      finish_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    end
  end

  function automatic string register_name(input logic [15:0] address);
    if (address >= ADDR_STATE && address < 16'h2000) begin
      return $sformatf("STATE[%0d][%0d].%0d", (address - ADDR_STATE) >> 10, ((address - ADDR_STATE) & 16'h3FF) >> 1, address[0]);
    end
    if (address >= ADDR_TABLE && address < 16'h0200) begin
      return $sformatf("TABLE[%0d]", address - ADDR_TABLE);
    end
    if (address >= ADDR_BASE && address < ADDR_BASE + 4) begin
      return $sformatf("BASE[%0d]", address - ADDR_BASE);
    end
    if (address >= ADDR_STEP && address < ADDR_STEP + 4) begin
      return $sformatf("STEP[%0d]", address - ADDR_STEP);
    end
    if (address >= ADDR_DRIFT_GAIN && address < ADDR_DRIFT_GAIN + 4) begin
      return $sformatf("DRIFT_GAIN[%0d]", address - ADDR_DRIFT_GAIN);
    end
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_PARTIAL_BEATS: return "PARTIAL_BEATS";
      ADDR_ALIGN_ERRORS: return "ALIGN_ERRORS";
      ADDR_DWELL: return "DWELL";
      ADDR_LOOP_GAINS: return "LOOP_GAINS";
      ADDR_DRIFT_SOURCE: return "DRIFT_SOURCE";
      ADDR_LOCK_THRESHOLD: return "LOCK_THRESHOLD";
      ADDR_RESULT_SHIFT: return "RESULT_SHIFT";
      default: return $sformatf("address 0x%04h", address);
    endcase
  endfunction

  function automatic logic [15:0] state_address(input int port, input int index, input int half);
    return ADDR_STATE + 16'(port * 1024 + index * 2 + half);
  endfunction

  // register port requester

  // The requester belongs to the clk_csr domain, so it drops its request when
  // rst_csr_n falls unless a test holds the request through the reset.
  bit requester_follows_reset = 1'b1;
  int unsigned dwell_setting = 16;
  realtime last_ack_time = 0.0;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error, output bit completed);
    int unsigned cycles;
    string access;

    access = $sformatf("%s %s", write ? "write" : "read", register_name(address));
    read_data = 32'h0;
    error = 1'b0;
    completed = 1'b0;

    // wait for the previous acknowledge to fall
    cycles = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge clk_csr);
      cycles++;
      if (cycles > CSR_TIMEOUT_CYCLES) begin
        finish_fail($sformatf("csr_ack stuck high before %s", access));
      end
    end

    // raise the request
    @(negedge clk_csr);
    if (!rst_csr_n && requester_follows_reset) begin
      return;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;

    // wait for the acknowledge
    cycles = 0;
    forever begin
      @(negedge clk_csr);
      cycles++;
      if (!rst_csr_n && requester_follows_reset) begin
        csr_req = 1'b0;
        return;
      end
      if (csr_ack === 1'b1) begin
        break;
      end
      if (cycles > CSR_TIMEOUT_CYCLES) begin
        finish_fail($sformatf("no csr_ack within %0d clk_csr cycles for %s", cycles, access));
      end
    end
    read_data = csr_rdata;
    error = csr_error;
    last_ack_time = $realtime;
    csr_req = 1'b0;

    // hold data until the acknowledge falls
    cycles = 0;
    forever begin
      @(negedge clk_csr);
      cycles++;
      if (!rst_csr_n && requester_follows_reset) begin
        break;
      end
      if (csr_ack !== 1'b1) begin
        break;
      end
      expect_true(csr_rdata === read_data && csr_error === error,
                  $sformatf("csr_rdata or csr_error changed while csr_ack was high (%s)", access));
      if (cycles > CSR_TIMEOUT_CYCLES) begin
        finish_fail($sformatf("csr_ack did not fall after %s", access));
      end
    end
    completed = 1'b1;

    // refused accesses read zero
    if (error) begin
      expect_true(read_data == 32'h0, $sformatf("refused %s read 0x%08h, expected zero", access, read_data));
    end

    // track the dwell that accepted points take
    if (write && !error && address == ADDR_DWELL) begin
      dwell_setting = data;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit completed;

    register_access(1'b1, address, data, read_data, error, completed);
    expect_true(completed, $sformatf("write %s was not completed", register_name(address)));
    expect_true(!error, $sformatf("write %s = 0x%08h refused with csr_error", register_name(address), data));
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit completed;

    register_access(1'b1, address, data, read_data, error, completed);
    expect_true(completed && error, $sformatf("write %s = 0x%08h accepted, csr_error expected", register_name(address), data));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit completed;

    register_access(1'b0, address, 32'h0, value, error, completed);
    expect_true(completed, $sformatf("read %s was not completed", register_name(address)));
    expect_true(!error, $sformatf("read %s refused with csr_error", register_name(address)));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;

    read_register(address, value);
    expect_true(value === expected, $sformatf("read %s = 0x%08h, expected 0x%08h", register_name(address), value, expected));
  endtask

  task automatic read_refused(input logic [15:0] address);
    logic [31:0] value;
    bit error;
    bit completed;

    register_access(1'b0, address, 32'h0, value, error, completed);
    expect_true(completed && error, $sformatf("read %s accepted, csr_error expected", register_name(address)));
  endtask

  // poll STATUS until the state memories are idle
  task automatic wait_state_idle(output longint unsigned done_cycle);
    logic [31:0] status;
    int unsigned polls;

    polls = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0] == 1'b0) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        finish_fail("STATUS.STATE_BUSY stayed set");
      end
    end
    done_cycle = core_cycle;
  endtask

  // resets
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    repeat (8) @(posedge clk_csr);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    release_csr_reset();
    repeat (2) @(negedge clk_csr);
    monitors_on = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
  endtask

  // release in the high phase, so the next request meets the first register cycle
  task automatic release_csr_reset();
    @(posedge clk_csr);
    #2.0;
    rst_csr_n = 1'b1;
  endtask

  // NCO quarter-wave table
  function automatic logic [31:0] table_word(input int index);
    real angle;
    int sine;
    int cosine;

    angle = (index + 0.5) * 3.14159265358979323846 / 512.0;
    sine = int'($floor(32767.0 * $sin(angle) + 0.5));
    cosine = int'($floor(32767.0 * $cos(angle) + 0.5));
    return {sine[15:0], cosine[15:0]};
  endfunction

  task automatic load_table(input bit verify);
    $display("loading the NCO table");
    for (int index = 0; index < 256; index++) begin
      write_register(ADDR_TABLE + 16'(index), table_word(index));
    end
    if (verify) begin
      for (int index = 0; index < 256; index++) begin
        check_register(ADDR_TABLE + 16'(index), table_word(index));
      end
    end
  endtask

  // stream of full beats for the directed runs
  bit traffic_on = 1'b0;
  bit frame_marks_on = 1'b1;
  bit marks_every_beat = 1'b0;
  bit sequencer_on = 1'b0;
  int unsigned partial_beats_due = 0;
  bit misplaced_mark_due = 1'b0;
  int unsigned index_base = 0;
  int unsigned index_step = 37;
  int unsigned beat_in_frame = 0;
  int unsigned frame_count = 0;
  int clip_receiver = -1;
  logic [13:0] wave [8][4];
  logic [13:0] full_scale [4] = '{14'h1FFF, 14'h1FFF, 14'h2000, 14'h2000};

  initial begin
    for (int receiver = 0; receiver < 8; receiver++) begin
      for (int phase = 0; phase < 4; phase++) begin
        real amplitude;
        real angle;

        amplitude = 1500.0 + 600.0 * receiver;
        angle = 0.7 * receiver + 1.5707963267948966 * phase;
        wave[receiver][phase] = 14'(int'($floor(amplitude * $cos(angle) + 0.5)));
      end
    end
  end

  // accepted points since the last core reset
  int unsigned accepted_index [$];
  int unsigned accepted_dwell [$];

  always @(negedge clk_core) begin
    if (!vector_run) begin
      if (traffic_on && partial_beats_due != 0) begin
        west_valid = 4'b0011;
        west_frame = 1'b0;
        partial_beats_due--;
      end else if (traffic_on) begin
        if (misplaced_mark_due && beat_in_frame == 1) begin
          beat_in_frame = 0;
          frame_count++;
          misplaced_mark_due = 1'b0;
          west_frame = 1'b1;
        end else begin
          west_frame = marks_every_beat || (frame_marks_on && beat_in_frame == 0);
        end
        west_valid = 4'hF;
        for (int lane = 0; lane < 4; lane++) begin
          if (beat_in_frame * 4 + lane == clip_receiver) begin
            west_sample[14 * lane +: 14] = full_scale[frame_count % 4];
          end else begin
            west_sample[14 * lane +: 14] = wave[beat_in_frame * 4 + lane][frame_count % 4];
          end
        end
        if (beat_in_frame == 1) begin
          frame_count++;
        end
        beat_in_frame = 1 - beat_in_frame;
      end else begin
        west_valid = 4'h0;
        west_frame = 1'b0;
      end
      seq_point_start = sequencer_on;
      seq_freq_index = 9'((index_base + index_step * accepted_index.size()) % 512);
    end
  end

  // link and sequencer monitors
  int clip_flags_expected = -1;
  bit spacing_check_on = 1'b0;
  bit accept_seen = 1'b0;
  bit stall_seen = 1'b0;
  logic [64:0] stalled_beat = 65'h0;
  int unsigned beat_number = 0;
  logic [63:0] header = 64'h0;
  int unsigned records_done = 0;
  int last_point_number = -1;
  longint unsigned last_record_cycle = 0;
  bit last_record_spaced = 1'b0;
  int stream_edge = -1;
  int record_edges [$];
  int record_dwells [$];

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (!rst_core_n) begin
        expect_true(seq_ready === 1'b0, "seq_ready high while rst_core_n is low");
        expect_true(east_valid === 1'b0, "east_valid high while rst_core_n is low");
        accept_seen = 1'b0;
        stall_seen = 1'b0;
        beat_number = 0;
        last_point_number = -1;
        last_record_spaced = 1'b0;
        accepted_index.delete();
        accepted_dwell.delete();
        dwell_setting = 16;
      end else begin
        monitor_sequencer();
        monitor_link();
      end
      if (!spacing_check_on) begin
        last_record_spaced = 1'b0;
      end
    end
  end

  function automatic void monitor_sequencer();
    // no lock before the first point
    if (accepted_index.size() == 0) begin
      expect_true(seq_locked === 4'h0, $sformatf("seq_locked %04b before the first point", seq_locked));
    end

    // seq_ready falls after every accept edge
    if (accept_seen) begin
      expect_true(seq_ready === 1'b0, "seq_ready high after an accept edge");
    end
    accept_seen = seq_point_start && seq_ready === 1'b1;
    if (accept_seen) begin
      accepted_index.push_back(int'(seq_freq_index));
      accepted_dwell.push_back(dwell_setting);
    end
  endfunction

  function automatic void monitor_link();
    // beats hold while the link is stalled
    if (stall_seen) begin
      expect_true(east_valid === 1'b1 && {east_last, east_data} === stalled_beat,
                  $sformatf("east beat changed while east_ready was low: held %0d_%016h, now %0b %0d_%016h",
                            stalled_beat[64], stalled_beat[63:0], east_valid, east_last, east_data));
    end
    stall_seen = east_valid === 1'b1 && !east_ready;
    stalled_beat = {east_last, east_data};

    // transfers
    if (east_valid === 1'b1 && east_ready) begin
      if (beat_number == 0) begin
        header = east_data;
        check_header(east_data);
      end
      beat_number++;
      if (east_last === 1'b1) begin
        expect_true(beat_number == RECORD_BEATS, $sformatf("east_last on beat %0d of a record", beat_number - 1));
        finish_record();
        beat_number = 0;
      end else begin
        expect_true(beat_number < RECORD_BEATS, "no east_last on beat 8 of a record");
      end
    end
  endfunction

  function automatic void check_header(input logic [63:0] beat);
    int number;

    number = int'(beat[63:48]);
    expect_true(beat[47:41] == 7'h0 && beat[7:4] == 4'h0, $sformatf("header 0x%016h has reserved bits set", beat));
    if (clip_flags_expected >= 0) begin
      expect_true(int'(beat[15:8]) == clip_flags_expected,
                  $sformatf("header 0x%016h has clip flags %02h, expected %02h", beat, beat[15:8], clip_flags_expected));
    end
    expect_true(number > last_point_number, $sformatf("record of point %0d after point %0d", number, last_point_number));
    if (number < accepted_index.size()) begin
      expect_true(int'(beat[40:32]) == accepted_index[number],
                  $sformatf("record of point %0d has index %0d, the point was queued with %0d", number, beat[40:32], accepted_index[number]));
      expect_true(int'(beat[31:16]) == accepted_dwell[number],
                  $sformatf("record of point %0d has dwell %0d, expected %0d", number, beat[31:16], accepted_dwell[number]));
    end else begin
      expect_true(1'b0, $sformatf("record of point %0d, but only %0d points were queued since the core reset", number, accepted_index.size()));
    end
  endfunction

  function automatic void finish_record();
    int number;
    bit spaced;

    number = int'(header[63:48]);
    spaced = spacing_check_on && east_ready;

    // back-to-back points at full rate end 2 x DWELL cycles apart
    if (spaced && last_record_spaced && number == last_point_number + 1) begin
      expect_true(core_cycle - last_record_cycle == 2 * longint'(header[31:16]),
                  $sformatf("record of point %0d ended %0d cycles after the previous one, expected %0d",
                            number, core_cycle - last_record_cycle, 2 * header[31:16]));
    end
    last_record_spaced = spaced;
    last_record_cycle = core_cycle;
    last_point_number = number;
    records_done++;
    if (stream_edge >= 0) begin
      record_edges.push_back(stream_edge);
      record_dwells.push_back(int'(header[31:16]));
    end
  endfunction

  // register port monitor
  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;
  logic rst_csr_before = 1'b0;

  always @(posedge clk_csr) begin
    if (monitors_on) begin
      if (!rst_csr_n) begin
        expect_true(csr_ack === 1'b0, "csr_ack high while rst_csr_n is low");
      end else if (rst_csr_before) begin
        if (csr_ack === 1'b1 && csr_ack_before === 1'b0) begin
          expect_true(csr_req_before === 1'b1, "csr_ack rose without a request");
        end
        if (csr_ack === 1'b0 && csr_ack_before === 1'b1) begin
          expect_true(csr_req_before === 1'b0, "csr_ack fell while csr_req was high");
        end
      end
    end
    csr_ack_before = csr_ack;
    csr_req_before = csr_req;
    rst_csr_before = rst_csr_n;
  end

  // wait helpers
  task automatic wait_records(input int unsigned count, input int unsigned limit_cycles);
    int unsigned target;
    longint unsigned start;

    target = records_done + count;
    start = core_cycle;
    while (records_done < target) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        finish_fail($sformatf("only %0d of %0d records within %0d cycles", count - (target - records_done), count, limit_cycles));
      end
    end
  endtask

  task automatic wait_core_cycles(input int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // watchdog
  realtime watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        finish_fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
    end
  end

  // vector files
  typedef logic [79:0] word_list_t[$];

  function automatic bit parse_hex(input string text, input int digits, output logic [79:0] value);
    int count;
    byte character;

    value = 80'h0;
    count = 0;
    for (int position = 0; position < text.len(); position++) begin
      character = text[position];
      if (character == "\n" || character == "\r" || character == " " || character == "\t") begin
        continue;
      end
      if (character >= "0" && character <= "9") begin
        value = {value[75:0], 4'(character - "0")};
      end else if (character >= "a" && character <= "f") begin
        value = {value[75:0], 4'(character - "a" + 10)};
      end else if (character >= "A" && character <= "F") begin
        value = {value[75:0], 4'(character - "A" + 10)};
      end else begin
        return 1'b0;
      end
      count++;
    end
    return count == digits;
  endfunction

  function automatic bit is_blank(input string text);
    for (int position = 0; position < text.len(); position++) begin
      if (text[position] != "\n" && text[position] != "\r" && text[position] != " " && text[position] != "\t") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // returns an empty string, or why the file could not be used
  function automatic string read_hex_file(input string path, input int digits, output word_list_t words);
    int descriptor;
    int line_number;
    string text;
    logic [79:0] value;

    words.delete();
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return $sformatf("%s is missing", path);
    end
    line_number = 0;
    while ($fgets(text, descriptor) > 0) begin
      line_number++;
      if (is_blank(text)) begin
        continue;
      end
      if (text.len() >= 2 && text.substr(0, 1) == "//") begin
        if (line_number == 1) begin
          continue;
        end
        $fclose(descriptor);
        return $sformatf("%s line %0d: comment after the first line", path, line_number);
      end
      if (!parse_hex(text, digits, value)) begin
        $fclose(descriptor);
        return $sformatf("%s line %0d: not %0d hex digits", path, line_number, digits);
      end
      words.push_back(value);
    end
    $fclose(descriptor);
    if (words.size() == 0) begin
      return $sformatf("%s is empty", path);
    end
    return "";
  endfunction

  // checks an address and data list that ends with FFFF00000000
  function automatic string check_list(input string path, input word_list_t words);
    if (words[words.size() - 1][47:0] != LIST_END) begin
      return $sformatf("%s does not end with FFFF00000000", path);
    end
    for (int line = 0; line < words.size() - 1; line++) begin
      if (words[line][47:0] == LIST_END) begin
        return $sformatf("%s has entries after its end mark", path);
      end
    end
    return "";
  endfunction

  // vector runs
  word_list_t setup_words;
  word_list_t stream_words;
  word_list_t expect_words;
  word_list_t readback_words;

  task automatic compare_outputs(input int cycle);
    logic [71:0] expected;
    logic [71:0] observed;
    bit match;

    expected = expect_words[cycle + 1][71:0];
    observed = {1'b0, seq_ready, seq_locked, east_valid, east_last, east_data};
    match = expected[70:65] === observed[70:65];
    if (expected[65]) begin
      match = match && expected[64:0] === observed[64:0];
    end
    expect_true(match, $sformatf("stream cycle %0d: expected seq_ready %0b seq_locked %04b east_valid %0b east_last %0b east_data %016h, got %0b %04b %0b %0b %016h",
                                 cycle, expected[70], expected[69:66], expected[65], expected[64], expected[63:0],
                                 observed[70], observed[69:66], observed[65], observed[64], observed[63:0]));
  endtask

  task automatic drive_stream(input logic [75:0] line);
    seq_point_start = line[71];
    seq_freq_index = line[70:62];
    east_ready = line[61];
    west_frame = line[60];
    west_valid = line[59:56];
    west_sample = line[55:0];
  endtask

  task automatic drive_idle();
    seq_point_start = 1'b0;
    seq_freq_index = 9'h0;
    east_ready = 1'b1;
    west_frame = 1'b0;
    west_valid = 4'h0;
    west_sample = 56'h0;
  endtask

  task automatic run_vectors();
    string folder;
    string problem;
    int cycles;
    int markers [$];
    int latency;
    int clean_latencies;
    longint unsigned dwell_sum;
    longint unsigned done_cycle;
    bit readback_present;

    folder = {cases_root, "/", test_name};
    vector_run = 1'b1;
    $display("reading vectors from %s", folder);

    // read and check the files
    problem = read_hex_file({folder, "/setup.hex"}, 12, setup_words);
    if (problem == "") begin
      problem = check_list({folder, "/setup.hex"}, setup_words);
    end
    if (problem != "") begin
      finish_fail(problem);
    end
    problem = read_hex_file({folder, "/stream.hex"}, 19, stream_words);
    if (problem != "") begin
      finish_fail(problem);
    end
    problem = read_hex_file({folder, "/expect.hex"}, 18, expect_words);
    if (problem != "") begin
      finish_fail(problem);
    end
    cycles = int'(stream_words[0]);
    if (cycles <= 0 || stream_words[0] > 80'h7FFF_FFFF) begin
      finish_fail($sformatf("%s/stream.hex gives %0d cycles", folder, stream_words[0]));
    end
    if (stream_words.size() != cycles + 1) begin
      finish_fail($sformatf("%s/stream.hex has %0d cycles, line 0 says %0d", folder, stream_words.size() - 1, cycles));
    end
    if (expect_words[0] != stream_words[0] || expect_words.size() != cycles + 1) begin
      finish_fail($sformatf("%s/expect.hex has %0d cycles and says %0d, stream.hex has %0d", folder,
                            expect_words.size() - 1, expect_words[0], cycles));
    end
    for (int line = 1; line <= cycles; line++) begin
      if (stream_words[line][79:74] != 6'h0 || stream_words[line][72] != 1'b0) begin
        finish_fail($sformatf("%s/stream.hex cycle %0d has reserved bits set", folder, line - 1));
      end
      if (expect_words[line][79:71] != 9'h0) begin
        finish_fail($sformatf("%s/expect.hex cycle %0d has reserved bits set", folder, line - 1));
      end
      if (stream_words[line][73]) begin
        markers.push_back(line - 1);
      end
    end
    problem = read_hex_file({folder, "/readback.hex"}, 12, readback_words);
    readback_present = problem == "";
    if (readback_present) begin
      problem = check_list({folder, "/readback.hex"}, readback_words);
      if (problem != "") begin
        finish_fail(problem);
      end
    end else if (problem != $sformatf("%s/readback.hex is missing", folder)) begin
      finish_fail(problem);
    end
    $display("%0d setup writes, %0d stream cycles, %0d points marked, %0d readbacks", setup_words.size() - 1, cycles,
             markers.size(), readback_present ? readback_words.size() - 1 : 0);
    watchdog_ns = $realtime + 100000.0 + 1000.0 * setup_words.size() + 2.0 * core_period_ns * cycles +
                  1000.0 * (readback_present ? readback_words.size() : 0);

    // reset and setup
    reset_both();
    wait_state_idle(done_cycle);
    $display("applying setup");
    for (int line = 0; line < setup_words.size() - 1; line++) begin
      write_register(setup_words[line][47:32], setup_words[line][31:0]);
    end
    wait_core_cycles(16);

    // stream, outputs compared after every edge
    $display("applying %0d stream cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle > 0) begin
        compare_outputs(cycle - 1);
      end
      drive_stream(stream_words[cycle + 1][75:0]);
      stream_edge = cycle;
      if (cycle % 5000 == 4999) begin
        $display("stream cycle %0d of %0d, %0d records, %0d checks", cycle + 1, cycles, records_done, check_count);
      end
    end
    @(negedge clk_core);
    compare_outputs(cycles - 1);
    stream_edge = -1;
    drive_idle();
    $display("stream done, %0d records, %0d checks", record_edges.size(), check_count);

    // pair marked beats with records
    expect_true(record_edges.size() <= markers.size(),
                $sformatf("%0d records but only %0d marked last samples", record_edges.size(), markers.size()));
    latency = -1;
    clean_latencies = 0;
    for (int point = 0; point < record_edges.size() && point < markers.size(); point++) begin
      bit clean;
      int this_latency;

      this_latency = record_edges[point] - markers[point];
      clean = 1'b1;
      for (int cycle = markers[point]; cycle <= record_edges[point]; cycle++) begin
        clean = clean && stream_words[cycle + 1][61];
      end
      if (clean) begin
        if (latency < 0) begin
          latency = this_latency;
        end
        expect_true(this_latency == latency, $sformatf("record %0d: result latency %0d cycles, earlier records %0d",
                                                       point, this_latency, latency));
        clean_latencies++;
      end
    end
    if (clean_latencies > 0) begin
      $display("result latency %0d cycles for %0d records with east_ready high", latency, clean_latencies);
    end

    // workload figures
    if (test_name == "workload") begin
      if (clean_latencies < 2 || record_edges.size() < 2) begin
        finish_fail($sformatf("workload gave %0d records, %0d with east_ready high: no figures", record_edges.size(), clean_latencies));
      end
      expect_true(latency <= LATENCY_LIMIT, $sformatf("result latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
      dwell_sum = 0;
      for (int point = 1; point < record_edges.size(); point++) begin
        dwell_sum += record_dwells[point];
      end
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * dwell_sum / (record_edges[record_edges.size() - 1] - record_edges[0]));
      $display("FIGURE result_latency_cycles %0d", latency);
    end

    // readback after disable
    if (readback_present) begin
      $display("reading back %0d registers", readback_words.size() - 1);
      write_register(ADDR_CONTROL, 32'h0);
      wait_state_idle(done_cycle);
      for (int line = 0; line < readback_words.size() - 1; line++) begin
        check_register(readback_words[line][47:32], readback_words[line][31:0]);
      end
    end else begin
      $display("no readback.hex, readback skipped");
    end
  endtask

  // registers run
  logic [15:0] rw_addresses [$];
  logic [31:0] rw_resets [$];
  logic [31:0] rw_patterns [$];

  task automatic add_register(input logic [15:0] address, input logic [31:0] reset_value, input logic [31:0] pattern);
    rw_addresses.push_back(address);
    rw_resets.push_back(reset_value);
    rw_patterns.push_back(pattern);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint unsigned done_cycle;
    logic [15:0] unmapped [$];
    logic [15:0] state_addresses [$];
    int unsigned index_list [$];
    int unsigned records_before;
    logic [31:0] bad_dwells [$];

    watchdog_ns = 4.0e6;
    add_register(ADDR_DWELL, 32'd16, 32'h0000_AAAA);
    add_register(ADDR_LOOP_GAINS, 32'h0000_0A04, 32'h0000_1515);
    add_register(ADDR_DRIFT_SOURCE, 32'h0, 32'h3);
    add_register(ADDR_LOCK_THRESHOLD, LOCK_THRESHOLD_RESET, 32'hA5C3_F00F);
    add_register(ADDR_RESULT_SHIFT, 32'h0, 32'd13);
    for (int port = 0; port < 4; port++) begin
      add_register(ADDR_BASE + 16'(port), 32'h4000_0000, 32'h1357_9BDF ^ (32'h1111_1111 << port));
      add_register(ADDR_STEP + 16'(port), 32'h0, 32'h8642_0ECA + 32'(port));
      add_register(ADDR_DRIFT_GAIN + 16'(port), 32'h1000, 32'h0000_8001 + 32'(port << 12));
    end

    // state after reset
    $display("checking reset values");
    reset_both();
    check_register(ADDR_STATUS, STATUS_STATE_BUSY);
    expect_true(seq_ready === 1'b0, "seq_ready high during the state clear after reset");
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_PARTIAL_BEATS, 32'h0);
    check_register(ADDR_ALIGN_ERRORS, 32'h0);
    foreach (rw_addresses[entry]) begin
      check_register(rw_addresses[entry], rw_resets[entry]);
    end
    read_refused(state_address(0, 0, 0));
    wait_state_idle(done_cycle);
    expect_true(done_cycle - core_release_cycle >= CLEAR_CYCLES_MIN && done_cycle - core_release_cycle <= CLEAR_CYCLES_MAX,
                $sformatf("STATE_BUSY cleared %0d cycles after reset", done_cycle - core_release_cycle));
    check_register(ADDR_STATUS, 32'h0);
    expect_true(seq_ready === 1'b0, "seq_ready high with ENABLE clear");

    // read and write every configuration register
    $display("checking read and write of configuration registers");
    foreach (rw_addresses[entry]) begin
      write_register(rw_addresses[entry], rw_patterns[entry]);
    end
    foreach (rw_addresses[entry]) begin
      check_register(rw_addresses[entry], rw_patterns[entry]);
    end
    foreach (rw_addresses[entry]) begin
      write_register(rw_addresses[entry], ~rw_patterns[entry] & (rw_addresses[entry] == ADDR_DWELL ? 32'h0000_FFFE :
                                                                  rw_addresses[entry] == ADDR_LOOP_GAINS ? 32'h0000_1F1F :
                                                                  rw_addresses[entry] == ADDR_DRIFT_SOURCE ? 32'h3 :
                                                                  rw_addresses[entry] == ADDR_RESULT_SHIFT ? 32'h0000_0002 :
                                                                  rw_addresses[entry] >= ADDR_DRIFT_GAIN ? 32'h0000_FFFF : 32'hFFFF_FFFF));
    end
    foreach (rw_addresses[entry]) begin
      check_register(rw_addresses[entry], ~rw_patterns[entry] & (rw_addresses[entry] == ADDR_DWELL ? 32'h0000_FFFE :
                                                                  rw_addresses[entry] == ADDR_LOOP_GAINS ? 32'h0000_1F1F :
                                                                  rw_addresses[entry] == ADDR_DRIFT_SOURCE ? 32'h3 :
                                                                  rw_addresses[entry] == ADDR_RESULT_SHIFT ? 32'h0000_0002 :
                                                                  rw_addresses[entry] >= ADDR_DRIFT_GAIN ? 32'h0000_FFFF : 32'hFFFF_FFFF));
    end
    foreach (rw_addresses[entry]) begin
      write_register(rw_addresses[entry], rw_resets[entry]);
    end
    foreach (rw_addresses[entry]) begin
      check_register(rw_addresses[entry], rw_resets[entry]);
    end
    write_register(ADDR_CONTROL, 32'h3);
    check_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h0);

    // refused accesses
    $display("checking refused accesses");
    unmapped = '{16'h0005, 16'h0006, 16'h0007, 16'h000D, 16'h000E, 16'h000F, 16'h001C, 16'h001F, 16'h0020,
                 16'h0080, 16'h00FF, 16'h0200, 16'h0400, 16'h0800, 16'h0FFF, 16'h2000, 16'h4000, 16'h8000, 16'hFFFF};
    foreach (unmapped[entry]) begin
      read_refused(unmapped[entry]);
      write_refused(unmapped[entry], 32'hFFFF_FFFF);
    end
    write_refused(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_VALUE);
    write_refused(ADDR_STATUS, 32'hF);
    check_register(ADDR_STATUS, 32'h0);

    // odd dwell leaves the mixer image in the results
    write_register(ADDR_DWELL, 32'd18);
    bad_dwells = '{32'd17, 32'd19, 32'd33, 32'd65535, 32'd1, 32'd0, 32'd2, 32'd14, 32'd15, 32'd65536, 32'hFFFF_FFFE};
    foreach (bad_dwells[entry]) begin
      write_refused(ADDR_DWELL, bad_dwells[entry]);
    end
    check_register(ADDR_DWELL, 32'd18);
    write_register(ADDR_DWELL, 32'd65534);
    check_register(ADDR_DWELL, 32'd65534);
    write_register(ADDR_DWELL, 32'd16);
    check_register(ADDR_DWELL, 32'd16);
    write_register(ADDR_RESULT_SHIFT, 32'd16);
    write_refused(ADDR_RESULT_SHIFT, 32'd17);
    write_refused(ADDR_RESULT_SHIFT, 32'd31);
    write_refused(ADDR_RESULT_SHIFT, 32'hFFFF_FFFF);
    check_register(ADDR_RESULT_SHIFT, 32'd16);
    write_register(ADDR_RESULT_SHIFT, 32'd0);

    // table and state while disabled
    load_table(1'b1);
    index_list = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
    for (int port = 0; port < 4; port++) begin
      foreach (index_list[entry]) begin
        state_addresses.push_back(state_address(port, index_list[entry], 0));
        state_addresses.push_back(state_address(port, index_list[entry], 1));
      end
    end
    $display("checking %0d state words", state_addresses.size());
    foreach (state_addresses[entry]) begin
      write_register(state_addresses[entry], {state_addresses[entry], ~state_addresses[entry]});
    end
    foreach (state_addresses[entry]) begin
      check_register(state_addresses[entry], {state_addresses[entry], ~state_addresses[entry]});
    end

    // table and state while enabled
    $display("checking table and state access while enabled");
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(8);
    expect_true(seq_ready === 1'b1, "seq_ready low after ENABLE with the state memories idle");
    read_refused(ADDR_TABLE + 16'd7);
    write_refused(ADDR_TABLE + 16'd7, 32'h0);
    read_refused(state_address(1, 2, 0));
    write_refused(state_address(1, 2, 0), 32'h0);
    read_refused(state_address(3, 511, 1));
    write_refused(state_address(3, 511, 1), 32'h0);
    check_register(ADDR_STATUS, 32'h0);

    // alignment, partial beats and frame marks
    $display("checking alignment and its counters");
    traffic_on = 1'b1;
    wait_core_cycles(8);
    check_register(ADDR_STATUS, STATUS_ALIGNED);
    for (int beat = 0; beat < 3; beat++) begin
      partial_beats_due = 1;
      wait_core_cycles(8);
    end
    frame_marks_on = 1'b0;
    partial_beats_due = 1;
    wait_core_cycles(8);
    check_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_PARTIAL_BEATS, 32'd4);
    write_register(ADDR_PARTIAL_BEATS, 32'h0);
    check_register(ADDR_PARTIAL_BEATS, 32'd0);
    frame_marks_on = 1'b1;
    wait_core_cycles(8);
    check_register(ADDR_STATUS, STATUS_ALIGNED);
    misplaced_mark_due = 1'b1;
    wait_core_cycles(8);
    check_register(ADDR_ALIGN_ERRORS, 32'd1);
    check_register(ADDR_STATUS, STATUS_ALIGNED);
    write_register(ADDR_ALIGN_ERRORS, 32'h1234);
    check_register(ADDR_ALIGN_ERRORS, 32'd0);
    frame_marks_on = 1'b0;
    write_register(ADDR_CONTROL, 32'h3);
    check_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_CONTROL, 32'h1);
    frame_marks_on = 1'b1;
    wait_core_cycles(8);
    check_register(ADDR_STATUS, STATUS_ALIGNED);
    check_register(ADDR_PARTIAL_BEATS, 32'd0);
    check_register(ADDR_ALIGN_ERRORS, 32'd0);

    // counters stop at 0xFFFF
    $display("checking that the counters stop at 0xFFFF");
    partial_beats_due = 65600;
    wait (partial_beats_due == 0);
    wait_core_cycles(4);
    check_register(ADDR_PARTIAL_BEATS, 32'h0000_FFFF);
    wait_core_cycles(8);
    marks_every_beat = 1'b1;
    wait_core_cycles(65600);
    marks_every_beat = 1'b0;
    wait_core_cycles(4);
    check_register(ADDR_ALIGN_ERRORS, 32'h0000_FFFF);
    write_register(ADDR_PARTIAL_BEATS, 32'h0);
    write_register(ADDR_ALIGN_ERRORS, 32'h0);
    check_register(ADDR_PARTIAL_BEATS, 32'd0);
    check_register(ADDR_ALIGN_ERRORS, 32'd0);

    // queued and running points, dropped by a disable
    $display("checking point status and a disable that drops a point");
    traffic_on = 1'b0;
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_DWELL, 32'd1000);
    write_register(ADDR_CONTROL, 32'h1);
    wait_core_cycles(4);
    @(negedge clk_core);
    index_base = 300;
    sequencer_on = 1'b1;
    @(negedge clk_core);
    sequencer_on = 1'b0;
    @(negedge clk_core);
    expect_true(accepted_index.size() == 1, "point start not accepted with seq_ready high");
    expect_true(seq_ready === 1'b0, "seq_ready high with a point queued");
    check_register(ADDR_STATUS, STATUS_QUEUED);
    traffic_on = 1'b1;
    wait_core_cycles(40);
    check_register(ADDR_STATUS, STATUS_ALIGNED | STATUS_RUNNING);
    expect_true(seq_ready === 1'b1, "seq_ready low with a point running and none queued");
    records_before = records_done;
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_STATUS, 32'h0);
    expect_true(seq_ready === 1'b0, "seq_ready high after ENABLE was cleared");
    wait_core_cycles(2200);
    expect_true(records_done == records_before, "a record was sent for a point dropped by a disable");

    // state access right after a disable, with write-backs to the same word
    $display("checking state access right after a disable");
    write_register(ADDR_DWELL, 32'd16);
    index_base = 5;
    index_step = 0;
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] written;
      bit error;
      bit completed;

      written = 32'h5A5A_0000 + 32'(trial);
      write_register(ADDR_CONTROL, 32'h1);
      sequencer_on = 1'b1;
      spacing_check_on = 1'b1;
      wait_records(3, 2000);
      wait_core_cycles(3 + 7 * trial);
      spacing_check_on = 1'b0;
      write_register(ADDR_CONTROL, 32'h0);
      register_access(1'b1, state_address(0, 5, 0), written, value, error, completed);
      sequencer_on = 1'b0;
      wait_state_idle(done_cycle);
      read_register(state_address(0, 5, 0), value);
      if (!error) begin
        expect_true(value == written, $sformatf("STATE[0][5] write accepted after a disable, then read 0x%08h", value));
      end else begin
        expect_true(value != written, "STATE[0][5] write refused after a disable, yet it changed the word");
      end
      $display("trial %0d: state write %0s", trial, error ? "refused, write-back pending" : "accepted");
    end

    // state access in the first register cycle after a core reset
    $display("checking state access in the first register cycle after a core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #200.0;
    release_core_reset();
    write_refused(state_address(2, 64, 1), 32'hDEAD_BEEF);
    check_register(ADDR_STATUS, STATUS_STATE_BUSY);
    read_refused(state_address(0, 1, 0));
    check_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_DWELL, 32'd16);
    check_register(ADDR_TABLE + 16'd200, table_word(200));
    wait_state_idle(done_cycle);
    expect_true(done_cycle - core_release_cycle >= CLEAR_CYCLES_MIN && done_cycle - core_release_cycle <= CLEAR_CYCLES_MAX,
                $sformatf("STATE_BUSY cleared %0d cycles after reset", done_cycle - core_release_cycle));
    foreach (state_addresses[entry]) begin
      check_register(state_addresses[entry], 32'h0);
    end
    check_register(state_address(0, 5, 0), 32'h0);
  endtask

  // shared setup of the traffic runs
  task automatic start_traffic(input logic [31:0] result_shift);
    longint unsigned done_cycle;

    reset_both();
    wait_state_idle(done_cycle);
    load_table(1'b0);
    write_register(ADDR_DWELL, 32'd16);
    write_register(ADDR_RESULT_SHIFT, result_shift);
    write_register(ADDR_LOCK_THRESHOLD, 32'h0BAD_F00D);
    write_register(ADDR_CONTROL, 32'h1);
    clip_flags_expected = 0;
    index_base = 3;
    index_step = 37;
    traffic_on = 1'b1;
    sequencer_on = 1'b1;
    spacing_check_on = 1'b1;
    wait_records(5, 2000);
    $display("traffic running, %0d records", records_done);
  endtask

  // count cycles from a core reset release until seq_ready rises
  task automatic time_core_reset(output longint unsigned cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #200.0;
    release_core_reset();
    write_register(ADDR_CONTROL, 32'h1);
    while (seq_ready !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - core_release_cycle > CLEAR_CYCLES_MAX) begin
        finish_fail($sformatf("seq_ready did not rise after a core reset with test_mode %0b", test_mode));
      end
    end
    cycles = core_cycle - core_release_cycle;
  endtask

  // time a read raised at once after a register-port reset
  task automatic time_csr_reset(input real take_ns, output realtime latency);
    real phase;
    realtime release_time;
    int unsigned edges;

    @(negedge clk_csr);
    rst_csr_n = 1'b0;

    // Release where the register edge due to take the read, take_ns later,
    // comes 3 ns before a core edge, so that the crossing adds the same delay
    // in every call.
    edges = 0;
    forever begin
      @(posedge clk_csr);
      phase = $realtime + take_ns - core_low_ns;
      phase = phase - core_period_ns * $floor(phase / core_period_ns);
      if (phase >= core_period_ns - 3.25 && phase < core_period_ns - 3.0) begin
        break;
      end
      edges++;
      if (edges > 4000) begin
        finish_fail("no clk_csr edge at the clk_core phase needed to time a register-port reset");
      end
    end
    #2.0;
    rst_csr_n = 1'b1;
    release_time = $realtime;
    check_register(ADDR_ID, ID_VALUE);
    latency = last_ack_time - release_time;
  endtask

  // core reset run
  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    bit completed;
    int unsigned records_before;
    longint unsigned ready_cycle;
    longint unsigned done_cycle;
    int covered;
    int repeated;
    longint unsigned functional_cycles;
    longint unsigned test_cycles;
    realtime functional_latency;
    realtime test_latency;

    watchdog_ns = 2.0e6;
    start_traffic(32'd7);

    // core reset in mid-record with a register write pending
    $display("core reset in mid-traffic");
    spacing_check_on = 1'b0;
    wait (east_valid === 1'b1);
    #3.3;
    rst_core_n = 1'b0;
    $display("rst_core_n low at %s", time_stamp());
    partial_beats_due = 2;
    fork
      begin
        register_access(1'b1, ADDR_DWELL, 32'd20, value, error, completed);
        expect_true(completed && !error, "DWELL write pending at the core reset release not completed");
        expect_true(last_ack_time > core_release_time, "register write acknowledged during a core reset");
      end
      begin
        #1500.0;
        release_core_reset();
      end
    join
    check_register(ADDR_DWELL, 32'd20);
    check_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_PARTIAL_BEATS, 32'h0);
    check_register(ADDR_STATUS, STATUS_STATE_BUSY);
    check_register(ADDR_LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    expect_true(seq_ready === 1'b0, "seq_ready high after a core reset");

    // enable during the clear, seq_ready waits for it
    frame_marks_on = 1'b0;
    write_register(ADDR_DWELL, 32'd16);
    write_register(ADDR_CONTROL, 32'h1);
    while (seq_ready !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - core_release_cycle > CLEAR_CYCLES_MAX) begin
        finish_fail("seq_ready did not rise after the state clear");
      end
    end
    ready_cycle = core_cycle;
    expect_true(ready_cycle - core_release_cycle >= CLEAR_CYCLES_MIN,
                $sformatf("seq_ready rose %0d cycles after a core reset, before the state clear", ready_cycle - core_release_cycle));

    // beats without a frame mark are discarded after the reset
    records_before = records_done;
    wait_core_cycles(300);
    check_register(ADDR_STATUS, STATUS_QUEUED);
    expect_true(records_done == records_before, "a record was sent before a frame mark after a core reset");
    frame_marks_on = 1'b1;
    spacing_check_on = 1'b1;
    wait_records(4, 2000);
    expect_true(last_point_number == 3, $sformatf("fourth record after core reset has point number %0d", last_point_number));

    // core reset 0 to 40 ns after the core acknowledges a read
    $display("core reset while a read acknowledge crosses to clk_csr");
    spacing_check_on = 1'b0;
    covered = 0;
    repeated = 0;
    for (int trial = 0; trial < 30; trial++) begin
      logic [31:0] written;
      realtime reset_time;

      written = 32'h0C00_0000 + 32'(trial);
      write_register(ADDR_LOCK_THRESHOLD, written);
      reset_time = 0.0;
      fork
        begin
          register_access(1'b0, ADDR_LOCK_THRESHOLD, 32'h0, value, error, completed);
        end
        begin
          @(posedge csr_req);
          #(2.0 + 4.0 * trial);
          rst_core_n = 1'b0;
          reset_time = $realtime;
          #60.0;
          release_core_reset();
        end
      join
      expect_true(completed && !error, $sformatf("read of LOCK_THRESHOLD failed around a core reset (trial %0d)", trial));
      expect_true(value == written || value == LOCK_THRESHOLD_RESET,
                  $sformatf("read of LOCK_THRESHOLD around a core reset returned 0x%08h, expected 0x%08h or the reset value",
                            value, written));
      if (value == written && last_ack_time > reset_time) begin
        covered++;
      end
      if (value == LOCK_THRESHOLD_RESET) begin
        repeated++;
      end
    end
    $display("%0d reads completed with their data after the core reset, %0d ran after it", covered, repeated);
    expect_true(covered > 0, "no read was acknowledged by the core before a core reset and completed after it");

    // access in the first register cycle after a core reset
    $display("access in the first register cycle after a core reset");
    write_register(ADDR_LOCK_THRESHOLD, 32'h1234_5678);
    rst_core_n = 1'b0;
    #200.0;
    release_core_reset();
    check_register(ADDR_LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    rst_core_n = 1'b0;
    #200.0;
    release_core_reset();
    write_register(ADDR_DWELL, 32'd18);
    check_register(ADDR_DWELL, 32'd18);

    // traffic after the last reset restarts at point 0
    write_register(ADDR_CONTROL, 32'h1);
    wait_state_idle(done_cycle);
    spacing_check_on = 1'b1;
    wait_records(3, 4000);
    expect_true(last_point_number == 2, $sformatf("third record after core reset has point number %0d", last_point_number));

    // resets with test_mode high skip the two synchronizer stages
    $display("resets with test_mode high");
    sequencer_on = 1'b0;
    spacing_check_on = 1'b0;
    time_core_reset(functional_cycles);
    test_mode = 1'b1;
    write_register(ADDR_LOCK_THRESHOLD, 32'h1234_5678);
    time_core_reset(test_cycles);
    check_register(ADDR_LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    $display("seq_ready rose %0d cycles after a core reset, %0d with test_mode high", functional_cycles, test_cycles);
    expect_true(functional_cycles - test_cycles == 2,
                $sformatf("seq_ready rose %0d cycles after a core reset with test_mode high, expected %0d",
                          test_cycles, functional_cycles - 2));
    test_mode = 1'b0;
    time_csr_reset(60.0, functional_latency);
    test_mode = 1'b1;
    time_csr_reset(20.0, test_latency);
    test_mode = 1'b0;
    $display("first read acknowledged %0.1f ns after a register-port reset, %0.1f ns with test_mode high",
             functional_latency, test_latency);
    expect_true(functional_latency - test_latency > 39.0 && functional_latency - test_latency < 41.0,
                $sformatf("first read acknowledged %0.1f ns after a register-port reset with test_mode high, expected %0.1f ns",
                          test_latency, functional_latency - 40.0));
  endtask

  // register port reset run
  task automatic run_csr_reset();
    logic [31:0] value;
    logic [31:0] threshold;
    bit error;
    bit completed;
    int unsigned records_before;
    int unsigned accepts_before;

    watchdog_ns = 2.0e6;
    start_traffic(32'd0);
    threshold = 32'h0BAD_F00D;

    // long register port reset during a read
    $display("register port reset in mid-traffic");
    records_before = records_done;
    accepts_before = accepted_index.size();
    fork
      begin
        register_access(1'b0, ADDR_LOCK_THRESHOLD, 32'h0, value, error, completed);
        expect_true(!completed, "read completed across a register port reset");
      end
      begin
        @(posedge csr_req);
        #30.0;
        rst_csr_n = 1'b0;
      end
    join
    #2000.0;
    expect_true(records_done - records_before >= 4, $sformatf("%0d records during a 2 us register port reset", records_done - records_before));
    expect_true(accepted_index.size() - accepts_before >= 4, "points not queued during a register port reset");
    release_csr_reset();
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_LOCK_THRESHOLD, threshold);
    check_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_DWELL, 32'd16);

    // short resets that cut a read at each step of the handshake
    $display("short register port resets during reads");
    for (int trial = 0; trial < 12; trial++) begin
      fork
        begin
          register_access(1'b0, ADDR_LOCK_THRESHOLD, 32'h0, value, error, completed);
          if (completed) begin
            expect_true(!error && value == threshold, $sformatf("read completed before the reset returned 0x%08h", value));
          end
        end
        begin
          @(posedge csr_req);
          #(15.0 + 10.0 * trial);
          rst_csr_n = 1'b0;
        end
      join
      #30.0;
      release_csr_reset();
      check_register(ADDR_ID, ID_VALUE);
      check_register(ADDR_DWELL, 32'd16);
    end

    // short resets that cut a write
    $display("short register port resets during writes");
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] written;

      written = 32'h600D_0000 + 32'(trial);
      fork
        begin
          register_access(1'b1, ADDR_LOCK_THRESHOLD, written, value, error, completed);
        end
        begin
          @(posedge csr_req);
          #(15.0 + 15.0 * trial);
          rst_csr_n = 1'b0;
        end
      join
      #30.0;
      release_csr_reset();
      check_register(ADDR_ID, ID_VALUE);
      read_register(ADDR_LOCK_THRESHOLD, value);
      expect_true(value == written || value == threshold,
                  $sformatf("LOCK_THRESHOLD reads 0x%08h after a write cut by a reset, expected 0x%08h or 0x%08h",
                            value, written, threshold));
      threshold = value;
    end

    // request held through a reset
    $display("request held through a register port reset");
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    requester_follows_reset = 1'b0;
    fork
      begin
        register_access(1'b0, ADDR_ID, 32'h0, value, error, completed);
      end
      begin
        #400.0;
        expect_true(csr_ack === 1'b0, "csr_ack high during a register port reset");
        release_csr_reset();
      end
    join
    requester_follows_reset = 1'b1;
    expect_true(completed && !error && value == ID_VALUE, $sformatf("read of ID held through a reset returned 0x%08h", value));

    // the engine kept running
    wait_records(3, 2000);
    check_register(ADDR_CONTROL, 32'h1);

    // full-scale samples on receiver 3 set its clip flag alone
    $display("full-scale samples on receiver 3");
    clip_flags_expected = -1;
    clip_receiver = 3;
    wait_records(2, 2000);
    clip_flags_expected = 32'h08;
    wait_records(3, 2000);
    clip_flags_expected = -1;
    clip_receiver = -1;
    wait_records(2, 2000);
    clip_flags_expected = 0;
    wait_records(2, 2000);
    read_register(ADDR_STATUS, value);
    expect_true((value & (STATUS_ALIGNED | STATUS_RUNNING)) == (STATUS_ALIGNED | STATUS_RUNNING),
                $sformatf("STATUS 0x%08h with traffic running", value));
  endtask

  // point queue and state word runs
  `include "pce_tb_points.svh"

`ifdef PCE_RESET_PHASES
  // reset phase run, which forces reset nets inside the register port
  `include "pce_reset_phases.svh"
`endif

  // run selection
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "";
    end
    if ($value$plusargs("cases=%s", cases_root) == 0) begin
      cases_root = "tests/cases";
    end
    if ($value$plusargs("error_limit=%d", error_limit) == 0) begin
      error_limit = 10;
    end
    $display("run %s", test_name);
    case (test_name)
      "workload", "idle_start", "sweep", "partial", "sparse", "stall", "gain", "crest": run_vectors();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "csr_reset": run_csr_reset();
      "point_queue": run_point_queue();
      "state_write": run_state_write();
`ifdef PCE_RESET_PHASES
      "reset_phases": run_reset_phases();
`endif
      default: finish_fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (4) @(posedge clk_core);
    finish_run();
  end

endmodule
