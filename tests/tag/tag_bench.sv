// Tag unit testbench

`timescale 1ns/1ps

module tag_bench;

  localparam int SESSIONS = 1024;
  localparam int HEAP_ENTRIES = 1023;
  localparam int INIT_CYCLES = 256;
  localparam int STARVE_SLOTS = 65536;
  localparam longint REFRESH_LIMIT = 64'd1 << 27;
  localparam int COMMAND_LIMIT = 12;
  localparam int TAG_LATENCY = 6;

  typedef struct {
    logic [9:0]  session;
    logic [9:0]  handle;
    logic [11:0] length;
    logic [79:0] time_value;
    longint      granted;
  } message_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        grant_valid = 1'b0;
  logic [31:0] grant_desc = '0;
  logic        slot_open;
  logic [9:0]  occupancy = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [9:0]  cmd_session = '0;
  logic [7:0]  cmd_weight = 8'd1;
  logic        cmd_done;
  logic [7:0]  cmd_rdata;
  logic [55:0] v;
  logic        ins_valid;
  logic [31:0] ins_tag;
  logic [9:0]  ins_handle;
  logic        init_done;

  wfq_tag dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .grant_valid (grant_valid),
    .grant_desc  (grant_desc),
    .slot_open   (slot_open),
    .occupancy   (occupancy),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_session (cmd_session),
    .cmd_weight  (cmd_weight),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .v           (v),
    .ins_valid   (ins_valid),
    .ins_tag     (ins_tag),
    .ins_handle  (ins_handle),
    .init_done   (init_done)
  );

  always #0.588 clk = ~clk;

  // Settings of the run
  string  test_name;
  int     seed;
  longint cycles;
  int     message_percent;
  int     command_percent;
  int     pop_percent;
  int     time_shift;
  int     hot_percent;
  bit     flood;
  bit     fill;
  longint reset_every;

  // Reference state, with F and V kept unwrapped
  logic [79:0] finish [SESSIONS];
  logic [7:0]  weight [SESSIONS];
  logic [79:0] time_now;
  logic [9:0]  hot [8];
  message_t    flight [$];

  // Pending weight command
  bit          command_open;
  bit          command_is_write;
  logic [9:0]  command_target;
  logic [7:0]  command_value;
  longint      command_start;

  // Bench state
  longint cycle;
  longint reset_cycle;
  longint released;
  longint errors;
  longint tags_checked;
  longint commands_checked;
  longint grants;
  int     heap_count;
  int     heap_peak;
  longint last_open;
  longint forced_slots;
  longint last_forced;
  bit     was_open;
  bit     ins_seen;
  bit     pop;
  logic [79:0] time_next;

  // Time of the last write to each table entry
  longint last_write [4][256];
  longint worst_gap;

  // Report a mismatch and stop after a few
  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("FAIL tag_bench %s: stopped after %0d errors", test_name, errors);
      $fatal(1);
    end
  endtask

  // Clear the reference as a core reset does
  task automatic reset_reference();
    for (int s = 0; s < SESSIONS; s++) begin
      finish[s] = '0;
      weight[s] = 8'd1;
    end
    time_now = '0;
    flight.delete();
    command_open = 1'b0;
    heap_count = 0;
    was_open = 1'b0;
    last_open = -1;
    last_forced = -1;
  endtask

  // Choose a session for the next message
  function automatic logic [9:0] pick_session();
    if (flood && $urandom_range(99) == 0) begin
      return {8'($urandom), 2'b00};
    end
    if (flood) begin
      return {hot[$urandom_range(7)][7:0], 2'b00};
    end
    if ($urandom_range(99) < hot_percent) begin
      return hot[$urandom_range(7)];
    end
    return 10'($urandom_range(SESSIONS - 1));
  endfunction

  // Choose a message length, with the edge values often
  function automatic logic [11:0] pick_length();
    int choice;
    choice = $urandom_range(9);
    if (choice == 0) begin
      return 12'd0;
    end
    if (choice == 1) begin
      return 12'hfff;
    end
    return 12'($urandom_range(4095));
  endfunction

  // Step V forward by a random amount
  function automatic logic [79:0] step_time(input logic [79:0] value);
    logic [63:0] step;
    if ($urandom_range(1) == 0) begin
      return value;
    end
    step = {$urandom, $urandom};
    step = step >> (64 - time_shift);
    return value + 80'(step);
  endfunction

  // Check the message that leaves T4
  task automatic check_message();
    message_t    expected;
    logic [79:0] start;
    logic [79:0] increment;
    logic [79:0] tag;
    if (flight.size() == 0) begin
      fail("ins_valid with no message in flight");
      return;
    end
    expected = flight.pop_front();
    start = (finish[expected.session] > expected.time_value) ? finish[expected.session] : expected.time_value;
    increment = 80'(expected.length) * 80'(weight[expected.session]);
    if (expected.length == 0) begin
      increment = 80'(weight[expected.session]);
    end
    tag = start + increment;
    finish[expected.session] = tag;
    if (ins_tag !== tag[31:0] || ins_handle !== expected.handle) begin
      fail($sformatf("session %0d: tag %h handle %0d, expected %h handle %0d", expected.session, ins_tag, ins_handle, tag[31:0], expected.handle));
    end
    if (cycle - expected.granted != TAG_LATENCY) begin
      fail($sformatf("insert ended %0d edges after the grant", cycle - expected.granted));
    end
    tags_checked++;
  endtask

  // Check the weight command that leaves T4
  task automatic check_command();
    if (!command_open) begin
      fail("cmd_done with no command");
      return;
    end
    if (command_is_write) begin
      weight[command_target] = command_value;
    end else if (cmd_rdata !== weight[command_target]) begin
      fail($sformatf("weight read of session %0d gave %0d, expected %0d", command_target, cmd_rdata, weight[command_target]));
    end
    if (cycle - command_start > COMMAND_LIMIT) begin
      fail($sformatf("command took %0d cycles", cycle - command_start));
    end
    command_open = 1'b0;
    commands_checked++;
  endtask

  // Check that the initialization left F = 0 and W = 1 everywhere
  for (genvar m = 0; m < 4; m++) begin : g_table
    task automatic check_cleared();
      for (int row = 0; row < 256; row++) begin
        if (dut.g_macro[m].u_table.u_macro.mem[row] !== {8'd1, 56'd0}) begin
          fail($sformatf("entry %0d not cleared: %h", row * 4 + m, dut.g_macro[m].u_table.u_macro.mem[row]));
        end
      end
    endtask

    task automatic scramble();
      for (int row = 0; row < 256; row++) begin
        dut.g_macro[m].u_table.u_macro.mem[row] = {$urandom, $urandom};
      end
    endtask

    // Record every write that the macro takes at this edge
    always @(posedge clk) begin
      if (!rst && init_done && dut.macro_enable[m] && dut.macro_write[m]) begin
        if (last_write[m][dut.macro_address[m]] >= 0 && cycle - last_write[m][dut.macro_address[m]] > worst_gap) begin
          worst_gap = cycle - last_write[m][dut.macro_address[m]];
        end
        last_write[m][dut.macro_address[m]] = cycle;
      end
    end
  end

  task automatic check_table_cleared();
    g_table[0].check_cleared();
    g_table[1].check_cleared();
    g_table[2].check_cleared();
    g_table[3].check_cleared();
  endtask

  task automatic scramble_table();
    g_table[0].scramble();
    g_table[1].scramble();
    g_table[2].scramble();
    g_table[3].scramble();
  endtask

  task automatic forget_writes();
    for (int m = 0; m < 4; m++) begin
      for (int row = 0; row < 256; row++) begin
        last_write[m][row] = -1;
      end
    end
  endtask

  // Drive the unit and check every result
  always @(posedge clk) begin
    cycle++;
    ins_seen = 1'b0;

    if (!rst) begin
      // Results of the cycle that ends at this edge
      if (ins_valid && cmd_done) begin
        fail("message and command left T4 in one cycle");
      end
      if (ins_valid) begin
        check_message();
        ins_seen = 1'b1;
      end
      if (cmd_done) begin
        check_command();
      end
      if (!init_done && (ins_valid || cmd_done || slot_open)) begin
        fail("activity before init_done");
      end
      if (init_done && cycle - released == INIT_CYCLES + 2) begin
        check_table_cleared();
      end
      if (init_done && cycle - released == INIT_CYCLES + 1) begin
        $display("cycle %0d: table cleared, init_done after %0d cycles", cycle, cycle - released - 1);
      end
      if (!init_done && cycle - released > INIT_CYCLES + 1) begin
        fail("init_done late");
      end
      if (init_done && cycle - released < INIT_CYCLES + 1) begin
        fail("init_done early");
      end

      // Slot cadence and forced sweep slots
      if (slot_open && was_open) begin
        fail("slot_open in two cycles in a row");
      end
      if (slot_open) begin
        if (last_open >= 0 && cycle - last_open == 4 && !command_open && heap_count + flight.size() < HEAP_ENTRIES) begin
          forced_slots++;
          if (flood && last_forced >= 0 && cycle - last_forced != 2 * (STARVE_SLOTS + 3)) begin
            fail($sformatf("forced sweep slots %0d cycles apart", cycle - last_forced));
          end
          last_forced = cycle;
        end
        last_open = cycle;
      end
      was_open = slot_open;
    end

    // Heap occupancy: an insert counts from the edge after ins_valid
    pop = (heap_count > 0) && ($urandom_range(99) < pop_percent);
    if (fill && heap_count < HEAP_ENTRIES) begin
      pop = 1'b0;
    end
    heap_count = heap_count + int'(ins_seen) - int'(pop);
    if (heap_count > heap_peak) begin
      heap_peak = heap_count;
    end
    if (rst) begin
      heap_count = 0;
    end
    occupancy <= 10'(heap_count);

    // V as the egress would move it
    time_next = time_now;
    if (!rst && init_done) begin
      time_next = step_time(time_now);
    end
    time_now = time_next;
    v <= time_next[55:0];

    // Grant as the arbiter would
    grant_valid <= 1'b0;
    if (!rst && slot_open && $urandom_range(99) < message_percent) begin
      message_t granted;
      granted.session = pick_session();
      granted.handle = 10'($urandom);
      granted.length = pick_length();
      granted.time_value = time_next;
      granted.granted = cycle;
      flight.push_back(granted);
      grant_valid <= 1'b1;
      grant_desc <= {granted.session, granted.handle, granted.length};
      grants++;
      if (heap_count + flight.size() > HEAP_ENTRIES) begin
        fail($sformatf("grant with %0d held and %0d in flight", heap_count, flight.size()));
      end
    end

    // Start a weight command now and then
    cmd_valid <= 1'b0;
    if (!rst && init_done && !command_open && $urandom_range(999) < command_percent * 10) begin
      command_open = 1'b1;
      command_is_write = ($urandom_range(1) == 0);
      command_target = pick_session();
      command_value = 8'($urandom_range(254) + 1);
      command_start = cycle;
      cmd_valid <= 1'b1;
      cmd_write <= command_is_write;
      cmd_session <= command_target;
      cmd_weight <= command_value;
    end

    // Reset in mid-traffic now and then
    if (reset_every > 0 && !rst && cycle - released > 1000 && $urandom_range(int'(reset_every)) == 0) begin
      rst <= 1'b1;
      reset_cycle = cycle;
      $display("cycle %0d: core reset with %0d messages in flight", cycle, flight.size());
    end else if (rst && cycle - reset_cycle >= 3) begin
      rst <= 1'b0;
      released = cycle;
      reset_reference();
      forget_writes();
    end

    if (cycle % 4000000 == 0) begin
      $display("cycle %0d: %0d tags and %0d commands checked, %0d forced slots, heap peak %0d", cycle, tags_checked, commands_checked, forced_slots, heap_peak);
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Defaults: mixed traffic with resets
    cycles = 400000;
    message_percent = 90;
    command_percent = 2;
    pop_percent = 45;
    time_shift = 24;
    hot_percent = 70;
    flood = 1'b0;
    fill = 1'b0;
    reset_every = 60000;

    case (test_name)
      "random": begin
      end
      "wide": begin
        // Move V by up to 2^41 a cycle and touch a cold session only once in
        // a hundred messages, so that V passes 2^56 many times and only the
        // sweep keeps idle entries within 2^55 of it
        time_shift = 41;
        hot_percent = 99;
        reset_every = 0;
        cycles = 3000000;
      end
      "fill": begin
        fill = 1'b1;
        command_percent = 1;
        reset_every = 0;
        cycles = 60000;
      end
      "flood": begin
        // One macro at every slot for more than two full sweeps of it, with V
        // moving past 2^55 so that an idle entry left unswept goes wrong
        flood = 1'b1;
        message_percent = 100;
        command_percent = 0;
        pop_percent = 100;
        time_shift = 31;
        reset_every = 0;
        cycles = 64'd3 << 25;
      end
      default: begin
        $display("FAIL tag_bench: unknown test %s", test_name);
        $fatal(1);
      end
    endcase
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("cycles set to %0d", cycles);
    end

    for (int i = 0; i < 8; i++) begin
      hot[i] = 10'($urandom_range(SESSIONS - 1));
    end
    hot[1] = hot[0];
    hot[2] = {hot[2][9:2], hot[0][1:0]};

    $display("tag_bench %s: seed %0d, %0d cycles", test_name, seed, cycles);
    cycle = 0;
    errors = 0;
    worst_gap = 0;
    heap_peak = 0;
    reset_cycle = 0;
    released = 0;
    reset_reference();
    forget_writes();
    scramble_table();

    wait (cycle >= cycles);
    @(posedge clk);

    // Every entry must have been written within the refresh limit
    for (int m = 0; m < 4; m++) begin
      for (int row = 0; row < 256; row++) begin
        if (last_write[m][row] < 0 || cycle - last_write[m][row] > worst_gap) begin
          worst_gap = (last_write[m][row] < 0) ? cycle - released : cycle - last_write[m][row];
        end
      end
    end
    $display("tag_bench %s: %0d grants, %0d tags and %0d commands checked", test_name, grants, tags_checked, commands_checked);
    $display("tag_bench %s: %0d forced sweep slots, heap peak %0d, longest gap between writes of an entry %0d cycles", test_name, forced_slots, heap_peak, worst_gap);
    if (tags_checked == 0) begin
      fail("no tag checked");
    end
    if (fill && heap_peak != HEAP_ENTRIES) begin
      fail($sformatf("heap peak %0d, expected %0d", heap_peak, HEAP_ENTRIES));
    end
    if (flood && forced_slots < cycles / (2 * (STARVE_SLOTS + 3)) - 1) begin
      fail($sformatf("only %0d forced sweep slots", forced_slots));
    end
    if (flood && worst_gap > REFRESH_LIMIT) begin
      fail($sformatf("an entry went %0d cycles without a write", worst_gap));
    end
    if (errors != 0) begin
      $display("FAIL tag_bench %s: %0d errors", test_name, errors);
      $fatal(1);
    end
    $display("PASS tag_bench %s", test_name);
    $finish;
  end

endmodule
