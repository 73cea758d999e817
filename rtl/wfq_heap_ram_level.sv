// Heap level in a macro pair

module wfq_heap_ram_level #(
  parameter  int LEVEL = 6,
  localparam int ROW_BITS = LEVEL - 1,
  localparam int COUNT_BITS = 10 - LEVEL
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  init,
  input  logic [7:0]            init_row,
  input  logic                  read_enable,
  input  logic [ROW_BITS-1:0]   read_row,
  input  logic                  write_enable,
  input  logic [LEVEL-1:0]      write_node,
  input  logic [41:0]           write_entry,
  input  logic [COUNT_BITS-1:0] write_count,
  output logic [1:0][42:0]      read_items,
  output logic [1:0][COUNT_BITS-1:0] read_counts
);

  localparam int WORD_BITS = LEVEL == 6 ? 46 : 64;
  localparam int ADDRESS_BITS = LEVEL == 6 ? 5 : (LEVEL == 9 ? 8 : 7);

  logic                  write_valid;
  logic                  write_side;
  logic [ROW_BITS-1:0]   write_row;
  logic [WORD_BITS-1:0]  write_word;
  logic [1:0]            forward;
  logic [WORD_BITS-1:0]  empty_word;
  logic [WORD_BITS-1:0]  wdata;
  logic [ADDRESS_BITS-1:0] address;
  logic [1:0]            ce;
  logic [1:0]            we;
  logic [1:0][WORD_BITS-1:0] rdata;

  // Hold the step's write for the next cycle, which is the write slot
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
    write_side <= write_node[0];
    write_row <= write_node[LEVEL-1:1];
    write_word <= WORD_BITS'({write_count, write_entry});
  end

  // Find a cycle early whether the read data must take the pending write of
  // the operation ahead, for the row just read
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      forward[side] <= write_enable & (write_node[0] == side[0]) & (write_node[LEVEL-1:1] == read_row);
    end
  end

  // Clear to a free count of the whole subtree
  assign empty_word = WORD_BITS'({{COUNT_BITS{1'b1}}, 42'd0});

  // Share one port between the read slot, the write slot and the clearing
  assign wdata = init ? empty_word : write_word;
  always_comb begin
    if (init) begin
      address = ADDRESS_BITS'(init_row);
    end else if (write_valid) begin
      address = ADDRESS_BITS'(write_row);
    end else begin
      address = ADDRESS_BITS'(read_row);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [WORD_BITS-1:0] word;

    assign we[side] = init | (write_valid & (write_side == side[0]));
    assign ce[side] = we[side] | read_enable;

    if (LEVEL == 6) begin : g_32x46
      wfq_sram_32x46 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (ce[side]),
        .we        (we[side]),
        .addr      (address),
        .wdata     (wdata),
        .rdata     (rdata[side])
      );
    end else if (LEVEL == 9) begin : g_256x64
      wfq_sram_256x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (ce[side]),
        .we        (we[side]),
        .addr      (address),
        .wdata     (wdata),
        .rdata     (rdata[side])
      );
    end else begin : g_128x64
      wfq_sram_128x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (ce[side]),
        .we        (we[side]),
        .addr      (address),
        .wdata     (wdata),
        .rdata     (rdata[side])
      );
    end

    assign word = forward[side] ? write_word : rdata[side];
    assign read_counts[side] = word[42 +: COUNT_BITS];
    assign read_items[side] = {word[42 +: COUNT_BITS] != '1, word[41:0]};
  end

endmodule
