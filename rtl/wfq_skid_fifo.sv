// Ingress skid FIFO

module wfq_skid_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             accepted,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] NEARLY_FULL_COUNT = COUNT_BITS'(DEPTH - 1);

  logic                  ready_q;
  logic                  push;
  logic [COUNT_BITS-1:0] count;
  logic                  full;
  logic                  nearly_full;
  logic                  several;
  logic                  full_next;
  logic                  not_empty_next;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [WIDTH-1:0]      storage [DEPTH];

  // Close the port from the first cycle of a reset
  assign push_ready = ready_q & ~rst;
  assign push = push_valid & push_ready;
  assign accepted = push;

  // Predict the fill level after this edge
  assign full = (count == FULL_COUNT);
  assign nearly_full = (count == NEARLY_FULL_COUNT);
  assign several = (count > COUNT_BITS'(1));
  assign full_next = full ? ~pop : (nearly_full & push & ~pop);
  assign not_empty_next = push | several | (not_empty & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      not_empty <= 1'b0;
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      ready_q <= enable & ~full_next;
      not_empty <= not_empty_next;
      if (push & ~pop) begin
        count <= count + 1'b1;
      end
      if (pop & ~push) begin
        count <= count - 1'b1;
      end
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end
  end

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign write = push & (write_index == INDEX_BITS'(entry));

    wfq_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  assign head = storage[read_index];

endmodule
