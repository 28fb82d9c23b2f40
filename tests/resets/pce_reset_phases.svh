// Reset phase run

  // accesses under test
  localparam int SWEEP_LOOP_GAINS = 0;
  localparam int SWEEP_COUNTER_CLEAR = 1;
  localparam int SWEEP_RESYNC = 2;
  localparam int SWEEP_BASE_READ = 3;
  localparam int SWEEP_TABLE_WRITE = 4;
  localparam int SWEEP_STATE_READ = 5;

  // ways of applying a reset
  localparam int RESET_CSR_PIN = 0;
  localparam int RESET_CORE_PIN = 1;
  localparam int RESET_FRONT_FIRST = 2;
  localparam int RESET_PORT_FIRST = 3;
  localparam int RESET_CORE_SKEW = 4;
  localparam int RESET_TABLE_SKEW = 5;

  localparam int SWEEP_EDGES = 26;
  localparam int SWEEP_TABLE_INDEX = 25;
  localparam logic [31:0] LOOP_GAINS_RESET = 32'h0000_0A04;
  localparam logic [31:0] BASE_RESET = 32'h4000_0000;

  // sweep state
  string sweep_label = "";
  int unsigned sweep_trials = 0;
  longint unsigned sweep_origin = 0;
  logic [15:0] sweep_addresses [$];
  logic [31:0] sweep_expected [logic [15:0]];
  int unsigned sweep_partial_count = 0;
  logic [31:0] sweep_table_value = 32'h0;

  // values that forced nets and registers hold
  logic late_request_write = 1'b0;
  logic [15:0] late_request_address = 16'h0;
  logic [31:0] late_request_data = 32'h0;
  logic late_sync_first = 1'b0;
  logic late_sync_output = 1'b0;

  // accesses that the core runs
  bit execution_watch_on = 1'b0;
  logic [48:0] raised_request = 49'h0;
  longint unsigned raised_cycle = 0;
  longint unsigned run_cycle = 0;
  longint unsigned first_run_cycle = 0;
  longint unsigned first_answer_cycle = 0;
  int unsigned request_runs = 0;

  // memory access bits that a core reset clears
  logic reset_clears_write = 1'b0;
  logic [12:0] reset_clears_address = 13'h0;
  logic [31:0] reset_clears_data = 32'h0;

  // trials whose reset met the edge that it aims at
  bit sweep_window_met = 1'b0;
  int unsigned windows_met [6];
  int unsigned windows_tried [6];

  function automatic string access_text(input logic [48:0] request);
    if (request[48]) begin
      return $sformatf("write %s = 0x%08h", register_name(request[47:32]), request[31:0]);
    end
    return $sformatf("read %s", register_name(request[47:32]));
  endfunction

  // requests as raised
  always @(posedge csr_req) begin
    raised_request = {csr_write, csr_addr, csr_write ? csr_wdata : 32'h0};
    raised_cycle = core_cycle;
    request_runs = 0;
  end

  // A core reset undoes a run that was not acknowledged, so the request may
  // run once more after it.
  always @(negedge rst_core_n) begin
    request_runs = 0;
  end

  // every run is the last request, once
  always @(posedge clk_core) begin
    logic [48:0] executed;

    if (execution_watch_on && dut.u_csr.u_register_file.start === 1'b1) begin
      executed = {dut.u_csr.u_register_file.request_write, dut.u_csr.u_register_file.request_address,
                  dut.u_csr.u_register_file.request_write ? dut.u_csr.u_register_file.request_write_data : 32'h0};
      request_runs++;
      run_cycle = core_cycle;
      if (first_run_cycle == 0) begin
        first_run_cycle = core_cycle;
      end
      expect_true(executed === raised_request,
                  $sformatf("%s: the core ran %s, the request was %s", sweep_label, access_text(executed), access_text(raised_request)));
      expect_true(request_runs == 1,
                  $sformatf("%s: the core ran %s %0d times", sweep_label, access_text(raised_request), request_runs));
    end
    if (execution_watch_on && first_answer_cycle == 0
        && (dut.u_csr.u_register_file.register_done === 1'b1 || dut.u_csr.u_register_file.memory_done === 1'b1)) begin
      first_answer_cycle = core_cycle;
    end
  end

  // configuration registers
  function automatic logic [31:0] register_reset_value(input logic [15:0] address);
    if (address >= ADDR_BASE && address < ADDR_BASE + 4) begin
      return BASE_RESET;
    end
    if (address >= ADDR_DRIFT_GAIN && address < ADDR_DRIFT_GAIN + 4) begin
      return 32'h1000;
    end
    case (address)
      ADDR_DWELL: return 32'd16;
      ADDR_LOOP_GAINS: return LOOP_GAINS_RESET;
      ADDR_LOCK_THRESHOLD: return LOCK_THRESHOLD_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // the register as the engine holds it now
  function automatic logic [31:0] held_register(input logic [15:0] address);
    int word;

    word = int'(address[1:0]);
    if (address >= ADDR_BASE && address < ADDR_BASE + 4) begin
      return dut.u_csr.base[32 * word +: 32];
    end
    if (address >= ADDR_STEP && address < ADDR_STEP + 4) begin
      return dut.u_csr.step[32 * word +: 32];
    end
    if (address >= ADDR_DRIFT_GAIN && address < ADDR_DRIFT_GAIN + 4) begin
      return {16'h0, dut.u_csr.drift_gain[16 * word +: 16]};
    end
    case (address)
      ADDR_CONTROL: return {31'h0, dut.u_csr.enable};
      ADDR_DWELL: return {16'h0, dut.u_csr.dwell};
      ADDR_LOOP_GAINS: return {19'h0, dut.u_csr.ki, 3'h0, dut.u_csr.kp};
      ADDR_DRIFT_SOURCE: return {30'h0, dut.u_csr.drift_source};
      ADDR_LOCK_THRESHOLD: return dut.u_csr.lock_threshold;
      ADDR_RESULT_SHIFT: return {27'h0, dut.u_csr.result_shift};
      default: return 'x;
    endcase
  endfunction

  function automatic void expect_reset_values();
    foreach (sweep_addresses[entry]) begin
      sweep_expected[sweep_addresses[entry]] = register_reset_value(sweep_addresses[entry]);
    end
    sweep_partial_count = 0;
  endfunction

  // every register as expected, the target one of two values
  function automatic void check_held_registers(input logic [15:0] target, input logic [31:0] first, input logic [31:0] second);
    logic [15:0] address;
    logic [31:0] value;

    foreach (sweep_addresses[entry]) begin
      address = sweep_addresses[entry];
      value = held_register(address);
      if (address == target) begin
        expect_true(value === first || value === second,
                    $sformatf("%s: %s holds 0x%08h, expected 0x%08h or 0x%08h", sweep_label, register_name(address), value, first, second));
      end else begin
        expect_true(value === sweep_expected[address],
                    $sformatf("%s: %s holds 0x%08h, expected 0x%08h", sweep_label, register_name(address), value, sweep_expected[address]));
      end
      sweep_expected[address] = value;
    end
  endfunction

  function automatic string pick_text(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string join_text(input string first, input string second);
    if (first == "" || second == "") begin
      return {first, second};
    end
    return {first, " and ", second};
  endfunction

  // name the set bits of a register
  function automatic string bit_text(input string name, input logic [31:0] bits);
    string numbers [$];
    string text;

    for (int index = 0; index < 32; index++) begin
      if (bits[index] === 1'b1) begin
        numbers.push_back($sformatf("%0d", index));
      end
    end
    if (numbers.size() == 0) begin
      return "";
    end
    text = numbers[0];
    for (int entry = 1; entry < numbers.size(); entry++) begin
      text = {text, pick_text(entry == numbers.size() - 1, " and ", ", "), numbers[entry]};
    end
    return $sformatf("%s bit%s %s", name, pick_text(numbers.size() > 1, "s", ""), text);
  endfunction

  // access bits that each table write variant takes the reset on early
  function automatic logic [12:0] early_address_bits(input int variant);
    case (variant)
      0: return 13'h0001;
      1: return 13'h0018;
      default: return 13'h0009;
    endcase
  endfunction

  function automatic logic [31:0] early_data_bits(input int variant);
    return variant == 2 ? 32'h2200_0000 : 32'h0;
  endfunction

  function automatic string reset_label(input int reset_kind, input int variant, input int edge_index);
    string late;
    string held;

    case (reset_kind)
      RESET_CSR_PIN: begin
        return $sformatf("rst_csr_n alone %0.1f ns after core edge %0d", pin_offset(variant), edge_index);
      end
      RESET_CORE_PIN: begin
        return $sformatf("rst_core_n alone %0.1f ns after core edge %0d", pin_offset(variant), edge_index);
      end
      RESET_FRONT_FIRST: begin
        late = "";
        if (variant == 4) begin
          late = " with request_write and address bit 0 1.0 ns late";
        end
        if (variant == 5) begin
          late = " with request_write, address bit 3 and data bits 11 and 8 1.0 ns late";
        end
        return $sformatf("front half 0.3 ns before core edge %0d%s, port half 0.1 ns after core edge %0d", edge_index + 1, late,
                         edge_index + 1 + (variant < 4 ? variant : 0));
      end
      RESET_PORT_FIRST: begin
        late = "";
        held = "";
        if (variant >= 1) begin
          late = ", request synchronizer 2.0 ns late";
        end
        if (variant == 2) begin
          held = " with the held request 1.5 ns late";
        end
        return $sformatf("port half 1.0 ns and front half 0.5 ns before core edge %0d%s%s", edge_index + 1, late, held);
      end
      RESET_TABLE_SKEW: begin
        late = join_text(bit_text("access_address", 32'(early_address_bits(variant) & reset_clears_address)),
                         bit_text("access_write_data", early_data_bits(variant) & reset_clears_data));
        held = join_text(bit_text("access_address", 32'(early_address_bits(variant) & ~reset_clears_address)),
                         bit_text("access_write_data", early_data_bits(variant) & ~reset_clears_data));
        if (late == "") begin
          late = $sformatf("core reset 0.5 ns after core edge %0d", edge_index + 1);
        end else begin
          late = $sformatf("core reset reaching %s 0.5 ns before core edge %0d and table_strobe, access_write and the rest 0.5 ns after it",
                           late, edge_index + 1);
        end
        if (held != "") begin
          late = {late, ", ", held, " not forced because the core reset keeps ",
                  pick_text($countones(early_address_bits(variant) & ~reset_clears_address)
                            + $countones(early_data_bits(variant) & ~reset_clears_data) > 1, "them", "it")};
        end
        return late;
      end
      default: begin
        if (variant == 2 && reset_clears_address[0] !== 1'b1) begin
          return $sformatf("core reset 0.5 ns after core edge %0d, the state half select not forced because the core reset keeps it",
                           edge_index + 1);
        end
        late = "the state half select";
        if (variant < 2) begin
          late = pick_text(variant == 0, "BASE[2] bits 31:16", "BASE[2] bits 15:0");
        end
        return $sformatf("core reset reaching %s 0.5 ns before core edge %0d and the rest 0.5 ns after it", late, edge_index + 1);
      end
    endcase
  endfunction

  function automatic real pin_offset(input int variant);
    return variant == 0 ? 0.3 : variant == 1 ? 4.0 : core_period_ns - 0.3;
  endfunction

  // hold the held request as the front reset tree would reach it late
  task automatic hold_held_request(input int bits);
    late_request_write = dut.u_csr.u_front.request_write;
    late_request_address = dut.u_csr.u_front.request_address;
    late_request_data = dut.u_csr.u_front.request_write_data;
    force dut.u_csr.u_front.request_write = late_request_write;
    case (bits)
      0: begin
        force dut.u_csr.u_front.request_address[0] = late_request_address[0];
      end
      1: begin
        force dut.u_csr.u_front.request_address[3] = late_request_address[3];
        force dut.u_csr.u_front.request_write_data[11] = late_request_data[11];
        force dut.u_csr.u_front.request_write_data[8] = late_request_data[8];
      end
      default: begin
        force dut.u_csr.u_front.request_address = late_request_address;
        force dut.u_csr.u_front.request_write_data = late_request_data;
      end
    endcase
  endtask

  task automatic release_held_request();
    release dut.u_csr.u_front.request_write;
    release dut.u_csr.u_front.request_address[0];
    release dut.u_csr.u_front.request_address[3];
    release dut.u_csr.u_front.request_write_data[11];
    release dut.u_csr.u_front.request_write_data[8];
    release dut.u_csr.u_front.request_address;
    release dut.u_csr.u_front.request_write_data;
  endtask

  // Apply the reset, starting just after a core edge. The forced variants turn
  // the register port's assertions off until the reset ends, because a held
  // flop or a lone reset half can look to them like a change of held data and
  // stop the simulation before the checks report.
  task automatic apply_sweep_reset(input int reset_kind, input int variant);
    logic [12:0] address_bits;
    logic [31:0] data_bits;

    case (reset_kind)
      RESET_CSR_PIN, RESET_CORE_PIN: begin
        #(pin_offset(variant));
        if (reset_kind == RESET_CSR_PIN) begin
          rst_csr_n = 1'b0;
          #60.0;
          release_csr_reset();
        end else begin
          rst_core_n = 1'b0;
          #60.0;
          release_core_reset();
        end
      end

      // The pin falls with the front half. The port half is held off until a
      // later core edge, where a synchronizer output would change.
      RESET_FRONT_FIRST: begin
        #(core_period_ns - 0.3);
        $assertoff(0, dut.u_csr);
        force dut.u_csr.port_reset_n = 1'b1;
        if (variant >= 4) begin
          hold_held_request(variant - 4);
        end
        rst_csr_n = 1'b0;
        fork
          begin
            #1.0;
            release_held_request();
          end
          begin
            repeat (variant < 4 ? variant + 1 : 1) @(posedge clk_core);
            #0.1;
            force dut.u_csr.port_reset_n = 1'b0;
          end
        join
        finish_forced_csr_reset();
      end

      // The port half lands first, and the front half with the pin follows
      // before the same core edge, because a synchronized port half never
      // takes effect ahead of the front half. The late variants keep the
      // request synchronizer, and the held request, until after that edge.
      RESET_PORT_FIRST: begin
        #(core_period_ns - 1.0);
        $assertoff(0, dut.u_csr);
        if (variant >= 1) begin
          late_sync_first = dut.u_csr.u_register_file.u_request_sync.first_stage;
          late_sync_output = dut.u_csr.u_register_file.u_request_sync.q;
          force dut.u_csr.u_register_file.u_request_sync.first_stage = late_sync_first;
          force dut.u_csr.u_register_file.u_request_sync.q = late_sync_output;
        end
        sweep_window_met = dut.u_csr.u_register_file.acknowledge_level === 1'b1
                           && dut.u_csr.u_register_file.request_sync === 1'b1;
        force dut.u_csr.port_reset_n = 1'b0;
        #0.5;
        if (variant == 2) begin
          hold_held_request(2);
        end
        rst_csr_n = 1'b0;
        #1.5;
        release_held_request();
        force dut.u_csr.u_register_file.u_request_sync.first_stage = 1'b0;
        force dut.u_csr.u_register_file.u_request_sync.q = 1'b0;
        finish_forced_csr_reset();
        release dut.u_csr.u_register_file.u_request_sync.first_stage;
        release dut.u_csr.u_register_file.u_request_sync.q;
      end

      // The table SRAMs take the write at this edge. Only the access bits
      // that the core reset clears are forced, because a bit that keeps its
      // value through the reset would otherwise be cleared by the testbench.
      RESET_TABLE_SKEW: begin
        #(core_period_ns - 0.5);
        $assertoff(0, dut.u_csr);
        sweep_window_met = dut.u_csr.u_register_file.table_strobe === 1'b1
                           && dut.u_csr.u_register_file.access_write === 1'b1;
        address_bits = early_address_bits(variant) & reset_clears_address;
        data_bits = early_data_bits(variant) & reset_clears_data;
        if (address_bits[0] === 1'b1) begin
          force dut.u_csr.u_register_file.access_address[0] = 1'b0;
        end
        if (address_bits[3] === 1'b1) begin
          force dut.u_csr.u_register_file.access_address[3] = 1'b0;
        end
        if (address_bits[4] === 1'b1) begin
          force dut.u_csr.u_register_file.access_address[4] = 1'b0;
        end
        if (data_bits[25] === 1'b1) begin
          force dut.u_csr.u_register_file.access_write_data[25] = 1'b0;
        end
        if (data_bits[29] === 1'b1) begin
          force dut.u_csr.u_register_file.access_write_data[29] = 1'b0;
        end
        #1.0;
        rst_core_n = 1'b0;
        #30.0;
        if (address_bits[0] === 1'b1) begin
          release dut.u_csr.u_register_file.access_address[0];
        end
        if (address_bits[3] === 1'b1) begin
          release dut.u_csr.u_register_file.access_address[3];
        end
        if (address_bits[4] === 1'b1) begin
          release dut.u_csr.u_register_file.access_address[4];
        end
        if (data_bits[25] === 1'b1) begin
          release dut.u_csr.u_register_file.access_write_data[25];
        end
        if (data_bits[29] === 1'b1) begin
          release dut.u_csr.u_register_file.access_write_data[29];
        end
        #30.0;
        release_core_reset();
      end

      // Part of the register file's sources take the core reset 0.5 ns before
      // the edge and the rest 0.5 ns after it. The forced bits hold their reset
      // values, so releasing them after the reset leaves the reset in charge.
      default: begin
        #(core_period_ns - 0.5);
        $assertoff(0, dut.u_csr);
        if (variant == 0) begin
          force dut.u_csr.u_register_file.base[95:80] = 16'h4000;
        end
        if (variant == 1) begin
          force dut.u_csr.u_register_file.base[79:64] = 16'h0000;
        end
        if (variant == 2 && reset_clears_address[0] === 1'b1) begin
          force dut.u_csr.u_register_file.access_address[0] = 1'b0;
        end
        #1.0;
        rst_core_n = 1'b0;
        #30.0;
        release dut.u_csr.u_register_file.base[95:80];
        release dut.u_csr.u_register_file.base[79:64];
        release dut.u_csr.u_register_file.access_address[0];
        #30.0;
        release_core_reset();
      end
    endcase
    $asserton(0, dut.u_csr);
  endtask

  // hold both halves, then hand them back to the synchronizers and release the pin
  task automatic finish_forced_csr_reset();
    repeat (3) @(posedge clk_core);
    #1.0;
    release dut.u_csr.port_reset_n;
    #20.0;
    release_csr_reset();
  endtask

  task automatic set_enable(input bit enable);
    if (sweep_expected[ADDR_CONTROL] != 32'(enable)) begin
      write_register(ADDR_CONTROL, 32'(enable));
      sweep_expected[ADDR_CONTROL] = 32'(enable);
    end
  endtask

  // start on a register edge that leads the next core edge by a chosen third of a core period
  task automatic wait_core_phase(input int window);
    real lead;

    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk_csr);
      lead = $realtime - core_low_ns;
      lead = core_period_ns - (lead - core_period_ns * $floor(lead / core_period_ns));
      if (lead >= window * core_period_ns / 3.0 && lead < (window + 1) * core_period_ns / 3.0) begin
        return;
      end
    end
    finish_fail($sformatf("no register edge %0d thirds of a core period before a core edge", window));
  endtask

  // Read the table words that a partly cleared TABLE[25] address reaches.
  // A changed word is written back, so that the next trial starts from the
  // known table.
  task automatic check_partial_addresses();
    logic [31:0] value;

    for (int index = 0; index < 32; index++) begin
      if ((index & ~SWEEP_TABLE_INDEX) == 0 && index != SWEEP_TABLE_INDEX) begin
        read_register(ADDR_TABLE + 16'(index), value);
        expect_true(value === table_word(index),
                    $sformatf("%s: TABLE[%0d] changed to 0x%08h, expected it to keep 0x%08h", sweep_label, index, value,
                              table_word(index)));
        if (value !== table_word(index)) begin
          write_register(ADDR_TABLE + 16'(index), table_word(index));
        end
      end
    end
  endtask

  // Set the memory access bits through a TABLE[255] write of all ones, then
  // pulse the core reset with no access pending and keep the bits that went
  // to zero.
  task automatic find_access_reset_bits();
    sweep_label = "access reset bits";
    set_enable(1'b0);
    write_register(ADDR_TABLE + 16'd255, 32'hFFFF_FFFF);
    wait_core_cycles(2);
    expect_true(dut.u_csr.u_register_file.access_write === 1'b1
                && dut.u_csr.u_register_file.access_address[8:0] === 9'h1FF
                && dut.u_csr.u_register_file.access_write_data === 32'hFFFF_FFFF,
                $sformatf("%s: write TABLE[255] = 0xffffffff left access_write %0b, access_address 0x%04h, access_write_data 0x%08h",
                          sweep_label, dut.u_csr.u_register_file.access_write, dut.u_csr.u_register_file.access_address,
                          dut.u_csr.u_register_file.access_write_data));

    // pulse the core reset alone
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #60.0;
    release_core_reset();
    wait_core_cycles(4);
    expect_reset_values();
    reset_clears_write = dut.u_csr.u_register_file.access_write === 1'b0;
    for (int index = 0; index < 9; index++) begin
      reset_clears_address[index] = dut.u_csr.u_register_file.access_address[index] === 1'b0;
    end
    for (int index = 0; index < 32; index++) begin
      reset_clears_data[index] = dut.u_csr.u_register_file.access_write_data[index] === 1'b0;
    end
    $display("a core reset clears access_write %0b, access_address 0x%03h of 0x1ff and access_write_data 0x%08h of 0xffffffff",
             reset_clears_write, reset_clears_address, reset_clears_data);

    // restore the table word
    write_register(ADDR_TABLE + 16'd255, table_word(255));
  endtask

  // one access with one reset
  task automatic sweep_trial(input int access, input int reset_kind, input int variant, input int edge_index, input int window);
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit completed;
    bit core_side;
    bit enabled_access;
    longint unsigned done_cycle;
    string outcome;

    core_side = reset_kind == RESET_CORE_PIN || reset_kind == RESET_CORE_SKEW || reset_kind == RESET_TABLE_SKEW;
    enabled_access = access != SWEEP_TABLE_WRITE && access != SWEEP_STATE_READ;
    sweep_trials++;
    sweep_label = "setup";

    // prepare the access
    set_enable(enabled_access);
    case (access)
      SWEEP_LOOP_GAINS: begin
        address = ADDR_LOOP_GAINS;
        write = 1'b1;
        previous = sweep_expected[address];
        data = previous == 32'h0000_0904 ? 32'h0000_0A04 : 32'h0000_0904;
      end
      SWEEP_COUNTER_CLEAR: begin
        partial_beats_due = 1;
        wait (partial_beats_due == 0);
        wait_core_cycles(3);
        sweep_partial_count++;
        address = ADDR_PARTIAL_BEATS;
        write = 1'b1;
        previous = sweep_partial_count;
        data = 32'h0000_FFFF;
      end
      SWEEP_RESYNC: begin
        address = ADDR_CONTROL;
        write = 1'b1;
        previous = 32'h1;
        data = 32'h3;
      end
      SWEEP_BASE_READ: begin
        address = ADDR_BASE + 16'd2;
        write = 1'b0;
        data = 32'h9E37_1000 + 32'(sweep_trials);
        write_register(address, data);
        sweep_expected[address] = data;
        previous = data;
      end
      SWEEP_TABLE_WRITE: begin
        address = ADDR_TABLE + 16'(SWEEP_TABLE_INDEX);
        write = 1'b1;
        previous = sweep_table_value;
        data = 32'h7A00_0000 + 32'(sweep_trials);
      end
      default: begin
        wait_state_idle(done_cycle);
        address = state_address(1, 7, 1);
        write = 1'b0;
        data = 32'h5E00_0000 + 32'(sweep_trials);
        write_register(state_address(1, 7, 0), ~data);
        write_register(address, data);
        previous = data;
      end
    endcase

    // run the access with the reset
    sweep_label = $sformatf("read %s, %s", register_name(address), reset_label(reset_kind, variant, edge_index));
    if (write) begin
      sweep_label = {"write", sweep_label.substr(4, sweep_label.len() - 1)};
    end
    wait_core_phase(window);
    sweep_origin = core_cycle;
    raised_cycle = 0;
    run_cycle = 0;
    first_run_cycle = 0;
    first_answer_cycle = 0;
    sweep_window_met = 1'b0;
    fork
      begin
        @(negedge clk_csr);
        register_access(write, address, write ? data : 32'h0, read_data, error, completed);
      end
      begin
        repeat (edge_index + 1) @(posedge clk_core);
        apply_sweep_reset(reset_kind, variant);
      end
    join
    wait_core_cycles(4);

    // count the trials that met their window
    if (reset_kind == RESET_FRONT_FIRST && first_run_cycle > sweep_origin) begin
      sweep_window_met = first_run_cycle - sweep_origin >= edge_index + 1
                         && first_run_cycle - sweep_origin <= edge_index + 1 + (variant < 4 ? variant : 0);
    end
    if (reset_kind == RESET_CORE_SKEW) begin
      sweep_window_met = first_answer_cycle - sweep_origin == edge_index + 1;
    end
    if (sweep_window_met) begin
      windows_met[variant]++;
    end
    windows_tried[variant]++;

    outcome = $sformatf("core edge 0 %0.1f to %0.1f ns after the start, ", window * core_period_ns / 3.0,
                        (window + 1) * core_period_ns / 3.0);
    if (raised_cycle < sweep_origin) begin
      outcome = {outcome, "no request"};
    end else begin
      outcome = {outcome, $sformatf("request at edge %0d", raised_cycle - sweep_origin)};
      if (run_cycle > sweep_origin) begin
        outcome = {outcome, $sformatf(", run at edge %0d", run_cycle - sweep_origin)};
      end
      outcome = {outcome, pick_text(completed, ", completed", ", cut")};
    end
    if (sweep_window_met) begin
      outcome = {outcome, ", window met"};
    end
    $display("%s: %s", sweep_label, outcome);

    // check the answer
    if (core_side) begin
      expect_true(completed, $sformatf("%s: the access was not completed after the core reset", sweep_label));
      if (access == SWEEP_STATE_READ) begin
        expect_true((!error && read_data === data) || read_data === 32'h0,
                    $sformatf("%s: read 0x%08h with csr_error %0b, expected 0x%08h, or zero after the reset", sweep_label,
                              read_data, error, data));
      end else if (!write) begin
        expect_true(!error && (read_data === data || read_data === BASE_RESET),
                    $sformatf("%s: read 0x%08h with csr_error %0b, expected 0x%08h, or 0x%08h after the reset", sweep_label,
                              read_data, error, data, BASE_RESET));
      end else begin
        expect_true(!error, $sformatf("%s: refused with csr_error", sweep_label));
      end
    end else if (completed) begin
      expect_true(!error, $sformatf("%s: completed with csr_error", sweep_label));
      if (!write) begin
        expect_true(read_data === data, $sformatf("%s: read 0x%08h, expected 0x%08h", sweep_label, read_data, data));
      end
    end

    // check the registers that the engine holds
    if (core_side) begin
      expect_reset_values();
    end
    case (access)
      SWEEP_LOOP_GAINS: check_held_registers(address, core_side ? LOOP_GAINS_RESET : previous, data);
      SWEEP_RESYNC: check_held_registers(address, core_side ? 32'h0 : 32'h1, 32'h1);
      default: check_held_registers(16'hFFFF, 32'h0, 32'h0);
    endcase

    // read back what the access could change
    if (access == SWEEP_LOOP_GAINS || access == SWEEP_RESYNC) begin
      check_register(address, sweep_expected[address]);
      if (completed && !core_side) begin
        expect_true(sweep_expected[address] === (access == SWEEP_RESYNC ? 32'h1 : data),
                    $sformatf("%s: completed, but %s holds 0x%08h", sweep_label, register_name(address), sweep_expected[address]));
      end
    end
    if (access == SWEEP_COUNTER_CLEAR) begin
      read_register(address, value);
      expect_true(value === 32'h0 || (!core_side && !completed && value === previous),
                  $sformatf("%s: PARTIAL_BEATS reads %0d, expected %s", sweep_label, value,
                            pick_text(core_side || completed, "0", $sformatf("0 or %0d", previous))));
      sweep_partial_count = value;
    end
    if (access == SWEEP_BASE_READ) begin
      check_register(address, sweep_expected[address]);
    end
    if (access == SWEEP_TABLE_WRITE) begin
      read_register(address, value);
      expect_true(value === data || (!core_side && !completed && value === previous),
                  $sformatf("%s: TABLE[%0d] reads 0x%08h, expected %s", sweep_label, SWEEP_TABLE_INDEX, value,
                            pick_text(core_side || completed, $sformatf("0x%08h", data), $sformatf("0x%08h or 0x%08h", previous, data))));
      sweep_table_value = value;
      if (reset_kind == RESET_TABLE_SKEW) begin
        check_partial_addresses();
      end
    end
    if (enabled_access && !core_side) begin
      check_register(ADDR_CONTROL, 32'h1);
    end
  endtask

  // Run one access over every core edge of its handshake. The pin sweeps move
  // the start phase from edge to edge. The forced sweeps take every start
  // phase at every edge and must meet their window.
  task automatic sweep_block(input int access, input int reset_kind, input int first_variant, input int last_variant);
    bit forced;

    forced = reset_kind != RESET_CSR_PIN && reset_kind != RESET_CORE_PIN;
    windows_met = '{default: 0};
    windows_tried = '{default: 0};
    for (int edge_index = 0; edge_index < SWEEP_EDGES; edge_index++) begin
      for (int window = 0; window < 3; window++) begin
        if (forced || window == edge_index % 3) begin
          for (int variant = first_variant; variant <= last_variant; variant++) begin
            sweep_trial(access, reset_kind, variant, edge_index, window);
          end
        end
      end
    end

    // check that every variant met its window
    if (forced) begin
      sweep_label = "window coverage";
      for (int variant = first_variant; variant <= last_variant; variant++) begin
        $display("window met in %0d of %0d trials like: %s", windows_met[variant], windows_tried[variant],
                 reset_label(reset_kind, variant, 0));
        expect_true(windows_met[variant] > 0, $sformatf("no trial like %s met its window", reset_label(reset_kind, variant, 0)));
      end
    end
  endtask

  // read every configuration register through the port
  task automatic check_all_registers();
    foreach (sweep_addresses[entry]) begin
      check_register(sweep_addresses[entry], sweep_expected[sweep_addresses[entry]]);
    end
  endtask

  task automatic check_engine_running();
    logic [31:0] status;
    int unsigned target;

    target = records_done + 2;
    for (int cycle = 0; cycle < 2000 && records_done < target; cycle++) begin
      @(posedge clk_core);
    end
    expect_true(records_done >= target, $sformatf("%s: no records with traffic running", sweep_label));
    read_register(ADDR_STATUS, status);
    expect_true((status & STATUS_ALIGNED) != 0, $sformatf("%s: STATUS 0x%08h with traffic running", sweep_label, status));
  endtask

  task automatic run_reset_phases();
    int enabled_accesses [4];
    string access_names [4];

    watchdog_ns = 2.0e7;
    start_traffic(32'd0);
    spacing_check_on = 1'b0;

    // write distinct values to the configuration registers
    sweep_addresses = '{ADDR_CONTROL, ADDR_DWELL, ADDR_LOOP_GAINS, ADDR_DRIFT_SOURCE, ADDR_LOCK_THRESHOLD, ADDR_RESULT_SHIFT};
    for (int port = 0; port < 4; port++) begin
      sweep_addresses.push_back(ADDR_BASE + 16'(port));
      sweep_addresses.push_back(ADDR_STEP + 16'(port));
      sweep_addresses.push_back(ADDR_DRIFT_GAIN + 16'(port));
    end
    expect_reset_values();
    sweep_expected[ADDR_CONTROL] = 32'h1;
    sweep_expected[ADDR_LOCK_THRESHOLD] = 32'h0BAD_F00D;
    for (int port = 0; port < 4; port++) begin
      sweep_expected[ADDR_BASE + 16'(port)] = 32'h4123_4567 + 32'h0101_0101 * port;
      sweep_expected[ADDR_STEP + 16'(port)] = 32'h0000_1000 * (port + 1);
      sweep_expected[ADDR_DRIFT_GAIN + 16'(port)] = 32'h0000_0C00 + 32'(port);
    end
    sweep_expected[ADDR_DRIFT_SOURCE] = 32'h1;
    sweep_expected[ADDR_RESULT_SHIFT] = 32'h2;
    foreach (sweep_addresses[entry]) begin
      if (sweep_addresses[entry] != ADDR_CONTROL) begin
        write_register(sweep_addresses[entry], sweep_expected[sweep_addresses[entry]]);
      end
    end
    check_all_registers();
    read_register(ADDR_PARTIAL_BEATS, sweep_partial_count);
    sweep_table_value = table_word(SWEEP_TABLE_INDEX);
    execution_watch_on = 1'b1;

    // sweep register-port resets alone and their two halves apart
    enabled_accesses = '{SWEEP_LOOP_GAINS, SWEEP_COUNTER_CLEAR, SWEEP_RESYNC, SWEEP_BASE_READ};
    access_names = '{"LOOP_GAINS writes", "PARTIAL_BEATS clears", "RESYNC writes", "BASE[2] reads"};
    foreach (enabled_accesses[entry]) begin
      $display("register-port resets during %s", access_names[entry]);
      sweep_block(enabled_accesses[entry], RESET_CSR_PIN, 0, 2);
      sweep_block(enabled_accesses[entry], RESET_FRONT_FIRST, 4, 5);
      sweep_block(enabled_accesses[entry], RESET_FRONT_FIRST, 0, 3);
      sweep_block(enabled_accesses[entry], RESET_PORT_FIRST, 0, 2);
      sweep_label = $sformatf("after the register-port resets during %s", access_names[entry]);
      check_engine_running();
      check_all_registers();
    end
    $display("register-port resets during TABLE writes");
    sweep_block(SWEEP_TABLE_WRITE, RESET_CSR_PIN, 0, 2);
    sweep_block(SWEEP_TABLE_WRITE, RESET_FRONT_FIRST, 4, 5);
    sweep_block(SWEEP_TABLE_WRITE, RESET_FRONT_FIRST, 0, 3);
    sweep_block(SWEEP_TABLE_WRITE, RESET_PORT_FIRST, 0, 2);
    check_all_registers();

    // check the table words that a partly cleared address reaches
    for (int index = 0; index < 32; index++) begin
      if ((index & ~SWEEP_TABLE_INDEX) == 0 && index != SWEEP_TABLE_INDEX) begin
        check_register(ADDR_TABLE + 16'(index), table_word(index));
      end
    end

    // sweep core resets alone
    foreach (enabled_accesses[entry]) begin
      $display("core resets during %s", access_names[entry]);
      sweep_block(enabled_accesses[entry], RESET_CORE_PIN, 0, 2);
    end
    $display("core resets during TABLE writes");
    sweep_block(SWEEP_TABLE_WRITE, RESET_CORE_PIN, 0, 2);

    // find the access bits that a core reset clears
    find_access_reset_bits();

    // sweep core resets with skew at the answering edge
    $display("core resets with skew during BASE[2] and STATE reads");
    sweep_block(SWEEP_BASE_READ, RESET_CORE_SKEW, 0, 1);
    sweep_block(SWEEP_STATE_READ, RESET_CORE_SKEW, 2, 2);

    // write the words that a partly cleared address reaches
    set_enable(1'b0);
    for (int index = 0; index < 32; index++) begin
      if ((index & ~SWEEP_TABLE_INDEX) == 0 && index != SWEEP_TABLE_INDEX) begin
        write_register(ADDR_TABLE + 16'(index), table_word(index));
      end
    end

    // sweep core resets with skew at the table write edge
    $display("core resets with skew during TABLE writes");
    sweep_block(SWEEP_TABLE_WRITE, RESET_TABLE_SKEW, 0, 2);
    execution_watch_on = 1'b0;

    // check the engine and registers after the last reset
    sweep_label = "after the sweeps";
    set_enable(1'b1);
    check_all_registers();
    check_engine_running();
    $display("%0d reset trials", sweep_trials);
  endtask
