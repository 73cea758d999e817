// Ingress testbench

`timescale 1ns/1ps

module ingress_bench;

  localparam int PORTS = 8;

`ifdef SKID_DEPTH
  localparam int DEPTH = `SKID_DEPTH;
`else
  localparam int DEPTH = 8;
`endif

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         enable = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_ready;
  logic [255:0] in_desc = '0;
  logic         slot_open = 1'b0;
  logic         grant_valid;
  logic [31:0]  grant_desc;
  logic [7:0]   accepted;

  wfq_ingress #(
    .SKID_DEPTH (DEPTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .enable      (enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_desc     (in_desc),
    .slot_open   (slot_open),
    .grant_valid (grant_valid),
    .grant_desc  (grant_desc),
    .accepted    (accepted)
  );

  always #0.588 clk = ~clk;

  // Reference FIFOs and arbiter
  logic [31:0] queue [PORTS][$];
  logic [7:0]  ready_expected;
  int          last_port;
  bit          grant_expected;
  logic [31:0] desc_expected;
  logic [28:0] sequence_number [PORTS];

  // Stimulus settings
  int     valid_percent [PORTS];
  int     close_percent;
  longint enable_at;
  longint reset_at;

  // Counters
  longint cycle;
  longint errors;
  longint transfers;
  longint grants;
  longint port_transfers;
  bit     open_next;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("FAIL ingress_bench depth %0d: stopped after %0d errors", DEPTH, errors);
      $fatal(1);
    end
  endtask

  // Give a port a new descriptor that names the port and its sequence
  task automatic next_descriptor(input int port);
    in_desc[32*port +: 32] <= {3'(port), sequence_number[port]};
    sequence_number[port]++;
  endtask

  task automatic clear_reference();
    for (int port = 0; port < PORTS; port++) begin
      queue[port].delete();
    end
    ready_expected = '0;
    last_port = PORTS - 1;
    grant_expected = 1'b0;
  endtask

  always @(posedge clk) begin
    int granted;
    cycle++;

    // Check the grant made at the last edge
    if (grant_valid !== grant_expected) begin
      fail($sformatf("grant_valid %b, expected %b", grant_valid, grant_expected));
    end else if (grant_valid && grant_desc !== desc_expected) begin
      fail($sformatf("granted %h, expected %h", grant_desc, desc_expected));
    end

    // Check the ports in the cycle that ends now
    if (rst && in_ready !== '0) begin
      fail($sformatf("in_ready %b in reset", in_ready));
    end
    if (!rst && in_ready !== ready_expected) begin
      fail($sformatf("in_ready %b, expected %b", in_ready, ready_expected));
    end
    if (accepted !== (in_valid & in_ready)) begin
      fail($sformatf("accepted %b for valid %b ready %b", accepted, in_valid, in_ready));
    end

    if (rst) begin
      clear_reference();
    end else begin
      // Serve the first waiting port after the last one served
      grant_expected = 1'b0;
      if (slot_open) begin
        for (int step = 1; step <= PORTS; step++) begin
          granted = (last_port + step) % PORTS;
          if (!grant_expected && queue[granted].size() != 0) begin
            grant_expected = 1'b1;
            desc_expected = queue[granted].pop_front();
            last_port = granted;
            grants++;
          end
        end
      end

      // Take the transfers of this edge
      for (int port = 0; port < PORTS; port++) begin
        if (in_valid[port] && in_ready[port]) begin
          queue[port].push_back(in_desc[32*port +: 32]);
          transfers++;
          if (port == 0) begin
            port_transfers++;
          end
          next_descriptor(port);
        end
        if (queue[port].size() > DEPTH) begin
          fail($sformatf("port %0d holds %0d descriptors", port, queue[port].size()));
        end
        ready_expected[port] = enable && (queue[port].size() < DEPTH);
      end
    end

    // Offer descriptors at random
    for (int port = 0; port < PORTS; port++) begin
      in_valid[port] <= ($urandom_range(99) < valid_percent[port]);
    end

    // Open a slot every other cycle unless the tag unit holds it closed
    slot_open <= open_next && ($urandom_range(99) >= close_percent);
    open_next = !open_next;

    enable <= !rst && (cycle >= enable_at);
    if (reset_at > 0 && cycle == reset_at) begin
      rst <= 1'b1;
      $display("cycle %0d: reset with %0d descriptors held", cycle, queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() + queue[4].size() + queue[5].size() + queue[6].size() + queue[7].size());
    end
    if (rst && cycle >= reset_at + 3) begin
      rst <= 1'b0;
      enable_at = cycle + longint'($urandom_range(40));
    end

    if (cycle % 200000 == 0) begin
      $display("cycle %0d: %0d transfers, %0d grants", cycle, transfers, grants);
    end
  end

  // Run a phase for a number of cycles
  task automatic run(input string name, input longint length);
    $display("cycle %0d: phase %s", cycle, name);
    repeat (length) @(posedge clk);
  endtask

  initial begin
    int seed;
    longint sustained_start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ingress_bench: depth %0d, seed %0d", DEPTH, seed);

    cycle = 0;
    errors = 0;
    reset_at = 0;
    enable_at = 10;
    open_next = 1'b0;
    clear_reference();
    for (int port = 0; port < PORTS; port++) begin
      sequence_number[port] = '0;
      valid_percent[port] = 0;
      next_descriptor(port);
    end
    close_percent = 100;
    reset_at = 3;
    run("reset", 20);

    // One port alone fills its FIFO on consecutive edges
    valid_percent[0] = 100;
    port_transfers = 0;
    run("burst", 40);
    if (port_transfers != DEPTH) begin
      fail($sformatf("burst took %0d descriptors, expected %0d", port_transfers, DEPTH));
    end
    $display("cycle %0d: burst of %0d descriptors on port 0", cycle, port_transfers);

    // Sustained, one descriptor every two cycles
    close_percent = 0;
    run("drain", 40);
    sustained_start = port_transfers;
    run("sustained", 2000);
    if (port_transfers - sustained_start < 995) begin
      fail($sformatf("sustained rate %0d descriptors in 2000 cycles", port_transfers - sustained_start));
    end
    $display("cycle %0d: sustained %0d descriptors in 2000 cycles on port 0", cycle, port_transfers - sustained_start);

    // All ports, uneven load, slots closed at random, resets in traffic
    close_percent = 20;
    for (int round = 0; round < 20; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        valid_percent[port] = $urandom_range(100);
      end
      reset_at = (round % 4 == 3) ? cycle + longint'($urandom_range(20000)) : 0;
      run("random", 25000);
    end

    $display("ingress_bench depth %0d: %0d transfers, %0d grants checked", DEPTH, transfers, grants);
    if (grants == 0) begin
      fail("no grant checked");
    end
    if (errors != 0) begin
      $display("FAIL ingress_bench depth %0d: %0d errors", DEPTH, errors);
      $fatal(1);
    end
    $display("PASS ingress_bench depth %0d", DEPTH);
    $finish;
  end

endmodule
