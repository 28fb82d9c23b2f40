// Reset four-state testbench

`timescale 1ns / 1ps

module pce_xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real CSR_PERIOD = 20.0;
  localparam int SETTLE_EDGES = 4;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 600;
  localparam int ENABLED_CYCLES = 200;
  localparam int ACCESS_TIMEOUT = 100;
  localparam logic [31:0] ID_VALUE = 32'h5043_4501;

  logic        clk_core = 1'b0;
  logic        clk_csr = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_csr_n = 1'b1;
  logic [3:0]  west_valid = '0;
  logic [55:0] west_sample = '0;
  logic        west_frame = 1'b0;
  logic        seq_point_start = 1'b0;
  logic [8:0]  seq_freq_index = '0;
  logic        east_ready = 1'b1;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        seq_ready;
  logic [3:0]  seq_locked;
  logic        east_valid;
  logic        east_last;
  logic [63:0] east_data;
  logic        csr_ack;
  logic        csr_error;
  logic [31:0] csr_rdata;
  logic [8:0]  scan_out;

  bit          check_core = 1'b0;
  bit          check_csr = 1'b0;
  int          core_checks = 0;
  int          csr_checks = 0;

  pce dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_csr         (clk_csr),
    .rst_csr_n       (rst_csr_n),
    .west_valid      (west_valid),
    .west_sample     (west_sample),
    .west_frame      (west_frame),
    .seq_point_start (seq_point_start),
    .seq_freq_index  (seq_freq_index),
    .seq_ready       (seq_ready),
    .seq_locked      (seq_locked),
    .east_valid      (east_valid),
    .east_last       (east_last),
    .east_data       (east_data),
    .east_ready      (east_ready),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_error       (csr_error),
    .csr_rdata       (csr_rdata),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CSR_PERIOD / 2.0) clk_csr = ~clk_csr;

  task automatic fail(input string signal);
    $display("XCHECK FAIL: %s at %t", signal, $realtime);
    $finish;
  endtask

  // check core outputs at every rising edge once settled
  always @(posedge clk_core) begin
    if (check_core) begin
      core_checks++;
      if ((^seq_ready) === 1'bx) fail("seq_ready");
      if ((^seq_locked) === 1'bx) fail($sformatf("seq_locked = %b", seq_locked));
      if ((^east_valid) === 1'bx) fail("east_valid");
      if ((^east_last) === 1'bx) fail("east_last");
      if ((^scan_out[7:0]) === 1'bx) fail($sformatf("scan_out = %b", scan_out));
    end
  end

  // check register-port outputs at every rising clk_csr edge once settled
  always @(posedge clk_csr) begin
    if (check_csr) begin
      csr_checks++;
      if ((^csr_ack) === 1'bx) fail("csr_ack");
      if ((^csr_error) === 1'bx) fail("csr_error");
      if ((^scan_out[8]) === 1'bx) fail($sformatf("scan_out = %b", scan_out));
    end
  end

  // Drive the request one nanosecond after the edge to keep clear of the sampling edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge clk_csr);
    #1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      @(posedge clk_csr);
      #1;
      waited++;
      if (waited > ACCESS_TIMEOUT) fail($sformatf("csr_ack never rose for address 0x%04h", address));
    end
    read_data = csr_rdata;
    error = csr_error;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(posedge clk_csr);
      #1;
      waited++;
      if (waited > ACCESS_TIMEOUT) fail($sformatf("csr_ack never fell for address 0x%04h", address));
    end
    $display("xcheck: %0s 0x%04h gave data 0x%08h, error %b at %t", write ? "write" : "read", address,
             read_data, error, $realtime);
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    access(write, address, data, read_data, error);
    if (error !== expected_error || (!write && !error && read_data !== expected)) begin
      fail($sformatf("csr_rdata 0x%08h, csr_error %b for address 0x%04h", read_data, error, address));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: inputs known from time 0, resets inactive");
    repeat (3) @(posedge clk_csr);

    // pulse both resets away from the clock edges
    #3.1;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    $display("xcheck: both resets asserted at %t", $realtime);
    repeat (RESET_CYCLES) @(posedge clk_csr);
    #2.3;
    rst_core_n = 1'b1;
    #5.9;
    rst_csr_n = 1'b1;
    $display("xcheck: both resets released at %t", $realtime);

    // start checking each domain after four of its own edges
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk_core);
        check_core = 1'b1;
        $display("xcheck: checking clk_core outputs from %t", $realtime);
      end
      begin
        repeat (SETTLE_EDGES) @(posedge clk_csr);
        check_csr = 1'b1;
        $display("xcheck: checking clk_csr outputs from %t", $realtime);
      end
    join

    // idle through the state memory clear
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d core cycles idle after reset, seq_ready %b", IDLE_CYCLES, seq_ready);

    // access the registers
    expect_access(1'b0, 16'h0000, '0, ID_VALUE, 1'b0);
    expect_access(1'b1, 16'h0008, 32'd17, '0, 1'b1);
    expect_access(1'b1, 16'h0001, 32'd1, '0, 1'b0);
    expect_access(1'b0, 16'h0001, '0, 32'd1, 1'b0);
    expect_access(1'b0, 16'h0005, '0, '0, 1'b1);

    // run enabled
    repeat (ENABLED_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d core cycles enabled, seq_ready %b", ENABLED_CYCLES, seq_ready);

    $display("xcheck: %0d clk_core and %0d clk_csr edges checked", core_checks, csr_checks);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
