// Heap step of a flop level

module wfq_heap_step #(
  parameter  int LEVEL = 0,
  localparam int COUNT_BITS = 10 - LEVEL,
  localparam int CHILD_BITS = 9 - LEVEL
) (
  input  logic                  insert,
  input  logic                  delete,
  input  logic [42:0]           entry,
  input  logic [42:0]           value,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [42:0]           left,
  input  logic [42:0]           right,
  input  logic [CHILD_BITS-1:0] left_count,
  input  logic [CHILD_BITS-1:0] right_count,
  input  logic                  left_full,
  input  logic                  forward_left,
  input  logic                  forward_right,
  input  logic [3:0][42:0]      forward_candidates,
  input  logic [3:0]            forward_select,
  output logic                  entry_first,
  output logic [3:0]            select,
  output logic [COUNT_BITS-1:0] write_count,
  output logic                  side,
  output logic                  going,
  output logic [CHILD_BITS-1:0] next_count
);

  logic       stored_left_first;
  logic       stored_right_first;
  logic       stored_right_before_left;
  logic [3:0] candidate_first;
  logic [3:0] candidate_before_left;
  logic [3:0] right_before_candidate;
  logic       forward_first;
  logic       forward_sibling;
  logic       left_first;
  logic       right_first;
  logic       right_before_left;
  logic       entry_wins;
  logic       right_wins;

  // Compare all pairs in parallel
  wfq_heap_earlier u_entry_value (
    .first   (entry),
    .second  (value),
    .earlier (entry_first)
  );

  wfq_heap_earlier u_left_entry (
    .first   (left),
    .second  (entry),
    .earlier (stored_left_first)
  );

  wfq_heap_earlier u_right_entry (
    .first   (right),
    .second  (entry),
    .earlier (stored_right_first)
  );

  wfq_heap_earlier u_right_left (
    .first   (right),
    .second  (left),
    .earlier (stored_right_before_left)
  );

  // The level below writes one child in this cycle from a select among its
  // candidates, so compare each candidate and let that select pick the result
  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_forward
    wfq_heap_earlier u_candidate_entry (
      .first   (forward_candidates[candidate]),
      .second  (entry),
      .earlier (candidate_first[candidate])
    );

    wfq_heap_earlier u_candidate_left (
      .first   (forward_candidates[candidate]),
      .second  (left),
      .earlier (candidate_before_left[candidate])
    );

    wfq_heap_earlier u_right_candidate (
      .first   (right),
      .second  (forward_candidates[candidate]),
      .earlier (right_before_candidate[candidate])
    );
  end

  assign forward_first = |(forward_select & candidate_first);
  assign forward_sibling = forward_right ? |(forward_select & candidate_before_left)
                                         : |(forward_select & right_before_candidate);
  assign left_first = forward_left ? forward_first : stored_left_first;
  assign right_first = forward_right ? forward_first : stored_right_first;
  assign right_before_left = (forward_left | forward_right) ? forward_sibling : stored_right_before_left;

  // Pick the least of entry and children, the entry first on a tie
  assign entry_wins = ~left_first & ~right_first;
  assign right_wins = right_first & right_before_left;

  // Keep the lesser of entry and node on an insert, the least on a removal.
  // Only the select is decided here, and the write takes it a cycle later.
  always_comb begin
    if (insert) begin
      select = {2'b00, ~entry_first, entry_first};
      write_count = count - 1'b1;
      side = left_full;
      going = entry_first ? value[42] : entry[42];
    end else begin
      select = {right_wins, ~entry_wins & ~right_wins, 1'b0, entry_wins};
      write_count = count + COUNT_BITS'(delete);
      side = right_wins;
      going = ~entry_wins;
    end
  end

  assign next_count = side ? right_count : left_count;

endmodule
