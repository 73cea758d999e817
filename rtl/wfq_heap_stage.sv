// Heap operation registers ahead of a chained step

module wfq_heap_stage #(
  parameter  int LEVEL = 5,
  localparam int COUNT_BITS = 10 - LEVEL,
  localparam int CHILD_BITS = LEVEL < 9 ? 9 - LEVEL : 1,
  localparam int CHILDREN = LEVEL == 4 ? 4 : 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 arrive_valid,
  input  logic                                 arrive_insert,
  input  logic                                 arrive_delete,
  input  logic [LEVEL-1:0]                     arrive_node,
  input  logic [42:0]                          arrive_entry,
  input  logic [42:0]                          arrive_value,
  input  logic [COUNT_BITS-1:0]                arrive_count,
  input  logic [CHILDREN-1:0][42:0]            child_items,
  input  logic [CHILDREN-1:0][CHILD_BITS-1:0]  child_counts,
  input  logic                                 ahead_valid,
  input  logic                                 ahead_insert,
  input  logic                                 ahead_delete,
  input  logic [LEVEL:0]                       ahead_node,
  output logic                                 waiting_valid,
  output logic                                 waiting_insert,
  output logic                                 waiting_delete,
  output logic [LEVEL-1:0]                     waiting_node,
  output logic                                 ready_valid,
  output logic                                 ready_insert,
  output logic                                 ready_delete,
  output logic [LEVEL-1:0]                     ready_node,
  output logic [42:0]                          ready_entry,
  output logic [42:0]                          ready_value,
  output logic [42:0]                          ready_carry,
  output logic [42:0]                          ready_first,
  output logic [42:0]                          ready_second,
  output logic                                 ready_linked,
  output logic                                 ready_link_side,
  output logic                                 ready_insert_side,
  output logic [CHILD_BITS-1:0]                ready_left_count,
  output logic [CHILD_BITS-1:0]                ready_right_count,
  output logic [COUNT_BITS-1:0]                ready_write_count
);

  localparam int CANDIDATES = CHILDREN / 2;

  logic [42:0]           waiting_entry;
  logic [42:0]           waiting_value;
  logic [COUNT_BITS-1:0] waiting_count;
  logic [CHILD_BITS-1:0] delta;
  logic                  pick;

  // Register the operation for a cycle while its children are read, except at
  // level 4, whose children come from flops in the cycle that it arrives
  if (LEVEL == 4) begin : g_direct
    assign waiting_valid = arrive_valid;
    assign waiting_insert = arrive_insert;
    assign waiting_delete = arrive_delete;
    assign waiting_node = arrive_node;
    assign waiting_entry = arrive_entry;
    assign waiting_value = arrive_value;
    assign waiting_count = arrive_count;
  end else begin : g_waiting
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting_valid <= 1'b0;
      end else begin
        waiting_valid <= arrive_valid;
      end
      waiting_insert <= arrive_insert;
      waiting_delete <= arrive_delete;
      waiting_node <= arrive_node;
      waiting_entry <= arrive_entry;
      waiting_value <= arrive_value;
      waiting_count <= arrive_count;
    end
  end

  // Count change that the operation ahead makes at its own step
  assign delta = ahead_insert ? '1 : {{(CHILD_BITS - 1){1'b0}}, ahead_delete};

  if (LEVEL == 9) begin : g_leaf
    assign pick = 1'b0;
    assign ready_linked = 1'b0;
    assign ready_link_side = 1'b0;
    assign ready_insert_side = 1'b0;
    assign ready_left_count = '0;
    assign ready_right_count = '0;
    assign ready_first = '0;
    assign ready_second = '0;
  end else begin : g_inner
    logic [CANDIDATES-1:0]                 linked;
    logic [CANDIDATES-1:0]                 insert_side;
    logic [CANDIDATES-1:0][CHILD_BITS-1:0] left_count;
    logic [CANDIDATES-1:0][CHILD_BITS-1:0] right_count;
    logic [CANDIDATES-1:0][42:0]           first;

    // Prepare both candidate nodes at level 4, where the step above picks late
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      logic [LEVEL-1:0] node;

      assign node = CANDIDATES == 2 ? {waiting_node[LEVEL-1:1], candidate[0]} : waiting_node;
      assign linked[candidate] = ahead_valid & (ahead_node[LEVEL:1] == node);
      assign left_count[candidate] = child_counts[2 * candidate]
                                   + ((linked[candidate] & ~ahead_node[0]) ? delta : '0);
      assign right_count[candidate] = child_counts[2 * candidate + 1]
                                    + ((linked[candidate] & ahead_node[0]) ? delta : '0);
      assign insert_side[candidate] = left_count[candidate] == '0;

      // Put the unlinked child first, so that the second is used only when unlinked
      assign first[candidate] = (linked[candidate] & ~ahead_node[0]) ? child_items[2 * candidate + 1]
                                                                       : child_items[2 * candidate];
    end

    assign pick = CANDIDATES == 2 ? waiting_node[0] : 1'b0;

    always_ff @(posedge clk) begin
      ready_linked <= linked[pick];
      ready_link_side <= ahead_node[0];
      ready_insert_side <= insert_side[pick];
      ready_left_count <= left_count[pick];
      ready_right_count <= right_count[pick];
      ready_first <= first[pick];
      ready_second <= child_items[2 * pick + 1];
    end
  end

  // Register the operation at its step
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= waiting_valid;
    end
    ready_insert <= waiting_insert;
    ready_delete <= waiting_delete;
    ready_node <= waiting_node;
    if (waiting_insert) begin
      ready_write_count <= waiting_count - 1'b1;
    end else begin
      ready_write_count <= waiting_count + {{(COUNT_BITS - 1){1'b0}}, waiting_delete};
    end
  end

  // Order entry and node of an insert a cycle early, so that the step only
  // selects. Level 4 orders them in its own step, and a leaf is always empty.
  if (LEVEL > 4 && LEVEL < 9) begin : g_ordered
    logic entry_first;

    wfq_heap_earlier u_entry_value (
      .first   (waiting_entry),
      .second  (waiting_value),
      .earlier (entry_first)
    );

    always_ff @(posedge clk) begin
      if (waiting_insert) begin
        ready_entry <= entry_first ? waiting_entry : waiting_value;
        ready_carry <= entry_first ? waiting_value : waiting_entry;
      end else begin
        ready_entry <= waiting_entry;
        ready_carry <= waiting_entry;
      end
    end
  end else begin : g_unordered_entry
    always_ff @(posedge clk) begin
      ready_entry <= waiting_entry;
    end
    assign ready_carry = '0;
  end

  // Keep the node of an insert at level 4 for the order in its step
  if (LEVEL == 4) begin : g_value
    always_ff @(posedge clk) begin
      ready_value <= waiting_value;
    end
  end else begin : g_no_value
    assign ready_value = '0;
  end

endmodule
