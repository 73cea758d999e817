// Register access crossing

module wfq_cdc (
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        f_start,
  input  logic        f_write,
  input  logic [3:0]  f_index,
  input  logic [9:0]  f_session,
  input  logic [7:0]  f_weight,
  output logic        f_idle,
  output logic        f_done,
  output logic [31:0] f_rdata,
  output logic        f_abort,
  output logic        f_core_ready,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        c_core_ready,
  output logic        c_req_valid,
  output logic        c_req_write,
  output logic [3:0]  c_req_index,
  output logic [9:0]  c_req_session,
  output logic [7:0]  c_req_weight,
  input  logic        c_req_done,
  input  logic [31:0] c_req_rdata
);

  logic [1:0]  start_delay;
  logic        request;
  logic        payload_write;
  logic [3:0]  payload_index;
  logic [9:0]  payload_session;
  logic [7:0]  payload_weight;
  logic        f_acknowledge;
  logic        c_request;
  logic        c_request_last;
  logic        c_request_rise;
  logic        acknowledge;
  logic [31:0] response;

  // Load the payload when a request starts
  // It has no reset, so a fabric reset never changes it under the core.
  always_ff @(posedge hclk) begin
    if (f_start) begin
      payload_write   <= f_write;
      payload_index   <= f_index;
      payload_session <= f_session;
      payload_weight  <= f_weight;
    end
  end

  // Raise the request two edges after the start and drop it on the answer
  // The payload was sampled from the bus at the start. The reset synchronizer
  // shows only two edges later whether hresetn was high at that edge, so a
  // start that the fabric reset catches by then never reaches the core.
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      start_delay <= 2'b00;
    end else begin
      start_delay <= {start_delay[0], f_start};
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      request <= 1'b0;
    end else if (start_delay[1]) begin
      request <= 1'b1;
    end else if (f_done | f_abort) begin
      request <= 1'b0;
    end
  end

  // Synchronize the acknowledge
  // Its reset value of 1 holds off a new request after a fabric reset until
  // the core has finished the one it had and the acknowledge is seen low.
  wfq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (acknowledge),
    .q   (f_acknowledge)
  );

  // Synchronize CORE_READY
  // It is not reset, so an access in the first cycle after a fabric reset
  // sees the true state of the core.
  wfq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (c_core_ready),
    .q   (f_core_ready)
  );

  // Finish the handshake on the fabric side
  assign f_idle  = ~request & ~f_acknowledge;
  assign f_done  = request & f_acknowledge;
  assign f_abort = request & ~f_acknowledge & ~f_core_ready;
  assign f_rdata = response;

  // Synchronize the request
  // Both flops reset to 1, so a request that is already high when the core
  // leaves reset makes no rising edge.
  wfq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (request),
    .q   (c_request)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c_request_last <= 1'b1;
    end else begin
      c_request_last <= c_request;
    end
  end

  assign c_request_rise = c_request & ~c_request_last;

  // Take the payload one edge after the synchronized request shows high
  // The crossing's data path is bounded to one core period, so the payload
  // has settled by then.
  always_ff @(posedge clk) begin
    if (c_request_rise) begin
      c_req_write   <= payload_write;
      c_req_index   <= payload_index;
      c_req_session <= payload_session;
      c_req_weight  <= payload_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c_req_valid <= 1'b0;
    end else begin
      c_req_valid <= c_request_rise & c_core_ready;
    end
  end

  // Hold the response until the request falls
  always_ff @(posedge clk) begin
    if (c_req_done & c_request) begin
      response <= c_req_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else if (c_req_done & c_request) begin
      acknowledge <= 1'b1;
    end else if (~c_request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
