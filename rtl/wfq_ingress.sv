// Ingress ports and arbiter

module wfq_ingress #(
  parameter int SKID_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [7:0]   in_valid,
  output logic [7:0]   in_ready,
  input  logic [255:0] in_desc,
  input  logic         slot_open,
  output logic         grant_valid,
  output logic [31:0]  grant_desc,
  output logic [7:0]   accepted
);

  localparam int PORTS = 8;

  logic [PORTS-1:0] not_empty;
  logic [PORTS-1:0] grant;
  logic [31:0]      head [PORTS];
  logic [31:0]      selected;

  // Skid FIFOs
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    wfq_skid_fifo #(
      .DEPTH (SKID_DEPTH),
      .WIDTH (32)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (enable),
      .push_valid (in_valid[port]),
      .push_ready (in_ready[port]),
      .push_data  (in_desc[32*port +: 32]),
      .accepted   (accepted[port]),
      .pop        (grant[port]),
      .not_empty  (not_empty[port]),
      .head       (head[port])
    );
  end

  wfq_rr_arbiter #(
    .PORTS (PORTS)
  ) u_arbiter (
    .clk       (clk),
    .rst       (rst),
    .request   (not_empty),
    .slot_open (slot_open),
    .grant     (grant)
  );

  // Select the granted head
  always_comb begin
    selected = '0;
    for (int port = 0; port < PORTS; port++) begin
      selected = selected | ({32{grant[port]}} & head[port]);
    end
  end

  // Grant register, stage T0 of the tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= (grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      grant_desc <= selected;
    end
  end

endmodule
