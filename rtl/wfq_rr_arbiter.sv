// Round-robin arbiter

module wfq_rr_arbiter #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] request,
  input  logic             slot_open,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] candidates;
  logic [PORTS-1:0] first;

  // Prefer the ports after the last grant, then wrap to port 0
  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign first = candidates & (~candidates + 1'b1);
  assign grant = slot_open ? first : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
