// Heap level in flops

module wfq_heap_flop_level #(
  parameter  int LEVEL = 1,
  parameter  int GROUP = 2,
  localparam int NODES = 1 << LEVEL,
  localparam int NODE_BITS = LEVEL > 0 ? LEVEL : 1,
  localparam int COUNT_BITS = 10 - LEVEL,
  localparam int GROUPS = NODES / GROUP,
  localparam int INDEX_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               write_enable,
  input  logic [NODE_BITS-1:0]               write_node,
  input  logic [41:0]                        write_entry,
  input  logic [COUNT_BITS-1:0]              write_count,
  input  logic [INDEX_BITS-1:0]              read_index,
  output logic [GROUP-1:0][42:0]             read_items,
  output logic [GROUP-1:0][COUNT_BITS-1:0]   read_counts
);

  logic [NODES-1:0][41:0]           entries;
  logic [NODES-1:0][COUNT_BITS-1:0] counts;

  // Store each node behind its own clock gate
  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic enable;
    logic gated_clk;

    assign enable = rst | (write_enable & (NODES == 1 || write_node == NODE_BITS'(node)));

    wfq_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [COUNT_BITS-1:0] count;
    logic [41:0]           entry;

    // Reset only the counts, which empties every subtree
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        count <= '1;
      end else begin
        count <= write_count;
      end
      entry <= write_entry;
    end

    assign counts[node] = count;
    assign entries[node] = entry;
  end

  // Read a group of neighbouring nodes, a count of all ones marking an empty subtree
  for (genvar member = 0; member < GROUP; member++) begin : g_read
    logic [COUNT_BITS-1:0] count;
    logic [41:0]           entry;

    if (GROUPS > 1) begin : g_select
      assign count = counts[read_index * GROUP + member];
      assign entry = entries[read_index * GROUP + member];
    end else begin : g_fixed
      assign count = counts[member];
      assign entry = entries[member];
    end

    assign read_counts[member] = count;
    assign read_items[member] = {count != '1, entry};
  end

endmodule
