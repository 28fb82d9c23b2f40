// Register port front end

module pce_csr_front (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_level,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic acknowledge_sync;
  logic take_request;
  logic take_response;

  // synchronize the core acknowledge
  pce_sync u_acknowledge_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (acknowledge_level),
    .q       (acknowledge_sync)
  );

  // A new request waits until the core has dropped the previous acknowledge.
  assign take_request = csr_req & ~request_level & ~csr_ack & ~acknowledge_sync;
  assign take_response = request_level & acknowledge_sync;

  // raise and drop the request level
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_level <= 1'b0;
    end else if (take_request) begin
      request_level <= 1'b1;
    end else if (take_response) begin
      request_level <= 1'b0;
    end
  end

  // Hold the request for the core. The request level qualifies these
  // registers, so they take no reset: a reset of this domain alone must not
  // change what the core may be reading at that moment.
  always_ff @(posedge clk) begin
    if (take_request) begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_write_data <= csr_wdata;
    end
  end

  // acknowledge the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      csr_ack <= 1'b0;
    end else if (take_response) begin
      csr_ack <= 1'b1;
    end else if (!csr_req) begin
      csr_ack <= 1'b0;
    end
  end

  // take the held response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else if (take_response) begin
      csr_error <= response_error;
      csr_rdata <= response_read_data;
    end
  end

  // check the held request
  held_request_stable : assert property (@(posedge clk)
    !(request_level && $past(request_level))
    || ({request_write, request_address, request_write_data}
        == $past({request_write, request_address, request_write_data})));

  // check the core response
  held_response_stable : assert property (@(posedge clk)
    !(acknowledge_sync && $past(acknowledge_sync))
    || ({response_error, response_read_data} == $past({response_error, response_read_data})));

endmodule
