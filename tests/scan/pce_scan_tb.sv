// Scan shift testbench

`timescale 1ns / 1ps

module pce_scan_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 25.0;
  localparam int MAX_CYCLES = 65536;

  logic              clk_core;
  logic              clk_csr;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                trace;
  string             pattern_file;
  string             trace_file;

  pce dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .clk_csr         (clk_csr),
    .rst_csr_n       (1'b1),
    .west_valid      ('0),
    .west_sample     ('0),
    .west_frame      (1'b0),
    .seq_point_start (1'b0),
    .seq_freq_index  ('0),
    .seq_ready       (),
    .seq_locked      (),
    .east_valid      (),
    .east_last       (),
    .east_data       (),
    .east_ready      (1'b0),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        ('0),
    .csr_wdata       ('0),
    .csr_ack         (),
    .csr_error       (),
    .csr_rdata       (),
    .scan_enable     (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run both clocks in phase at the shift rate
  initial begin
    clk_core = 1'b0;
    clk_csr = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk_core = ~clk_core;
      clk_csr = ~clk_csr;
    end
  end

  // shift the pattern and record scan_out after each rising edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR: needs +patterns=FILE +trace=FILE +cycles=N (N <= %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $fwrite(trace, "%b\n", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan tb: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end
    $fclose(trace);
    $display("scan tb: done");
    $finish;
  end

endmodule
