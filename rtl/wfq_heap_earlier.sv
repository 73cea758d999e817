// Heap tag order

module wfq_heap_earlier (
  input  logic [42:0] first,
  input  logic [42:0] second,
  output logic        earlier
);

  // Tags wrap, so first is earlier when bit 31 of first - second is set. That
  // bit is the sign bits' difference and the borrow out of bits 30 to 0, and
  // the borrow is an unsigned less-than, built here as a tree of five levels.
  localparam int BITS = 32;

  logic [BITS-1:0] less [6];
  logic [BITS-1:0] equal [6];
  logic [30:0]     a;
  logic [30:0]     b;

  assign a = first[40:10];
  assign b = second[40:10];

  // Compare each bit
  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_bit
    if (bit_index < 31) begin : g_tag
      assign less[0][bit_index] = ~a[bit_index] & b[bit_index];
      assign equal[0][bit_index] = ~(a[bit_index] ^ b[bit_index]);
    end else begin : g_pad
      assign less[0][bit_index] = 1'b0;
      assign equal[0][bit_index] = 1'b1;
    end
  end

  // Merge neighbouring groups, the upper group deciding unless it is equal
  for (genvar stage = 1; stage < 6; stage++) begin : g_stage
    localparam int GROUPS = BITS >> stage;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign less[stage][group] = less[stage - 1][2 * group + 1]
                                | (equal[stage - 1][2 * group + 1] & less[stage - 1][2 * group]);
      assign equal[stage][group] = equal[stage - 1][2 * group + 1] & equal[stage - 1][2 * group];
    end
    for (genvar unused = GROUPS; unused < BITS; unused++) begin : g_unused
      assign less[stage][unused] = 1'b0;
      assign equal[stage][unused] = 1'b0;
    end
  end

  // Take the sign of the difference, an empty place last
  assign earlier = first[42] & (~second[42] | (first[41] ^ second[41] ^ less[5][0]));

endmodule
