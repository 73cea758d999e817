// Egress testbench

`timescale 1ns/1ps

module egress_bench;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pop_valid = 1'b0;
  logic [31:0] pop_tag = '0;
  logic [9:0]  pop_handle = '0;
  logic        pop_room;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [9:0]  out_handle;
  logic [31:0] out_tag;
  logic [55:0] v;
  logic        delivered;

  wfq_egress dut (
    .clk        (clk),
    .rst        (rst),
    .pop_valid  (pop_valid),
    .pop_tag    (pop_tag),
    .pop_handle (pop_handle),
    .pop_room   (pop_room),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_handle (out_handle),
    .out_tag    (out_tag),
    .v          (v),
    .delivered  (delivered)
  );

  always #0.588 clk = ~clk;

  // Reference buffer and V
  logic [41:0] held [$];
  logic [55:0] v_expected;
  bit          popped;
  bit          delivered_last;
  logic [31:0] popped_tag;
  logic [31:0] step;

  // Stimulus settings
  int     pop_percent;
  int     ready_percent;
  bit     slots_only;
  longint reset_every;

  // Counters
  longint cycle;
  longint reset_cycle;
  longint errors;
  longint pops;
  longint deliveries;
  longint v_moves;
  longint v_holds;
  bit     was_stalled;
  logic [41:0] stalled_entry;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("FAIL egress_bench: stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Drive the heap side and the receiver between edges
  always @(negedge clk) begin
    bit slot;
    logic [31:0] offset;
    slot = !slots_only || (cycle % 2 == 0);
    pop_valid = !rst && pop_room && slot && ($urandom_range(99) < pop_percent);
    offset = $urandom;
    if ($urandom_range(3) != 0) begin
      offset = 32'(offset >> 2) - 32'd1048576;
    end
    pop_tag = v_expected[31:0] + offset;
    pop_handle = 10'($urandom);
    out_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      if (out_valid !== 1'b0 || delivered !== 1'b0) begin
        fail("out_valid or delivered in reset");
      end
      held.delete();
      popped = 1'b0;
      delivered_last = 1'b0;
      v_expected = '0;
      was_stalled = 1'b0;
    end else begin
      // V follows the pop of the edge before
      if (v !== v_expected) begin
        fail($sformatf("V %h, expected %h", v, v_expected));
      end
      if (popped) begin
        step = popped_tag - v_expected[31:0];
        if ($signed(step) > 0) begin
          v_expected = v_expected + {24'd0, step};
          v_moves++;
        end else begin
          v_holds++;
        end
      end

      // Room as promised at the last edge, without that edge's delivery
      if (pop_room !== (held.size() + int'(delivered_last) < 2)) begin
        fail($sformatf("pop_room %b with %0d held and %0d delivered at the last edge", pop_room, held.size(), delivered_last));
      end

      // Port checks for the cycle that ends now
      if (out_valid !== (held.size() != 0)) begin
        fail($sformatf("out_valid %b with %0d held", out_valid, held.size()));
      end
      if (delivered !== (out_valid && out_ready)) begin
        fail("delivered does not match the transfer");
      end
      if (was_stalled && {out_handle, out_tag} !== stalled_entry) begin
        fail("output changed while stalled");
      end
      if (out_valid && {out_handle, out_tag} !== held[0]) begin
        fail($sformatf("presented %0d %h, expected %0d %h", out_handle, out_tag, held[0][41:32], held[0][31:0]));
      end
      was_stalled = out_valid && !out_ready;
      stalled_entry = {out_handle, out_tag};
      delivered_last = out_valid && out_ready;
      if (delivered_last) begin
        void'(held.pop_front());
        deliveries++;
      end
      if (pop_valid) begin
        held.push_back({pop_handle, pop_tag});
        pops++;
      end
      if (held.size() > 2) begin
        fail("buffer holds more than two entries");
      end
      popped = pop_valid;
      popped_tag = pop_tag;
    end

    // Reset in mid-traffic now and then
    if (reset_every > 0 && !rst && $urandom_range(int'(reset_every)) == 0) begin
      rst <= 1'b1;
      reset_cycle = cycle;
    end else if (rst && cycle - reset_cycle >= 3) begin
      rst <= 1'b0;
    end
  end

  task automatic run(input string name, input longint length);
    longint start;
    start = deliveries;
    $display("cycle %0d: phase %s", cycle, name);
    repeat (length) @(posedge clk);
    $display("cycle %0d: %0d deliveries in %0d cycles", cycle, deliveries - start, length);
  endtask

  initial begin
    int seed;
    longint start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("egress_bench: seed %0d", seed);
    cycle = 0;
    errors = 0;
    reset_cycle = 0;
    v_expected = '0;
    reset_every = 0;

    // Full rate: a pop in every root slot, receiver always ready
    slots_only = 1'b1;
    pop_percent = 100;
    ready_percent = 100;
    run("settle", 10);
    start = deliveries;
    run("full rate", 20000);
    if (deliveries - start < 9999) begin
      fail($sformatf("%0d deliveries in 20000 cycles at full rate", deliveries - start));
    end

    // Back-pressure and resets
    slots_only = 1'b0;
    for (int round = 0; round < 10; round++) begin
      pop_percent = $urandom_range(100);
      ready_percent = $urandom_range(100);
      reset_every = (round % 3 == 2) ? 5000 : 0;
      run("random", 50000);
    end

    $display("egress_bench: %0d pops, %0d deliveries, V moved %0d times and held %0d times", pops, deliveries, v_moves, v_holds);
    if (v_moves == 0 || v_holds == 0) begin
      fail("V rule not exercised both ways");
    end
    if (errors != 0) begin
      $display("FAIL egress_bench: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS egress_bench");
    $finish;
  end

endmodule
