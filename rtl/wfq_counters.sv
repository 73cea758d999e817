// Core registers and counters

module wfq_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        tag_init_done,
  input  logic        heap_init_done,
  output logic        core_ready,
  input  logic [7:0]  accepted,
  input  logic        delivered,
  input  logic [9:0]  occupancy,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [9:0]  req_session,
  input  logic [7:0]  req_weight,
  output logic        req_done,
  output logic [31:0] req_rdata,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_session,
  output logic [7:0]  cmd_weight,
  input  logic        cmd_done,
  input  logic [7:0]  cmd_rdata
);

  localparam logic [3:0] INDEX_WEIGHT    = 4'd3;
  localparam logic [3:0] INDEX_POPPED    = 4'd4;
  localparam logic [3:0] INDEX_OCCUPANCY = 4'd5;

  logic [31:0] accepted_count [8];
  logic [31:0] popped_count;
  logic [9:0]  peak;
  logic [9:0]  peak_now;
  logic        weight_request;
  logic        waiting;
  logic        accepted_read;
  logic [2:0]  accepted_port;
  logic [31:0] counter_value;
  logic [7:0]  accepted_seen;
  logic        delivered_seen;

  // Open the core once both tables are initialized
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= tag_init_done & heap_init_done;
    end
  end

  // Register the transfer strobes, since the port inputs arrive late in the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_seen <= 8'd0;
      delivered_seen <= 1'b0;
    end else begin
      accepted_seen <= accepted;
      delivered_seen <= delivered;
    end
  end

  // Count ingress transfers
  for (genvar port = 0; port < 8; port++) begin : g_accepted
    always_ff @(posedge clk) begin
      if (rst) begin
        accepted_count[port] <= 32'd0;
      end else if (accepted_seen[port]) begin
        accepted_count[port] <= accepted_count[port] + 32'd1;
      end
    end
  end

  // Count egress transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      popped_count <= 32'd0;
    end else if (delivered_seen) begin
      popped_count <= popped_count + 32'd1;
    end
  end

  // Track the peak occupancy
  assign peak_now = (occupancy > peak) ? occupancy : peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= 10'd0;
    end else begin
      peak <= peak_now;
    end
  end

  // Select the counter
  assign accepted_read = req_index[3];
  assign accepted_port = req_index[2:0];

  always_comb begin
    if (req_index == INDEX_POPPED) begin
      counter_value = popped_count;
    end else if (req_index == INDEX_OCCUPANCY) begin
      counter_value = {6'd0, peak_now, 6'd0, occupancy};
    end else if (accepted_read) begin
      counter_value = accepted_count[accepted_port];
    end else begin
      counter_value = 32'd0;
    end
  end

  // Pass a weight access to the tag unit and answer a counter at once
  assign weight_request = req_valid & (req_index == INDEX_WEIGHT);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      waiting   <= 1'b0;
      req_done  <= 1'b0;
    end else begin
      cmd_valid <= weight_request;
      waiting   <= weight_request | (waiting & ~cmd_done);
      req_done  <= (req_valid & ~weight_request) | (waiting & cmd_done);
    end
  end

  always_ff @(posedge clk) begin
    if (weight_request) begin
      cmd_write   <= req_write;
      cmd_session <= req_session;
      cmd_weight  <= req_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_rdata <= counter_value;
    end else if (waiting & cmd_done) begin
      req_rdata <= {24'd0, cmd_rdata};
    end
  end

endmodule
