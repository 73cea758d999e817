// Egress buffer and virtual time

module wfq_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        pop_valid,
  input  logic [31:0] pop_tag,
  input  logic [9:0]  pop_handle,
  output logic        pop_room,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [9:0]  out_handle,
  output logic [31:0] out_tag,
  output logic [55:0] v,
  output logic        delivered
);

  logic        head_valid;
  logic [9:0]  head_handle;
  logic [31:0] head_tag;
  logic        spare_valid;
  logic [9:0]  spare_handle;
  logic [31:0] spare_tag;
  logic        take_spare;
  logic        load_head;
  logic        capture_spare;
  logic        popped_valid;
  logic [31:0] popped_tag;
  logic        later;
  logic        wrapped;
  logic [23:0] v_high_next;

  // Close the port from the first cycle of a reset
  assign out_valid = head_valid & ~rst;
  assign delivered = out_valid & out_ready;
  assign out_handle = head_handle;
  assign out_tag = head_tag;

  // Refill the head from the spare or the heap. The spare captures every pop
  // behind a held head, so that out_ready, which arrives late, reaches only
  // the head and the valid flags.
  assign take_spare = delivered & spare_valid;
  assign load_head = pop_valid & (delivered ? ~spare_valid : ~head_valid);
  assign capture_spare = pop_valid & head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pop_room <= 1'b1;
    end else begin
      head_valid <= (head_valid & ~delivered) | spare_valid | pop_valid;
      spare_valid <= delivered ? (spare_valid & pop_valid) : (spare_valid | capture_spare);
      pop_room <= ~(spare_valid | (head_valid & pop_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (take_spare) begin
      head_handle <= spare_handle;
      head_tag <= spare_tag;
    end else if (load_head) begin
      head_handle <= pop_handle;
      head_tag <= pop_tag;
    end
    if (capture_spare) begin
      spare_handle <= pop_handle;
      spare_tag <= pop_tag;
    end
  end

  // Register the popped tag
  always_ff @(posedge clk) begin
    if (rst) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      popped_tag <= pop_tag;
    end
  end

  // Move V forward to a later popped tag
  assign later = $signed(popped_tag - v[31:0]) >= 32'sd0;
  assign wrapped = (popped_tag < v[31:0]);
  assign v_high_next = v[55:32] + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      v <= '0;
    end else if (popped_valid & later) begin
      v[31:0] <= popped_tag;
      if (wrapped) begin
        v[55:32] <= v_high_next;
      end
    end
  end

endmodule
