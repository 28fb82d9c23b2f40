// Register port

module pce_csr (
  input  logic         clk_csr,
  input  logic         rst_csr_n,
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_rdata,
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

  logic        front_reset_n;
  logic        port_reset_n;
  logic        port_clear;
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_level;
  logic        response_error;
  logic [31:0] response_read_data;

  // synchronize the register-port reset into clk_csr
  pce_reset_sync u_front_reset (
    .clk         (clk_csr),
    .reset_n_in  (rst_csr_n),
    .test_mode   (test_mode),
    .reset_n_out (front_reset_n)
  );

  // The core half of the register-port reset is synchronized at assertion
  // and at release, and clears the core side synchronously, so that the
  // request synchronizer, the acknowledge and the response fall together at
  // one clk_core edge.
  pce_sync_clear u_port_reset (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (rst_csr_n),
    .q     (port_reset_n)
  );

  assign port_clear = ~port_reset_n;

  pce_csr_front u_front (
    .clk                (clk_csr),
    .reset_n            (front_reset_n),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_error          (csr_error),
    .csr_rdata          (csr_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  pce_register_file u_register_file (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .port_clear          (port_clear),
    .scan_enable         (scan_enable),
    .request_level       (request_level),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge_level   (acknowledge_level),
    .response_error      (response_error),
    .response_read_data  (response_read_data),
    .enable              (enable),
    .enable_next         (enable_next),
    .dwell               (dwell),
    .kp                  (kp),
    .ki                  (ki),
    .drift_source        (drift_source),
    .lock_threshold      (lock_threshold),
    .result_shift        (result_shift),
    .base                (base),
    .step                (step),
    .drift_gain          (drift_gain),
    .resync              (resync),
    .clear_partial_beats (clear_partial_beats),
    .clear_align_errors  (clear_align_errors),
    .state_busy          (state_busy),
    .aligned             (aligned),
    .point_running       (point_running),
    .point_queued        (point_queued),
    .partial_beats       (partial_beats),
    .align_errors        (align_errors),
    .table_strobe        (table_strobe),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .state_strobe        (state_strobe),
    .state_write         (state_write),
    .state_port          (state_port),
    .state_index         (state_index),
    .state_high          (state_high),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data)
  );

endmodule
