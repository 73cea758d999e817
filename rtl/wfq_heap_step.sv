// Heap step of a flop level

module wfq_heap_step #(
  parameter  int LEVEL = 0,
  localparam int COUNT_BITS = 10 - LEVEL
) (
  input  logic                  insert,
  input  logic                  delete,
  input  logic [42:0]           entry,
  input  logic [42:0]           value,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [42:0]           left,
  input  logic [42:0]           right,
  input  logic [COUNT_BITS-2:0] left_count,
  input  logic [COUNT_BITS-2:0] right_count,
  output logic                  entry_first,
  output logic [42:0]           write_item,
  output logic [COUNT_BITS-1:0] write_count,
  output logic                  side,
  output logic                  going,
  output logic [42:0]           next_entry,
  output logic [42:0]           next_value,
  output logic [COUNT_BITS-2:0] next_count
);

  logic left_first;
  logic right_first;
  logic right_before_left;
  logic entry_wins;
  logic right_wins;
  logic [42:0] winner;

  // Compare all pairs in parallel
  wfq_heap_earlier u_entry_value (
    .first   (entry),
    .second  (value),
    .earlier (entry_first)
  );

  wfq_heap_earlier u_left_entry (
    .first   (left),
    .second  (entry),
    .earlier (left_first)
  );

  wfq_heap_earlier u_right_entry (
    .first   (right),
    .second  (entry),
    .earlier (right_first)
  );

  wfq_heap_earlier u_right_left (
    .first   (right),
    .second  (left),
    .earlier (right_before_left)
  );

  // Pick the least of entry and children, the entry first on a tie
  assign entry_wins = ~left_first & ~right_first;
  assign right_wins = right_first & right_before_left;
  assign winner = entry_wins ? entry : (right_wins ? right : left);

  // Keep the lesser of entry and node on an insert, the least on a removal
  always_comb begin
    if (insert) begin
      write_item = entry_first ? entry : value;
      next_entry = entry_first ? value : entry;
      write_count = count - 1'b1;
      side = left_count == '0;
      going = next_entry[42];
    end else begin
      write_item = winner;
      next_entry = entry;
      write_count = count + {{(COUNT_BITS - 1){1'b0}}, delete};
      side = right_wins;
      going = ~entry_wins;
    end
  end

  assign next_value = side ? right : left;
  assign next_count = side ? right_count : left_count;

endmodule
