// Register file and memory access

module pce_register_file (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_clear,
  input  logic         scan_enable,
  input  logic         request_level,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  output logic         acknowledge_level,
  output logic         response_error,
  output logic [31:0]  response_read_data,
  output logic         enable,
  output logic         enable_next,
  output logic [15:0]  dwell,
  output logic [4:0]   kp,
  output logic [4:0]   ki,
  output logic [1:0]   drift_source,
  output logic [31:0]  lock_threshold,
  output logic [4:0]   result_shift,
  output logic [127:0] base,
  output logic [127:0] step,
  output logic [63:0]  drift_gain,
  output logic         resync,
  output logic         clear_partial_beats,
  output logic         clear_align_errors,
  input  logic         state_busy,
  input  logic         aligned,
  input  logic         point_running,
  input  logic         point_queued,
  input  logic [15:0]  partial_beats,
  input  logic [15:0]  align_errors,
  output logic         table_strobe,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic [31:0]  table_read_data,
  output logic         state_strobe,
  output logic         state_write,
  output logic [1:0]   state_port,
  output logic [8:0]   state_index,
  output logic         state_high,
  output logic [31:0]  state_write_data,
  input  logic [63:0]  state_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5043_4501;

  localparam logic [4:0] ID_INDEX = 5'h00;
  localparam logic [4:0] CONTROL_INDEX = 5'h01;
  localparam logic [4:0] STATUS_INDEX = 5'h02;
  localparam logic [4:0] PARTIAL_BEATS_INDEX = 5'h03;
  localparam logic [4:0] ALIGN_ERRORS_INDEX = 5'h04;
  localparam logic [4:0] DWELL_INDEX = 5'h08;
  localparam logic [4:0] LOOP_GAINS_INDEX = 5'h09;
  localparam logic [4:0] DRIFT_SOURCE_INDEX = 5'h0A;
  localparam logic [4:0] LOCK_THRESHOLD_INDEX = 5'h0B;
  localparam logic [4:0] RESULT_SHIFT_INDEX = 5'h0C;

  logic        request_sync;
  logic        answer_pending;
  logic        core_running;
  logic        memory_busy;
  logic        start;
  logic [4:0]  register_index;
  logic [1:0]  word_index;
  logic        in_register_page;
  logic        in_table;
  logic        in_state;
  logic        memory_access;
  logic        register_mapped;
  logic        register_read_only;
  logic        register_config;
  logic [31:0] register_value;
  logic        dwell_invalid;
  logic        shift_invalid;
  logic        value_invalid;
  logic        memory_locked;
  logic        refused;
  logic        register_done;
  logic        register_write;
  logic        config_write;
  logic        memory_start;
  logic        config_clock_enable;
  logic        config_clk;
  logic [1:0]  memory_wait;
  logic        memory_done;
  logic        access_write;
  logic [12:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] memory_value;

  // synchronize the request level; the register-port reset clears both
  // stages at the edge that clears the acknowledge
  pce_sync_clear u_request_sync (
    .clk   (clk),
    .clear (port_clear),
    .d     (request_level),
    .q     (request_sync)
  );

  // Start nothing in the first cycle after a core reset, so that a request
  // pending across the reset runs once against the reset register values.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // start an access
  assign memory_busy = table_strobe | state_strobe | memory_wait[0] | memory_wait[1];
  assign start = request_sync & ~acknowledge_level & ~answer_pending & ~memory_busy & core_running;

  // decode the address
  assign register_index = request_address[4:0];
  assign word_index = request_address[1:0];
  assign in_register_page = request_address[15:5] == 11'd0;
  assign in_table = request_address[15:8] == 8'h01;
  assign in_state = request_address[15:12] == 4'h1;
  assign memory_access = in_table | in_state;

  // look up the register
  always_comb begin
    register_mapped = 1'b1;
    register_read_only = 1'b0;
    register_config = 1'b1;
    register_value = '0;
    casez (register_index)
      ID_INDEX: begin
        register_read_only = 1'b1;
        register_config = 1'b0;
        register_value = IDENTIFIER;
      end
      CONTROL_INDEX: begin
        register_value = {31'd0, enable};
      end
      STATUS_INDEX: begin
        register_read_only = 1'b1;
        register_config = 1'b0;
        register_value = {28'd0, point_queued, point_running, aligned, state_busy};
      end
      PARTIAL_BEATS_INDEX: begin
        register_config = 1'b0;
        register_value = {16'd0, partial_beats};
      end
      ALIGN_ERRORS_INDEX: begin
        register_config = 1'b0;
        register_value = {16'd0, align_errors};
      end
      DWELL_INDEX: begin
        register_value = {16'd0, dwell};
      end
      LOOP_GAINS_INDEX: begin
        register_value = {19'd0, ki, 3'd0, kp};
      end
      DRIFT_SOURCE_INDEX: begin
        register_value = {30'd0, drift_source};
      end
      LOCK_THRESHOLD_INDEX: begin
        register_value = lock_threshold;
      end
      RESULT_SHIFT_INDEX: begin
        register_value = {27'd0, result_shift};
      end
      5'b100??: begin
        for (int word = 0; word < 4; word++) begin
          if (word_index == 2'(word)) begin
            register_value = base[32*word +: 32];
          end
        end
      end
      5'b101??: begin
        for (int word = 0; word < 4; word++) begin
          if (word_index == 2'(word)) begin
            register_value = step[32*word +: 32];
          end
        end
      end
      5'b110??: begin
        for (int word = 0; word < 4; word++) begin
          if (word_index == 2'(word)) begin
            register_value = {16'd0, drift_gain[16*word +: 16]};
          end
        end
      end
      default: begin
        register_mapped = 1'b0;
        register_config = 1'b0;
      end
    endcase
  end

  // check written values
  assign dwell_invalid = request_write_data[0] | (request_write_data < 32'd16) | (request_write_data > 32'd65534);
  assign shift_invalid = request_write_data > 32'd16;
  assign value_invalid = ((register_index == DWELL_INDEX) & dwell_invalid) | ((register_index == RESULT_SHIFT_INDEX) & shift_invalid);

  // refuse the access
  assign memory_locked = (in_table & enable) | (in_state & (enable | state_busy));
  assign refused = (in_register_page & ~register_mapped)
                 | (in_register_page & request_write & (register_read_only | value_invalid))
                 | (~in_register_page & ~memory_access)
                 | memory_locked;

  // classify the started access
  assign register_done = start & (refused | ~memory_access);
  assign register_write = start & request_write & ~refused & ~memory_access;
  assign config_write = register_write & register_config;
  assign memory_start = start & ~refused & memory_access;

  // Keep the configuration clock running while the core is in reset, so that
  // the reset is taken even when the reset net itself shows no falling edge.
  assign config_clock_enable = config_write | ~core_running;

  pce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  // configuration registers
  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      dwell <= 16'd16;
      kp <= 5'd4;
      ki <= 5'd10;
      drift_source <= 2'd0;
      lock_threshold <= 32'h0100_0000;
      result_shift <= 5'd0;
      base <= {4{32'h4000_0000}};
      step <= '0;
      drift_gain <= {4{16'h1000}};
    end else if (config_write) begin
      casez (register_index)
        CONTROL_INDEX: begin
          enable <= request_write_data[0];
        end
        DWELL_INDEX: begin
          dwell <= request_write_data[15:0];
        end
        LOOP_GAINS_INDEX: begin
          kp <= request_write_data[4:0];
          ki <= request_write_data[12:8];
        end
        DRIFT_SOURCE_INDEX: begin
          drift_source <= request_write_data[1:0];
        end
        LOCK_THRESHOLD_INDEX: begin
          lock_threshold <= request_write_data;
        end
        RESULT_SHIFT_INDEX: begin
          result_shift <= request_write_data[4:0];
        end
        5'b100??: begin
          for (int word = 0; word < 4; word++) begin
            if (word_index == 2'(word)) begin
              base[32*word +: 32] <= request_write_data;
            end
          end
        end
        5'b101??: begin
          for (int word = 0; word < 4; word++) begin
            if (word_index == 2'(word)) begin
              step[32*word +: 32] <= request_write_data;
            end
          end
        end
        5'b110??: begin
          for (int word = 0; word < 4; word++) begin
            if (word_index == 2'(word)) begin
              drift_gain[16*word +: 16] <= request_write_data[15:0];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ENABLE as it will be after this edge
  assign enable_next = (config_write && register_index == CONTROL_INDEX) ? request_write_data[0] : enable;

  // issue the write pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resync <= 1'b0;
      clear_partial_beats <= 1'b0;
      clear_align_errors <= 1'b0;
    end else begin
      resync <= register_write & (register_index == CONTROL_INDEX) & request_write_data[1];
      clear_partial_beats <= register_write & (register_index == PARTIAL_BEATS_INDEX);
      clear_align_errors <= register_write & (register_index == ALIGN_ERRORS_INDEX);
    end
  end

  // strobe a table or state access and wait for its read data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_strobe <= 1'b0;
      state_strobe <= 1'b0;
      memory_wait <= 2'd0;
    end else begin
      table_strobe <= memory_start & in_table;
      state_strobe <= memory_start & in_state;
      memory_wait <= {memory_wait[0], table_strobe | state_strobe};
    end
  end

  // Hold the memory access. These registers take no reset, since the strobes
  // qualify them: the table SRAMs keep their words through a core reset, and a
  // core reset that meets the edge at which they take a write leaves its
  // address and data whole, so the write reaches only its own word.
  always_ff @(posedge clk) begin
    if (memory_start) begin
      access_write <= request_write;
      access_address <= request_address[12:0];
      access_write_data <= request_write_data;
    end
  end

  // drive the memory ports
  assign table_write = access_write;
  assign table_address = access_address[7:0];
  assign table_write_data = access_write_data;
  assign state_write = access_write;
  assign state_port = access_address[11:10];
  assign state_index = access_address[9:1];
  assign state_high = access_address[0];
  assign state_write_data = access_write_data;

  // select the memory read data
  always_comb begin
    if (access_write) begin
      memory_value = '0;
    end else if (access_address[12]) begin
      memory_value = state_high ? state_read_data[63:32] : state_read_data[31:0];
    end else begin
      memory_value = table_read_data;
    end
  end

  assign memory_done = memory_wait[1];

  // The response is taken at the edge that executes a register access or
  // ends a memory access, and the acknowledge rises at the next edge only if
  // the core is still out of reset. A core reset that clears the response's
  // sources near the capture edge has cleared core_running by the next edge,
  // so a response that the reset may have mixed is not acknowledged, and the
  // request runs again after the reset. The register-port reset clears all
  // of this synchronously; a core reset clears none of it, so an access
  // acknowledged before a core reset completes with its own data.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      answer_pending <= 1'b0;
      response_error <= 1'b0;
      response_read_data <= '0;
    end else begin
      answer_pending <= register_done | memory_done;
      if (register_done) begin
        response_error <= refused;
        response_read_data <= (refused | request_write) ? 32'd0 : register_value;
      end else if (memory_done) begin
        response_error <= 1'b0;
        response_read_data <= memory_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      acknowledge_level <= 1'b0;
    end else if (answer_pending && core_running) begin
      acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  // check the held request
  held_request_stable : assert property (@(posedge clk)
    !(request_sync && $past(request_sync))
    || ({request_write, request_address, request_write_data}
        == $past({request_write, request_address, request_write_data})));

  // check the held response
  held_response_stable : assert property (@(posedge clk)
    !(acknowledge_level && $past(acknowledge_level))
    || ({response_error, response_read_data} == $past({response_error, response_read_data})));

  // check the memory strobes
  table_strobe_disabled : assert property (@(posedge clk) !(table_strobe && enable));
  state_strobe_idle : assert property (@(posedge clk) !(state_strobe && (enable || state_busy)));

endmodule
