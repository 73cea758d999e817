// Heap unit testbench

module wfq_heap_tb;

  localparam int CAPACITY = 1023;
  localparam int INIT_CYCLES = 256;
  localparam longint WRAP_START = 64'h0000_0000_FF00_0000;
  localparam longint WINDOW = 64'd1 << 29;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ins_valid = 1'b0;
  logic [31:0] ins_tag = '0;
  logic [9:0]  ins_handle = '0;
  logic        pop_room = 1'b0;
  logic        pop_valid;
  logic [31:0] pop_tag;
  logic [9:0]  pop_handle;
  logic [9:0]  occupancy;
  logic        init_done;

  wfq_heap u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .ins_valid  (ins_valid),
    .ins_tag    (ins_tag),
    .ins_handle (ins_handle),
    .pop_room   (pop_room),
    .pop_valid  (pop_valid),
    .pop_tag    (pop_tag),
    .pop_handle (pop_handle),
    .occupancy  (occupancy),
    .init_done  (init_done)
  );

  always #5 clk = ~clk;

  // Plain priority queue of the entries that reached the heap, tags unwrapped
  longint      queue_tag [CAPACITY + 1];
  logic [9:0]  queue_handle [CAPACITY + 1];
  int          held = 0;
  longint      base = WRAP_START;
  longint      cycle = 0;
  longint      last_insert = -2;
  longint      pops = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          trace = 0;
  logic [9:0]  last_pop_handle;
  int          paths = 0;
  int          chains = 0;
  string       case_name;

  function automatic void fail(input string message);
    if (errors < 5) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  function automatic longint least_tag();
    longint least = queue_tag[0];
    for (int index = 1; index < held; index++) begin
      if (queue_tag[index] < least) begin
        least = queue_tag[index];
      end
    end
    return least;
  endfunction

  function automatic void add(input longint tag, input logic [9:0] handle);
    if (held > CAPACITY) begin
      fail("more entries sent than the heap holds");
      return;
    end
    queue_tag[held] = tag;
    queue_handle[held] = handle;
    held++;
  endfunction

  // Take a pop off the queue: the earliest tag with a handle held under it
  function automatic void remove(input logic [31:0] tag, input logic [9:0] handle);
    longint least;
    int found = -1;
    if (held == 0) begin
      fail("pop from an empty heap");
      return;
    end
    least = least_tag();
    if (tag != least[31:0]) begin
      fail($sformatf("popped tag %08h, the earliest held is %08h", tag, least[31:0]));
    end
    for (int index = 0; index < held; index++) begin
      if (queue_tag[index][31:0] == tag && queue_handle[index] == handle && found < 0) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("popped handle %0d is not held with tag %08h", handle, tag));
      return;
    end
    held--;
    queue_tag[found] = queue_tag[held];
    queue_handle[found] = queue_handle[held];
    if (least > base) begin
      base = least;
    end
  endfunction

  // Operations at levels 4 to 8 all on one path
  function automatic logic on_path();
    logic result = &u_dut.ready_valid[8:4];
    for (int level = 5; level <= 8; level++) begin
      if (u_dut.ready_node[level] >> 1 != u_dut.ready_node[level - 1]) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // Run one cycle: drive, check the outputs before the edge, then clock
  task automatic tick(input logic insert = 1'b0, input longint tag = 0, input logic [9:0] handle = '0,
                      input logic room = 1'b0);
    logic slot;
    int held_before = held;
    slot = u_dut.slot & init_done & ~rst;
    ins_valid = insert;
    ins_tag = tag[31:0];
    ins_handle = handle;
    pop_room = room;
    if (insert) begin
      if (cycle - last_insert < 2 || held >= CAPACITY || !init_done || rst) begin
        fail("testbench drove an insert that the interface forbids");
      end
      last_insert = cycle;
      add(tag, handle);
    end
    @(negedge clk);
    if (!rst && occupancy != 10'(held_before)) begin
      fail($sformatf("occupancy %0d, %0d held", occupancy, held_before));
    end
    if (pop_valid) begin
      if (!slot || !room) begin
        fail("pop outside a slot with room");
      end
      remove(pop_tag, pop_handle);
      last_pop_handle = pop_handle;
      pops++;
    end else if (slot && room && held > 0) begin
      fail($sformatf("no pop at a slot with room and %0d held", held));
    end
    if (on_path()) begin
      paths++;
      if (&u_dut.ready_linked[8:4] && ~|u_dut.ready_insert[8:4]) begin
        chains++;
      end
    end
    if (trace != 0) begin
      $fdisplay(trace, "%0d %0d %08h %0d %0d %0d %08h %0d %0d %0d", rst, insert, tag[31:0], handle, room,
                pop_valid, pop_tag, pop_handle, occupancy, init_done);
    end
    @(posedge clk);
    #1;
    cycle++;
  endtask

  function automatic longint next_tag(input logic ties);
    longint low;
    if (ties) begin
      return base + longint'($urandom_range(7));
    end
    low = held > 0 ? least_tag() : base;
    if (base < low) begin
      low = base;
    end
    return low + longint'({$urandom} % WINDOW);
  endfunction

  // Reset, then check that the clearing takes exactly 256 cycles
  task automatic reset_heap();
    int count = 0;
    rst = 1'b1;
    repeat (3) begin
      tick(.room($urandom_range(1)));
    end
    rst = 1'b0;
    held = 0;
    last_insert = cycle - 2;
    while (!init_done && count <= INIT_CYCLES) begin
      tick(.room($urandom_range(1)));
      count++;
    end
    if (count != INIT_CYCLES) begin
      fail($sformatf("init_done after %0d cycles", count));
    end
  endtask

  task automatic traffic(input int cycles, input int insert_percent, input int room_percent,
                         input int tie_percent = 0, input int burst = 1);
    logic room = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      logic insert;
      if ($urandom_range(burst - 1) == 0) begin
        room = $urandom_range(99) < room_percent;
      end
      insert = cycle - last_insert >= 2 && occupancy < 10'(CAPACITY) && held < CAPACITY
               && $urandom_range(99) < insert_percent;
      if (insert) begin
        tick(1'b1, next_tag($urandom_range(99) < tie_percent), 10'($urandom), room);
      end else begin
        tick(.room(room));
      end
    end
  endtask

  task automatic idle(input int cycles = 40);
    repeat (cycles) begin
      tick();
    end
  endtask

  // Pop everything; a heap that stops popping fails instead of hanging
  task automatic drain();
    int limit = 2 * held + 100;
    while (held > 0 && limit > 0) begin
      tick(.room(1'b1));
      limit--;
    end
    if (held > 0) begin
      fail($sformatf("%0d entries never popped", held));
      held = 0;
    end
    idle();
    if (u_dut.g_flop_level[0].u_level.g_node[0].count != '1) begin
      fail("root not empty after the drain");
    end
  endtask

  // Issue operations at consecutive slots, every insert in its slot or all a cycle before
  // (kind 0 insert, 1 delete, 2 replace)
  task automatic issue(input int kinds [], input longint tags [], input logic early);
    if ((u_dut.slot == 1'b1) == early) begin
      tick();
    end
    foreach (kinds[index]) begin
      logic insert = kinds[index] != 1;
      logic room = kinds[index] != 0;
      logic [9:0] handle = 10'($urandom);
      if (early) begin
        tick(insert, tags[index], handle, 1'b0);
        tick(.room(room));
      end else begin
        tick(insert, tags[index], handle, room);
        tick();
      end
    end
  endtask

  task automatic operation(input int kind, input longint tag, input logic early = 1'b0);
    int kinds [] = '{kind};
    longint tags [] = '{tag};
    issue(kinds, tags, early);
  endtask

  // Report one case
  task automatic finish_case();
    if (errors == 0) begin
      passed++;
      $display("pass  %s (%0d cycles, %0d pops)", case_name, cycle, pops);
    end else begin
      failed++;
      $display("FAIL  %s: %0d errors", case_name, errors);
    end
    errors = 0;
  endtask

  function automatic longint path_tag(input int level);
    return WRAP_START + longint'(100 * (level + 1));
  endfunction

  // Fill the leftmost root-to-leaf path
  task automatic build_path();
    for (int level = 0; level < 10; level++) begin
      operation(0, path_tag(level));
    end
    idle();
  endtask

  task automatic case_random();
    traffic(60000, 50, 50, 10, 4);
    drain();
  endtask

  task automatic case_full_rate();
    traffic(40000, 100, 100, 5);
    drain();
  endtask

  task automatic case_fill_and_drain();
    for (int round = 0; round < 4; round++) begin
      for (int limit = 0; limit < 10 && occupancy < 10'(CAPACITY); limit++) begin
        traffic(1000, 100, 15, 5);
      end
      traffic(8000, 100, 50, 5);
      if (held < CAPACITY - 30) begin
        fail($sformatf("heap left full at %0d", held));
      end
      for (int limit = 0; limit < 10 && held > 20; limit++) begin
        traffic(1000, 15, 100);
      end
      traffic(4000, 50, 100);
    end
    drain();
  endtask

  task automatic case_full_heap();
    int full = 0;
    while (held < CAPACITY) begin
      operation(0, next_tag(1'b0));
    end
    idle();
    if (u_dut.g_flop_level[0].u_level.g_node[0].count != '0) begin
      fail("root count not 0 with a full heap");
    end
    for (int count = 0; count < 3000; count++) begin
      int pick = $urandom_range(4);
      int kind = pick < 2 ? 2 : (pick < 3 ? 1 : 0);
      if (held == CAPACITY) begin
        kind = 1;
        full++;
      end
      operation(kind, next_tag(1'b0));
    end
    if (full < 300) begin
      fail($sformatf("heap full at only %0d operations", full));
    end
    drain();
  endtask

  task automatic case_ties();
    traffic(30000, 50, 45, 100, 8);
    drain();
  endtask

  task automatic case_wrap();
    for (int round = 0; round < 6; round++) begin
      traffic(10000, 50, 50);
      drain();
      base += longint'(1) << 30;
    end
    if (base < (longint'(1) << 33)) begin
      fail("tags did not wrap twice");
    end
  endtask

  // Five operations on one path through levels 4 to 8, every mix of types
  task automatic case_chain();
    paths = 0;
    chains = 0;
    for (int mix = 0; mix < 243; mix++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int kinds [] = new [5];
        longint tags [] = new [5];
        int code = mix;
        build_path();
        for (int index = 0; index < 5; index++) begin
          kinds[index] = code % 3;
          code /= 3;
          if (variant == 0) begin
            tags[index] = path_tag(9) + 1000 + longint'($urandom_range(99));
          end else begin
            tags[index] = path_tag(0) + longint'($urandom_range(899));
          end
        end
        issue(kinds, tags, $urandom_range(1));
        idle();
        drain();
      end
    end
    $display("  %0d cycles with five operations on one path, %0d of them one chain of removals", paths, chains);
    if (paths < 243 || chains < 16) begin
      fail("five operations on one path not reached in every mix");
    end
  endtask

  // INSERT and DELETE back to back through a level-6 node of 10 with children 20 and 30
  task automatic case_pairs();
    int firsts [5] = '{0, 0, 1, 2, 0};
    int seconds [5] = '{0, 1, 0, 0, 2};
    int entries [5] = '{5, 15, 25, 35, 40};
    for (int pair = 0; pair < 5; pair++) begin
      foreach (entries[choice]) begin
        int kinds [] = '{firsts[pair], seconds[pair]};
        longint tags [] = '{WRAP_START + longint'(entries[choice]), WRAP_START + 40};
        reset_heap();
        for (int tag = 1; tag < 7; tag++) begin
          operation(0, WRAP_START + longint'(tag));
        end
        operation(0, WRAP_START + 10);
        operation(0, WRAP_START + 20);
        for (int tag = 121; tag < 127; tag++) begin
          operation(0, WRAP_START + longint'(tag));
        end
        operation(0, WRAP_START + 30);
        idle();
        issue(kinds, tags, entries[choice] % 2 == 1);
        idle();
        drain();
      end
    end
  endtask

  // REPLACE earlier than the root, equal to it, and into an empty heap
  task automatic case_replace();
    longint before_pops;
    logic [9:0] root_handle;
    operation(2, WRAP_START + 7);
    if (held != 0) begin
      fail("REPLACE into an empty heap did not pop its entry");
    end
    for (int tag = 50; tag <= 80; tag += 10) begin
      operation(0, WRAP_START + longint'(tag));
    end
    idle();
    operation(2, WRAP_START + 10);
    idle();
    if (held != 4) begin
      fail("REPLACE earlier than the root changed the heap");
    end
    root_handle = u_dut.g_flop_level[0].u_level.g_node[0].entry[9:0];
    while (u_dut.slot != 1'b1) begin
      tick();
    end
    before_pops = pops;
    ins_valid = 1'b0;
    tick(1'b1, WRAP_START + 50, ~root_handle, 1'b1);
    if (pops != before_pops + 1 || last_pop_handle != root_handle) begin
      fail("REPLACE with the root's tag did not pop the root");
    end
    idle();
    for (int early = 0; early < 2; early++) begin
      int kinds [] = '{2, 2};
      longint tags [] = '{WRAP_START + 20, WRAP_START + 90};
      issue(kinds, tags, early[0]);
    end
    drain();
  endtask

  // An insert is taken at the slot of its cycle or of the next one
  task automatic case_arrival();
    logic [1:0] waits = '0;
    for (int offset = 0; offset < 40; offset++) begin
      longint before_pops;
      longint arrival;
      longint tag;
      operation(0, next_tag(1'b0));
      idle();
      if (offset % 2 == 1) begin
        tick();
      end
      tag = (held > 0 && least_tag() < base ? least_tag() : base) - 5;
      before_pops = pops;
      arrival = cycle;
      tick(1'b1, tag, 10'd1, 1'b1);
      if (pops == before_pops) begin
        tick(.room(1'b1));
      end
      if (pops != before_pops + 1) begin
        fail("earliest insert not popped within two cycles");
      end
      waits[cycle - arrival - 1] = 1'b1;
    end
    if (waits != 2'b11) begin
      fail("waits of 0 and 1 cycle not both seen");
    end
    drain();
  endtask

  // Reset with a full heap: no entry from before survives the clearing
  task automatic case_reset();
    for (int round = 0; round < 3; round++) begin
      traffic(5000, 100, 10);
      reset_heap();
      traffic(200, 100, 0);
      if (held < 64) begin
        fail("fewer than 64 inserts after reset");
      end
      traffic(3000, 50, 60);
      drain();
    end
  endtask

  initial begin
    string trace_name;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
    end
    $display("wfq_heap testbench, seed %0d", seed);

    case_name = "reset";
    reset_heap();
    finish_case();

    case_name = "random";
    case_random();
    finish_case();

    case_name = "full-rate";
    case_full_rate();
    finish_case();

    case_name = "fill-and-drain";
    case_fill_and_drain();
    finish_case();

    case_name = "full-heap";
    case_full_heap();
    finish_case();

    case_name = "ties";
    case_ties();
    finish_case();

    case_name = "wrap";
    case_wrap();
    finish_case();

    case_name = "chain";
    case_chain();
    finish_case();

    case_name = "pairs";
    case_pairs();
    finish_case();

    case_name = "replace";
    case_replace();
    finish_case();

    case_name = "arrival";
    case_arrival();
    finish_case();

    case_name = "reset-full";
    case_reset();
    finish_case();

    if (trace != 0) begin
      $fclose(trace);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "heap testbench failed");
    end
    $finish;
  end

endmodule
