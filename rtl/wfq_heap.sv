// Pipelined min-heap of 1,023 entries

module wfq_heap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ins_valid,
  input  logic [31:0] ins_tag,
  input  logic [9:0]  ins_handle,
  input  logic        pop_room,
  output logic        pop_valid,
  output logic [31:0] pop_tag,
  output logic [9:0]  pop_handle,
  output logic [9:0]  occupancy,
  output logic        init_done
);

  logic        slot;
  logic [7:0]  init_row;
  logic        held_valid;
  logic [41:0] held_entry;
  logic        pending;
  logic [42:0] pending_item;
  logic        open;
  logic        root_first;
  logic [42:0] root_item;
  logic [9:0]  root_count;

  // Operation arriving at the step of each flop level
  logic                  op_valid [4];
  logic                  op_insert [4];
  logic                  op_delete [4];
  logic [8:0]            op_node [4];
  logic [42:0]           op_entry [4];
  logic [42:0]           op_value [4];
  logic [9:0]            op_count [4];

  // Operation leaving level 3 for the level-4 stage
  logic                  down_valid;
  logic                  down_insert;
  logic                  down_delete;
  logic [3:0]            down_node;
  logic [42:0]           down_entry;
  logic [42:0]           down_value;
  logic [5:0]            down_count;

  // Step results of the flop levels
  logic [3:0]            step_entry_first;
  logic [3:0][42:0]      step_write_item;
  logic [3:0][9:0]       step_write_count;
  logic [3:0]            step_side;
  logic [3:0]            step_going;
  logic [3:0][42:0]      step_next_entry;
  logic [3:0][42:0]      step_next_value;
  logic [3:0][9:0]       step_next_count;

  // Flop level ports
  logic [5:0]            level_write_enable;
  logic [5:0][8:0]       level_write_node;
  logic [5:0][41:0]      level_write_entry;
  logic [5:0][9:0]       level_write_count;
  logic [5:0][3:0][42:0] level_items;
  logic [5:0][3:0][9:0]  level_counts;

  // Operations of levels 4 to 9, waiting for their children and ready to step
  logic [9:4]            waiting_valid;
  logic [9:4]            waiting_insert;
  logic [9:4]            waiting_delete;
  logic [9:4][8:0]       waiting_node;
  logic [9:4]            ready_valid;
  logic [9:4]            ready_insert;
  logic [9:4]            ready_delete;
  logic [9:4][8:0]       ready_node;
  logic [9:4][42:0]      ready_entry;
  logic [9:4][42:0]      ready_value;
  logic [9:4][42:0]      ready_carry;
  logic [9:4][42:0]      ready_first;
  logic [9:4][42:0]      ready_second;
  logic [9:4]            ready_linked;
  logic [9:4]            ready_link_side;
  logic [9:4]            ready_insert_side;
  logic [9:4][4:0]       ready_left_count;
  logic [9:4][4:0]       ready_right_count;
  logic [9:4][5:0]       ready_write_count;

  // Chain results
  logic [9:4][42:0]      chain_write_item;
  logic [8:4]            chain_side;
  logic [8:4]            chain_going;
  logic [8:4][42:0]      chain_next_entry;
  logic [8:4][42:0]      chain_next_value;

  // Macro level read data
  logic [9:6][1:0][42:0] ram_items;
  logic [9:6][1:0][3:0]  ram_counts;

  // Alternate root slots with the cycles between them, and clear the macros
  // for 256 cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
      init_row <= '0;
      init_done <= 1'b0;
    end else begin
      slot <= ~slot;
      if (!init_done) begin
        init_row <= init_row + 1'b1;
        init_done <= init_row == 8'hFF;
      end
    end
  end

  // Hold an insert that arrives between slots
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= ins_valid & ~slot;
    end
    held_entry <= {ins_tag, ins_handle};
  end

  assign pending = held_valid | ins_valid;
  assign pending_item = {1'b1, held_valid ? held_entry : {ins_tag, ins_handle}};
  assign open = slot & init_done & ~rst;

  // Choose the root operation. A replace earlier than the root pops its own entry.
  assign root_item = level_items[0][0];
  assign root_count = level_counts[0][0];
  assign op_insert[0] = pending & ~pop_room;
  assign op_delete[0] = ~pending;
  assign op_entry[0] = pending ? pending_item : '0;
  assign op_value[0] = root_item;
  assign op_count[0] = root_count;
  assign op_node[0] = '0;
  assign op_valid[0] = open & (pending ? (~pop_room | ~root_first) : (pop_room & root_item[42]));

  // Pop in the slot
  assign pop_valid = open & pop_room & (pending | root_item[42]);
  assign pop_tag = (pending & root_first) ? pending_item[41:10] : root_item[41:10];
  assign pop_handle = (pending & root_first) ? pending_item[9:0] : root_item[9:0];

  // Count entries held, the pending insert included
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {9'd0, ins_valid} - {9'd0, pop_valid};
    end
  end

  // Step levels 0 to 3, one cycle a level
  for (genvar level = 0; level < 4; level++) begin : g_flop_step
    localparam int COUNT_BITS = 10 - level;
    logic [COUNT_BITS-1:0] write_count;
    logic [COUNT_BITS-2:0] next_count;

    wfq_heap_step #(
      .LEVEL (level)
    ) u_step (
      .insert      (op_insert[level]),
      .delete      (op_delete[level]),
      .entry       (op_entry[level]),
      .value       (op_value[level]),
      .count       (op_count[level][COUNT_BITS-1:0]),
      .left        (level_items[level + 1][0]),
      .right       (level_items[level + 1][1]),
      .left_count  (level_counts[level + 1][0][COUNT_BITS-2:0]),
      .right_count (level_counts[level + 1][1][COUNT_BITS-2:0]),
      .entry_first (step_entry_first[level]),
      .write_item  (step_write_item[level]),
      .write_count (write_count),
      .side        (step_side[level]),
      .going       (step_going[level]),
      .next_entry  (step_next_entry[level]),
      .next_value  (step_next_value[level]),
      .next_count  (next_count)
    );

    assign step_write_count[level] = 10'(write_count);
    assign step_next_count[level] = 10'(next_count);
    assign level_write_enable[level] = op_valid[level];
    assign level_write_node[level] = op_node[level];
    assign level_write_entry[level] = step_write_item[level][41:0];
    assign level_write_count[level] = step_write_count[level];

    // Pass the operation down, to a register or to the level-4 stage
    if (level < 3) begin : g_register
      always_ff @(posedge clk) begin
        if (rst) begin
          op_valid[level + 1] <= 1'b0;
        end else begin
          op_valid[level + 1] <= op_valid[level] & step_going[level];
        end
        op_insert[level + 1] <= op_insert[level];
        op_delete[level + 1] <= op_delete[level];
        op_node[level + 1] <= {op_node[level][7:0], step_side[level]};
        op_entry[level + 1] <= step_next_entry[level];
        op_value[level + 1] <= step_next_value[level];
        op_count[level + 1] <= step_next_count[level];
      end
    end else begin : g_down
      assign down_valid = op_valid[level] & step_going[level];
      assign down_insert = op_insert[level];
      assign down_delete = op_delete[level];
      assign down_node = {op_node[level][2:0], step_side[level]};
      assign down_entry = step_next_entry[level];
      assign down_value = step_next_value[level];
      assign down_count = step_next_count[level][5:0];
    end
  end

  // The root's step compares the pending insert with the root
  assign root_first = step_entry_first[0];

  // Levels 4 and 5 are written by the chained steps
  assign level_write_enable[4] = ready_valid[4];
  assign level_write_node[4] = ready_node[4];
  assign level_write_entry[4] = chain_write_item[4][41:0];
  assign level_write_count[4] = 10'(ready_write_count[4]);
  assign level_write_enable[5] = ready_valid[5];
  assign level_write_node[5] = ready_node[5];
  assign level_write_entry[5] = chain_write_item[5][41:0];
  assign level_write_count[5] = 10'(ready_write_count[5]);

  // Store levels 0 to 5 in flops
  for (genvar level = 0; level < 6; level++) begin : g_flop_level
    localparam int NODE_BITS = level > 0 ? level : 1;
    localparam int COUNT_BITS = 10 - level;
    localparam int GROUP = level == 0 ? 1 : (level == 5 ? 4 : 2);
    localparam int INDEX_BITS = level == 5 ? 3 : (level > 2 ? level - 1 : 1);
    logic [GROUP-1:0][42:0]           items;
    logic [GROUP-1:0][COUNT_BITS-1:0] counts;
    logic [INDEX_BITS-1:0]            read_index;

    // Level 5 is fetched by the grandparent a cycle early
    if (level == 5) begin : g_fetch
      assign read_index = op_node[3][2:0];
    end else if (level > 1) begin : g_children
      assign read_index = INDEX_BITS'(op_node[level - 1]);
    end else begin : g_root
      assign read_index = '0;
    end

    wfq_heap_flop_level #(
      .LEVEL (level),
      .GROUP (GROUP)
    ) u_level (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_enable (level_write_enable[level]),
      .write_node   (level_write_node[level][NODE_BITS-1:0]),
      .write_entry  (level_write_entry[level]),
      .write_count  (level_write_count[level][COUNT_BITS-1:0]),
      .read_index   (read_index),
      .read_items   (items),
      .read_counts  (counts)
    );

    for (genvar member = 0; member < 4; member++) begin : g_member
      if (member < GROUP) begin : g_used
        assign level_items[level][member] = items[member];
        assign level_counts[level][member] = 10'(counts[member]);
      end else begin : g_unused
        assign level_items[level][member] = '0;
        assign level_counts[level][member] = '0;
      end
    end
  end

  // Registers of levels 4 to 9
  for (genvar level = 4; level <= 9; level++) begin : g_stage
    localparam int COUNT_BITS = 10 - level;
    localparam int CHILD_BITS = level < 9 ? 9 - level : 1;
    localparam int CHILDREN = level == 4 ? 4 : 2;
    logic                                arrive_valid;
    logic                                arrive_insert;
    logic                                arrive_delete;
    logic [level-1:0]                    arrive_node;
    logic [42:0]                         arrive_entry;
    logic [42:0]                         arrive_value;
    logic [COUNT_BITS-1:0]               arrive_count;
    logic [CHILDREN-1:0][42:0]           child_items;
    logic [CHILDREN-1:0][CHILD_BITS-1:0] child_counts;
    logic                                ahead_valid;
    logic                                ahead_insert;
    logic                                ahead_delete;
    logic [level:0]                      ahead_node;
    logic [level-1:0]                    waiting_node_bits;
    logic [level-1:0]                    ready_node_bits;
    logic [CHILD_BITS-1:0]               left_count;
    logic [CHILD_BITS-1:0]               right_count;
    logic [COUNT_BITS-1:0]               write_count;

    // Take the operation from level 3 or from the chained step above
    if (level == 4) begin : g_from_flops
      assign arrive_valid = down_valid;
      assign arrive_insert = down_insert;
      assign arrive_delete = down_delete;
      assign arrive_node = down_node;
      assign arrive_entry = down_entry;
      assign arrive_value = down_value;
      assign arrive_count = down_count;
      for (genvar member = 0; member < 4; member++) begin : g_child
        assign child_items[member] = level_items[5][member];
        assign child_counts[member] = level_counts[5][member][CHILD_BITS-1:0];
      end
    end else begin : g_from_chain
      assign arrive_valid = ready_valid[level - 1] & chain_going[level - 1];
      assign arrive_insert = ready_insert[level - 1];
      assign arrive_delete = ready_delete[level - 1];
      assign arrive_node = {ready_node[level - 1][level-2:0], chain_side[level - 1]};
      assign arrive_entry = chain_next_entry[level - 1];
      assign arrive_value = chain_next_value[level - 1];
      assign arrive_count = chain_side[level - 1] ? ready_right_count[level - 1][COUNT_BITS-1:0]
                                                  : ready_left_count[level - 1][COUNT_BITS-1:0];
      if (level < 9) begin : g_children
        for (genvar member = 0; member < 2; member++) begin : g_child
          assign child_items[member] = ram_items[level + 1][member];
          assign child_counts[member] = ram_counts[level + 1][member][CHILD_BITS-1:0];
        end
      end else begin : g_leaf
        assign child_items = '0;
        assign child_counts = '0;
      end
    end

    // Link to the operation that steps one level below in the same cycle
    if (level < 9) begin : g_ahead
      assign ahead_valid = waiting_valid[level + 1];
      assign ahead_insert = waiting_insert[level + 1];
      assign ahead_delete = waiting_delete[level + 1];
      assign ahead_node = waiting_node[level + 1][level:0];
    end else begin : g_no_ahead
      assign ahead_valid = 1'b0;
      assign ahead_insert = 1'b0;
      assign ahead_delete = 1'b0;
      assign ahead_node = '0;
    end

    wfq_heap_stage #(
      .LEVEL (level)
    ) u_stage (
      .clk               (clk),
      .rst               (rst),
      .arrive_valid      (arrive_valid),
      .arrive_insert     (arrive_insert),
      .arrive_delete     (arrive_delete),
      .arrive_node       (arrive_node),
      .arrive_entry      (arrive_entry),
      .arrive_value      (arrive_value),
      .arrive_count      (arrive_count),
      .child_items       (child_items),
      .child_counts      (child_counts),
      .ahead_valid       (ahead_valid),
      .ahead_insert      (ahead_insert),
      .ahead_delete      (ahead_delete),
      .ahead_node        (ahead_node),
      .waiting_valid     (waiting_valid[level]),
      .waiting_insert    (waiting_insert[level]),
      .waiting_delete    (waiting_delete[level]),
      .waiting_node      (waiting_node_bits),
      .ready_valid       (ready_valid[level]),
      .ready_insert      (ready_insert[level]),
      .ready_delete      (ready_delete[level]),
      .ready_node        (ready_node_bits),
      .ready_entry       (ready_entry[level]),
      .ready_value       (ready_value[level]),
      .ready_carry       (ready_carry[level]),
      .ready_first       (ready_first[level]),
      .ready_second      (ready_second[level]),
      .ready_linked      (ready_linked[level]),
      .ready_link_side   (ready_link_side[level]),
      .ready_insert_side (ready_insert_side[level]),
      .ready_left_count  (left_count),
      .ready_right_count (right_count),
      .ready_write_count (write_count)
    );

    assign waiting_node[level] = 9'(waiting_node_bits);
    assign ready_node[level] = 9'(ready_node_bits);
    assign ready_left_count[level] = 5'(left_count);
    assign ready_right_count[level] = 5'(right_count);
    assign ready_write_count[level] = 6'(write_count);
  end

  // Chained steps of levels 4 to 9
  wfq_heap_chain u_chain (
    .valid       (ready_valid[8:4]),
    .insert      (ready_insert[8:4]),
    .entry       (ready_entry),
    .top_value   (ready_value[4]),
    .carry       (ready_carry[8:5]),
    .first       (ready_first[8:4]),
    .second      (ready_second[8:4]),
    .linked      (ready_linked[8:4]),
    .link_side   (ready_link_side[8:4]),
    .insert_side (ready_insert_side[8:4]),
    .write_item  (chain_write_item),
    .side        (chain_side),
    .going       (chain_going),
    .next_entry  (chain_next_entry),
    .next_value  (chain_next_value)
  );

  // Store levels 6 to 9 in macro pairs. The step two levels up reads the
  // children of a node in the cycle that it picks the node.
  for (genvar level = 6; level <= 9; level++) begin : g_ram_level
    localparam int COUNT_BITS = 10 - level;
    logic [1:0][42:0]           items;
    logic [1:0][COUNT_BITS-1:0] counts;

    wfq_heap_ram_level #(
      .LEVEL (level)
    ) u_level (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .init         (~init_done),
      .init_row     (init_row),
      .read_enable  (ready_valid[level - 2]),
      .read_row     ({ready_node[level - 2][level-3:0], chain_side[level - 2]}),
      .write_enable (ready_valid[level]),
      .write_node   (ready_node[level][level-1:0]),
      .write_entry  (chain_write_item[level][41:0]),
      .write_count  (ready_write_count[level][COUNT_BITS-1:0]),
      .read_items   (items),
      .read_counts  (counts)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign ram_items[level][side] = items[side];
      assign ram_counts[level][side] = 4'(counts[side]);
    end
  end

endmodule
