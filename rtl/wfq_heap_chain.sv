// Heap steps of levels 4 to 9

module wfq_heap_chain (
  input  logic [8:4]       valid,
  input  logic [8:4]       insert,
  input  logic [9:4][42:0] entry,
  input  logic [42:0]      top_value,
  input  logic [8:5][42:0] carry,
  input  logic [8:4][42:0] first,
  input  logic [8:4][42:0] second,
  input  logic [8:4]       linked,
  input  logic [8:4]       link_side,
  input  logic [8:4]       insert_side,
  output logic [9:4][42:0] write_item,
  output logic [8:4]       side,
  output logic [8:4]       going,
  output logic [8:4][42:0] next_entry,
  output logic [8:4][42:0] next_value
);

  // Candidates: entry, first and second child for levels 4 to 8, then the leaf entry
  localparam int CANDIDATES = 16;

  logic [CANDIDATES-1:0][42:0] candidate;
  logic [8:4]                  remove;
  logic [8:4]                  continues;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] later_first;
  logic [8:4][CANDIDATES-1:0]  member;
  logic [8:4][CANDIDATES-1:0]  wins;
  logic [42:0]                 top_write;
  logic [42:0]                 top_carry;
  logic                        top_entry_first;

  function automatic int level_of(input int index);
    return index == CANDIDATES - 1 ? 9 : 4 + index / 3;
  endfunction

  function automatic int kind_of(input int index);
    return index == CANDIDATES - 1 ? 0 : index % 3;
  endfunction

  for (genvar level = 4; level <= 8; level++) begin : g_candidates
    assign candidate[3 * (level - 4)] = entry[level];
    assign candidate[3 * (level - 4) + 1] = first[level];
    assign candidate[3 * (level - 4) + 2] = second[level];
    assign remove[level] = valid[level] & ~insert[level];
    assign continues[level] = remove[level] & linked[level];
  end
  assign candidate[CANDIDATES - 1] = entry[9];

  // Compare every pair that can meet in one chain. A second child meets only
  // the candidates of its own level and of the levels above.
  for (genvar low = 0; low < CANDIDATES; low++) begin : g_low
    for (genvar high = 0; high < CANDIDATES; high++) begin : g_high
      if (high > low && (level_of(low) == level_of(high) || kind_of(low) != 2)) begin : g_compare
        wfq_heap_earlier u_order (
          .first   (candidate[high]),
          .second  (candidate[low]),
          .earlier (later_first[low][high])
        );
      end else begin : g_none
        assign later_first[low][high] = 1'b0;
      end
    end
  end

  // Select the least candidate of each removal's chain, the lower index on a tie
  for (genvar level = 4; level <= 8; level++) begin : g_level
    for (genvar index = 0; index < CANDIDATES; index++) begin : g_member
      localparam int OWNER = level_of(index);
      localparam int KIND = kind_of(index);
      logic reach;
      logic present;

      if (OWNER < level) begin : g_above
        assign reach = 1'b0;
      end else if (OWNER == level) begin : g_own
        assign reach = 1'b1;
      end else begin : g_below
        assign reach = &continues[OWNER - 1:level];
      end

      if (KIND == 0) begin : g_entry
        assign present = 1'b1;
      end else if (KIND == 1) begin : g_first
        assign present = remove[OWNER];
      end else begin : g_second
        assign present = remove[OWNER] & ~linked[OWNER];
      end

      assign member[level][index] = reach & present;
    end

    for (genvar index = 0; index < CANDIDATES; index++) begin : g_win
      logic [CANDIDATES-1:0] beaten;

      for (genvar other = 0; other < CANDIDATES; other++) begin : g_other
        if (other < index) begin : g_lower
          assign beaten[other] = member[level][other] & ~later_first[other][index];
        end else if (other > index) begin : g_higher
          assign beaten[other] = member[level][other] & later_first[index][other];
        end else begin : g_self
          assign beaten[other] = 1'b0;
        end
      end

      assign wins[level][index] = member[level][index] & ~|beaten;
    end
  end

  // Order entry and node of an insert at level 4 in its own step
  wfq_heap_earlier u_top_order (
    .first   (entry[4]),
    .second  (top_value),
    .earlier (top_entry_first)
  );
  assign top_write = top_entry_first ? entry[4] : top_value;
  assign top_carry = top_entry_first ? top_value : entry[4];

  // Write, direction and next operation of each step
  for (genvar level = 4; level <= 8; level++) begin : g_result
    localparam int OWN = 3 * (level - 4);
    logic [42:0] least;
    logic        first_is_right;
    logic        below_wins;
    logic [42:0] insert_carry;
    logic [42:0] insert_write;

    always_comb begin
      least = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        least = least | ({43{wins[level][index]}} & candidate[index]);
      end
    end

    assign first_is_right = linked[level] & ~link_side[level];
    assign below_wins = |(wins[level] >> (OWN + 3));

    if (level == 4) begin : g_top
      assign insert_write = top_write;
      assign insert_carry = top_carry;
    end else begin : g_lower
      assign insert_write = entry[level];
      assign insert_carry = carry[level];
    end

    assign write_item[level] = insert[level] ? insert_write : least;

    always_comb begin
      if (insert[level]) begin
        side[level] = insert_side[level];
        going[level] = insert_carry[42];
        next_entry[level] = insert_carry;
      end else begin
        side[level] = (wins[level][OWN + 1] & first_is_right) | wins[level][OWN + 2]
                    | (below_wins & link_side[level]);
        going[level] = ~wins[level][OWN];
        next_entry[level] = entry[level];
      end
    end

    // Give an insert its next node as the step below leaves it
    always_comb begin
      if (linked[level] && insert_side[level] == link_side[level]) begin
        next_value[level] = write_item[level + 1];
      end else if (insert_side[level]) begin
        next_value[level] = second[level];
      end else begin
        next_value[level] = first[level];
      end
    end
  end

  assign write_item[9] = entry[9];

endmodule
