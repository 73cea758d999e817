// Control unit testbench

`timescale 1ps/1ps

module control_tb;

  localparam int HCLK_PERIOD    = 2500;
  localparam int CLK_PERIOD     = 1176;
  localparam int FABRIC_RESET   = 16 * HCLK_PERIOD;
  localparam int CORE_RESET     = 4 * HCLK_PERIOD;
  localparam int MAX_WAITS      = 40;
  localparam int CORE_ANSWER    = 16;
  localparam int TAG_LATENCY    = 10;
  localparam int HANG           = 400;

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h004;
  localparam logic [11:0] ADDRESS_SESSION   = 12'h008;
  localparam logic [11:0] ADDRESS_WEIGHT    = 12'h00C;
  localparam logic [11:0] ADDRESS_POPPED    = 12'h010;
  localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h014;
  localparam logic [11:0] ADDRESS_ACCEPTED  = 12'h020;
  localparam logic [31:0] ID_VALUE          = 32'h5746_5101;

  typedef enum int {PENDING, OKAY, ERROR, CUT, DROPPED} outcome_t;

  typedef struct {
    int          id;
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [11:0]   address;
    bit [2:0]    size;
    bit [31:0]   wdata;
    bit          early;
    bit          first;
    bit          must_error;
    bit          must_okay;
    longint      accepted_at;
    bit          accepted_in_reset;
    bit          ready_seen;
    int          cycles;
    int          held;
    int          waits;
    int          session;
    bit [31:0]   count_low;
    bit [9:0]    peak_low;
  } transfer_t;

  // Clocks
  // The core clock starts at an odd time, so that no core edge meets an hclk edge.
  logic hclk = 1'b0;
  logic clk  = 1'b0;
  int   clock_phase;

  initial begin
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    wait (clock_phase != 0);
    #(clock_phase);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Resets
  logic hresetn = 1'b0;
  logic rst_n   = 1'b0;
  logic fabric_rst;
  logic core_rst;

  wfq_reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (1'b0),
    .rst       (fabric_rst)
  );

  wfq_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  // Bus
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        f_start;
  logic        f_write;
  logic [3:0]  f_index;
  logic [9:0]  f_session;
  logic [7:0]  f_weight;
  logic        f_idle;
  logic        f_done;
  logic [31:0] f_rdata;
  logic        f_abort;
  logic        f_core_ready;

  logic        core_ready;
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_index;
  logic [9:0]  req_session;
  logic [7:0]  req_weight;
  logic        req_done;
  logic [31:0] req_rdata;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_session;
  logic [7:0]  cmd_weight;
  logic        cmd_done = 1'b0;
  logic [7:0]  cmd_rdata = 8'd0;

  logic [7:0]  accepted = 8'd0;
  logic        delivered = 1'b0;
  logic [9:0]  occupancy = 10'd0;
  logic        tag_init_done = 1'b0;
  logic        heap_init_done = 1'b0;

  wfq_csr u_csr (
    .hclk         (hclk),
    .fabric_rst   (fabric_rst),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .f_start      (f_start),
    .f_write      (f_write),
    .f_index      (f_index),
    .f_session    (f_session),
    .f_weight     (f_weight),
    .f_idle       (f_idle),
    .f_done       (f_done),
    .f_rdata      (f_rdata),
    .f_abort      (f_abort),
    .f_core_ready (f_core_ready)
  );

  wfq_cdc u_cdc (
    .hclk          (hclk),
    .fabric_rst    (fabric_rst),
    .f_start       (f_start),
    .f_write       (f_write),
    .f_index       (f_index),
    .f_session     (f_session),
    .f_weight      (f_weight),
    .f_idle        (f_idle),
    .f_done        (f_done),
    .f_rdata       (f_rdata),
    .f_abort       (f_abort),
    .f_core_ready  (f_core_ready),
    .clk           (clk),
    .core_rst      (core_rst),
    .c_core_ready  (core_ready),
    .c_req_valid   (req_valid),
    .c_req_write   (req_write),
    .c_req_index   (req_index),
    .c_req_session (req_session),
    .c_req_weight  (req_weight),
    .c_req_done    (req_done),
    .c_req_rdata   (req_rdata)
  );

  wfq_counters u_counters (
    .clk            (clk),
    .rst            (core_rst),
    .tag_init_done  (tag_init_done),
    .heap_init_done (heap_init_done),
    .core_ready     (core_ready),
    .accepted       (accepted),
    .delivered      (delivered),
    .occupancy      (occupancy),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_session    (req_session),
    .req_weight     (req_weight),
    .req_done       (req_done),
    .req_rdata      (req_rdata),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_session    (cmd_session),
    .cmd_weight     (cmd_weight),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

  // Failures
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL  %0t ps: %s", $time, message);
    if (failures >= 10) begin
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Weights that a read may return, one bit for each value
  bit [255:0] allowed [1024];
  bit [255:0] issued [1024];

  // Core side: counter inputs and their reference counts
  bit [31:0] reference_accepted [8];
  bit [31:0] reference_popped;
  bit [9:0]  reference_peak;
  longint    occupancy_time [$];
  bit [9:0]  occupancy_value [$];
  longint    last_not_ready = -1;
  int        init_count;
  int        heap_init_extra;

  always @(posedge clk) begin
    if (core_rst) begin
      for (int port = 0; port < 8; port++) begin
        reference_accepted[port] = 32'd0;
      end
      reference_popped = 32'd0;
      reference_peak = 10'd0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        reference_accepted[port] += {31'd0, accepted[port]};
      end
      reference_popped += {31'd0, delivered};
      if (occupancy > reference_peak) begin
        reference_peak = occupancy;
      end
    end

    // Drive new counter inputs
    accepted <= 8'($urandom) & 8'($urandom);
    delivered <= ($urandom_range(0, 2) == 0);
    if ($urandom_range(0, 3) == 0) begin
      logic [9:0] next;
      next = occupancy;
      if ($urandom_range(0, 1) == 1 && occupancy < 10'd1023) begin
        next = occupancy + 10'd1;
      end else if (occupancy > 10'd0) begin
        next = occupancy - 10'd1;
      end
      occupancy <= next;
      occupancy_time.push_back($time);
      occupancy_value.push_back(next);
      if (occupancy_time.size() > 4000) begin
        void'(occupancy_time.pop_front());
        void'(occupancy_value.pop_front());
      end
    end

    if (!core_ready || core_rst) begin
      last_not_ready = $time;
    end
  end

  // Tag unit stand-in: weight table, its initialization and the command port
  bit [7:0] table_weight [1024];
  bit       command_pending = 1'b0;
  bit       command_write;
  int       command_session;
  bit [7:0] command_weight;
  int       command_timer;
  int       writes_applied = 0;

  always @(posedge clk) begin
    cmd_done <= 1'b0;
    if (core_rst) begin
      for (int session = 0; session < 1024; session++) begin
        table_weight[session] = 8'd1;
        allowed[session] = 256'd2;
      end
      command_pending = 1'b0;
      init_count = 0;
      heap_init_extra = $urandom_range(0, 6);
      tag_init_done <= 1'b0;
      heap_init_done <= 1'b0;
    end else begin
      init_count++;
      tag_init_done <= (init_count >= 256);
      heap_init_done <= (init_count >= 256 + heap_init_extra);

      if (cmd_valid) begin
        check(!command_pending, "weight command while one is pending");
        command_pending = 1'b1;
        command_write = cmd_write;
        command_session = int'(cmd_session);
        command_weight = cmd_weight;
        command_timer = $urandom_range(1, TAG_LATENCY);
      end else if (command_pending) begin
        command_timer--;
        if (command_timer == 0) begin
          if (command_write) begin
            check(issued[command_session][command_weight],
                  $sformatf("weight %0d written to session %0d was never issued", command_weight,
                            command_session));
            check(command_weight != 8'd0, "weight 0 reached the table");
            table_weight[command_session] = command_weight;
            writes_applied++;
          end
          cmd_done <= 1'b1;
          cmd_rdata <= table_weight[command_session];
          command_pending = 1'b0;
        end
      end
    end
  end

  // Time the core's answer
  int answer_cycles = -1;
  int answer_worst = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      answer_cycles = -1;
    end else begin
      if (answer_cycles >= 0) begin
        answer_cycles++;
      end
      if (u_cdc.c_request_rise & core_ready) begin
        answer_cycles = 0;
      end
      if (req_done && answer_cycles >= 0) begin
        check(answer_cycles <= CORE_ANSWER, $sformatf("core answered after %0d cycles", answer_cycles));
        if (answer_cycles > answer_worst) begin
          answer_worst = answer_cycles;
        end
        answer_cycles = -1;
      end
    end
  end

  // Interconnect: with a second slave, hready comes from the slave of the data phase
  bit   shared_bus = 1'b0;
  logic data_selected;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_selected <= 1'b0;
    end else if (hready) begin
      data_selected <= hsel;
    end
  end

  assign hready = (shared_bus && !data_selected) ? 1'b1 : hreadyout;

  // Master
  logic        bus_sel    = 1'b0;
  logic [1:0]  bus_trans  = 2'b00;
  logic        bus_write  = 1'b0;
  logic [11:0] bus_addr   = 12'd0;
  logic [2:0]  bus_size   = 3'd2;
  logic [2:0]  bus_burst  = 3'd0;
  logic [3:0]  bus_prot   = 4'd0;
  logic [31:0] bus_wdata  = 32'd0;

  // The master leaves the address phase at once when hresetn falls
  assign hsel   = bus_sel;
  assign htrans = hresetn ? bus_trans : 2'b00;
  assign hwrite = bus_write;
  assign haddr  = bus_addr;
  assign hsize  = bus_size;
  assign hburst = bus_burst;
  assign hprot  = bus_prot;
  assign hwdata = bus_wdata;

  transfer_t waiting [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_active = 1'b0;
  bit        data_active = 1'b0;
  bit        master_in_reset = 1'b0;
  int        next_id = 0;
  int        finished = 0;
  int        last_accepted = -1;
  bit [9:0]  session_shadow = 10'd0;
  outcome_t  outcome [int];
  bit [31:0] result_data [int];

  int count_okay = 0;
  int count_error = 0;
  int count_cut = 0;
  int count_dropped = 0;
  int count_in_reset = 0;
  int count_first = 0;
  int wait_worst = 0;

  function automatic bit [31:0] counter_reference(bit [3:0] index);
    if (index == 4'd4) begin
      return reference_popped;
    end
    if (index[3]) begin
      return reference_accepted[index[2:0]];
    end
    return 32'd0;
  endfunction

  function automatic bit [9:0] peak_reference();
    return (occupancy > reference_peak) ? occupancy : reference_peak;
  endfunction

  function automatic bit occupancy_seen(bit [9:0] value, longint start_time, longint end_time);
    bit [9:0] current;
    current = 10'd0;
    for (int entry = 0; entry < occupancy_time.size(); entry++) begin
      if (occupancy_time[entry] <= start_time) begin
        current = occupancy_value[entry];
      end else if (occupancy_time[entry] <= end_time && occupancy_value[entry] == value) begin
        return 1'b1;
      end
    end
    return current == value;
  endfunction

  function automatic bit weight_write(transfer_t x);
    return x.sel && x.trans[1] && x.write && x.size == 3'd2 && x.address == ADDRESS_WEIGHT;
  endfunction

  // Check a finished transfer against the interface rules
  function automatic void judge(transfer_t x, outcome_t result, bit [31:0] data);
    bit [3:0] index;
    bit       legal;
    bit       local_register;
    bit       overlap;
    string    name;

    index = x.address[5:2];
    // Cycles in which the reset synchronizer held the slave do not count
    x.cycles -= x.held;
    name = $sformatf("transfer %0d (%s %03h size %0d trans %0d)", x.id, x.write ? "write" : "read",
                     x.address, x.size, x.trans);

    if (!x.sel || !x.trans[1]) begin
      check(result == OKAY && x.cycles == 1, $sformatf("%s: idle transfer not OKAY at once", name));
      return;
    end

    legal = x.size == 3'd2 && x.address[1:0] == 2'd0 && x.address[11:6] == 6'd0 && index != 4'd6 &&
            index != 4'd7;
    local_register = index <= 4'd2;
    overlap = last_not_ready >= x.accepted_at - 4 * HCLK_PERIOD;

    // Decoding errors and read-only registers
    if (!legal || (x.write && index != 4'd2 && index != 4'd3)) begin
      check(result == ERROR && x.cycles == 2 && x.waits == 0,
            $sformatf("%s: %s after %0d cycles, want ERROR with no wait", name, result.name(), x.cycles));
      return;
    end

    if (local_register) begin
      check(result == OKAY && x.cycles == 1,
            $sformatf("%s: %s after %0d cycles, want OKAY with no wait", name, result.name(), x.cycles));
      if (x.write) begin
        session_shadow = x.wdata[9:0];
      end else if (index == 4'd0) begin
        check(data == ID_VALUE, $sformatf("%s: ID read %08h", name, data));
      end else if (index == 4'd1) begin
        check(data == {31'd0, x.ready_seen}, $sformatf("%s: STATUS read %08h", name, data));
      end else begin
        check(data == {22'd0, session_shadow}, $sformatf("%s: SESSION read %08h", name, data));
      end
      return;
    end

    // Core registers
    if (!x.ready_seen) begin
      check(result == ERROR && x.cycles == 2 && x.waits == 0,
            $sformatf("%s: %s after %0d cycles while the core is not ready", name, result.name(), x.cycles));
      return;
    end
    check(!x.must_error, $sformatf("%s: core seen ready in the first cycle after rst_n rose", name));

    if (x.write && x.wdata[7:0] == 8'd0) begin
      check(result == ERROR && x.cycles == 3 && x.waits == 1,
            $sformatf("%s: zero weight gave %s after %0d cycles", name, result.name(), x.cycles));
      return;
    end

    if (!overlap) begin
      check(result == OKAY, $sformatf("%s: %s with the core ready", name, result.name()));
    end
    if (result == OKAY) begin
      check(x.waits >= 4, $sformatf("%s: OKAY after %0d wait states, too few for the crossing", name, x.waits));
      check(x.waits <= MAX_WAITS, $sformatf("%s: %0d wait states", name, x.waits));
      if (x.waits > wait_worst) begin
        wait_worst = x.waits;
      end
    end
    if (result != OKAY) begin
      return;
    end

    if (x.write) begin
      if (overlap) begin
        allowed[x.session] |= 256'd1 << x.wdata[7:0];
      end else begin
        allowed[x.session] = 256'd1 << x.wdata[7:0];
      end
      return;
    end
    if (overlap) begin
      return;
    end

    if (index == 4'd3) begin
      check(data[31:8] == 24'd0 && allowed[x.session][data[7:0]],
            $sformatf("%s: session %0d weight read %08h", name, x.session, data));
      allowed[x.session] = 256'd1 << data[7:0];
    end else if (index == 4'd5) begin
      check(data[31:26] == 6'd0 && data[15:10] == 6'd0, $sformatf("%s: OCCUPANCY %08h", name, data));
      check(data[25:16] >= x.peak_low && data[25:16] <= peak_reference() && data[9:0] <= data[25:16],
            $sformatf("%s: peak %0d and current %0d, peak outside %0d to %0d", name, data[25:16], data[9:0],
                      x.peak_low, peak_reference()));
      check(occupancy_seen(data[9:0], x.accepted_at, $time),
            $sformatf("%s: occupancy %0d not seen during the access", name, data[9:0]));
    end else begin
      check(data >= x.count_low && data <= counter_reference(index),
            $sformatf("%s: count %0d outside %0d to %0d", name, data, x.count_low, counter_reference(index)));
    end
  endfunction

  function automatic void finish(transfer_t x, outcome_t result, bit [31:0] data);
    outcome[x.id] = result;
    result_data[x.id] = data;
    finished++;
    case (result)
      OKAY: count_okay++;
      ERROR: count_error++;
      CUT: count_cut++;
      default: count_dropped++;
    endcase
    if (result == CUT && weight_write(x) && x.wdata[7:0] != 8'd0) begin
      allowed[x.session] |= 256'd1 << x.wdata[7:0];
    end
    if (x.first) begin
      check(result == OKAY || (result == ERROR && !x.must_okay),
            $sformatf("first access after a reset: %s", result.name()));
      count_first++;
    end
    if (result == OKAY || result == ERROR) begin
      judge(x, result, data);
    end
  endfunction

  function automatic void present(transfer_t x);
    address_phase = x;
    address_active = 1'b1;
    bus_sel   <= x.sel;
    bus_trans <= x.trans;
    bus_write <= x.write;
    bus_addr  <= x.address;
    bus_size  <= x.size;
    bus_burst <= 3'($urandom);
    bus_prot  <= 4'($urandom);
  endfunction

  function automatic void present_idle();
    bus_sel   <= shared_bus ? 1'($urandom) : 1'b1;
    bus_trans <= 2'b00;
    bus_addr  <= 12'($urandom);
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      // Drop every transfer at the first edge in reset
      if (!master_in_reset) begin
        if (data_active) begin
          finish(data_phase, CUT, 32'd0);
        end
        if (address_active) begin
          finish(address_phase, DROPPED, 32'd0);
        end
        while (waiting.size() != 0) begin
          finish(waiting.pop_front(), DROPPED, 32'd0);
        end
        data_active = 1'b0;
        address_active = 1'b0;
        session_shadow = 10'd0;
      end
      master_in_reset = 1'b1;

      // Set up a transfer that starts as hresetn rises
      if (!address_active && waiting.size() != 0 && waiting[0].early) begin
        present(waiting.pop_front());
      end else if (!address_active) begin
        present_idle();
      end
    end else begin
      master_in_reset = 1'b0;

      // Watch the data phase
      if (data_active) begin
        if (data_phase.cycles == 0) begin
          data_phase.ready_seen = f_core_ready;
        end
        data_phase.cycles++;
        if (fabric_rst) begin
          data_phase.held++;
        end
        check(hrdata == 32'd0 || (hready && !hresp && !data_phase.write && data_phase.sel),
              $sformatf("hrdata %08h outside the last cycle of an OKAY read", hrdata));
        if (hready) begin
          finish(data_phase, hresp ? ERROR : OKAY, hrdata);
          data_active = 1'b0;
        end else if (!hresp && !fabric_rst) begin
          data_phase.waits++;
        end
        if (data_active && data_phase.cycles > HANG) begin
          $fatal(1, "transfer %0d hangs", data_phase.id);
        end
      end else begin
        check(hrdata == 32'd0, $sformatf("hrdata %08h with no data phase", hrdata));
      end

      // Move the address phase on
      if (hready && address_active) begin
        data_phase = address_phase;
        data_phase.accepted_at = $time;
        data_phase.accepted_in_reset = fabric_rst;
        data_phase.session = int'(session_shadow);
        data_phase.count_low = counter_reference(data_phase.address[5:2]);
        data_phase.peak_low = peak_reference();
        if (weight_write(data_phase)) begin
          issued[data_phase.session][data_phase.wdata[7:0]] = 1'b1;
        end
        if (fabric_rst) begin
          count_in_reset++;
        end
        bus_wdata <= data_phase.wdata;
        data_active = 1'b1;
        address_active = 1'b0;
        last_accepted = data_phase.id;
      end
      if (!address_active && waiting.size() != 0) begin
        present(waiting.pop_front());
      end else if (!address_active) begin
        present_idle();
      end
    end
  end

  // Protocol of the response
  logic last_ready = 1'b1;
  logic last_error = 1'b0;

  always @(posedge hclk) begin
    if (fabric_rst) begin
      check(!hreadyout && !hresp && hrdata == 32'd0, "port open while the fabric reset holds");
    end else begin
      if (last_error && !last_ready) begin
        check(hresp && hreadyout, "ERROR not completed in its second cycle");
      end
      if (hresp && hreadyout) begin
        check(last_error && !last_ready, "ERROR without its first cycle");
      end
    end
    last_ready <= hreadyout;
    last_error <= hresp;
  end

  // Transfers
  function automatic transfer_t make(bit write, bit [11:0] address, bit [31:0] wdata);
    transfer_t x;
    x = '{default: 0};
    x.id = next_id;
    next_id++;
    x.sel = 1'b1;
    x.trans = 2'b10;
    x.write = write;
    x.address = address;
    x.size = 3'd2;
    x.wdata = wdata;
    return x;
  endfunction

  function automatic int push(transfer_t x);
    waiting.push_back(x);
    return x.id;
  endfunction

  function automatic int read(bit [11:0] address);
    return push(make(1'b0, address, 32'($urandom)));
  endfunction

  function automatic int write(bit [11:0] address, bit [31:0] wdata);
    return push(make(1'b1, address, wdata));
  endfunction

  function automatic transfer_t random_transfer();
    transfer_t x;
    int        kind;
    kind = $urandom_range(0, 99);
    x = make(1'b0, ADDRESS_POPPED, 32'($urandom));
    if (kind < 12) begin
      x.address = ADDRESS_WEIGHT;
    end else if (kind < 20) begin
      x.address = ADDRESS_POPPED;
    end else if (kind < 28) begin
      x.address = ADDRESS_OCCUPANCY;
    end else if (kind < 40) begin
      x.address = ADDRESS_ACCEPTED + 12'(4 * $urandom_range(0, 7));
    end else if (kind < 58) begin
      x.write = 1'b1;
      x.address = ADDRESS_WEIGHT;
      x.wdata = ($urandom_range(0, 19) == 0) ? {24'($urandom), 8'd0} : 32'($urandom_range(1, 255));
    end else if (kind < 66) begin
      x.write = 1'b1;
      x.address = ADDRESS_SESSION;
      x.wdata = {22'($urandom), 10'($urandom_range(0, 7) * 129)};
    end else if (kind < 76) begin
      x.address = 12'(4 * $urandom_range(0, 2));
    end else if (kind < 82) begin
      x.write = $urandom_range(0, 1) == 1;
      x.address = 12'($urandom);
    end else if (kind < 86) begin
      x.write = $urandom_range(0, 1) == 1;
      x.address = 12'(4 * $urandom_range(0, 15));
      x.size = 3'($urandom_range(0, 3));
    end else if (kind < 90) begin
      x.write = 1'b1;
      x.address = 12'(4 * $urandom_range(0, 15));
    end else if (kind < 95) begin
      x.trans = 2'($urandom_range(0, 1));
      x.address = 12'(4 * $urandom_range(0, 15));
    end else begin
      x.sel = 1'b0;
      x.write = $urandom_range(0, 1) == 1;
      x.address = 12'(4 * $urandom_range(0, 15));
    end
    return x;
  endfunction

  task automatic wait_for(int id);
    while (!outcome.exists(id)) begin
      @(posedge hclk);
    end
  endtask

  task automatic drain();
    while (finished < next_id) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_core_ready();
    int id;
    int polls;
    polls = 0;
    forever begin
      id = read(ADDRESS_STATUS);
      wait_for(id);
      if (outcome[id] == OKAY && result_data[id][0]) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        $fatal(1, "CORE_READY never read 1");
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // Set a session and its weight, and read it back
  task automatic set_weight(int session, int weight);
    void'(write(ADDRESS_SESSION, 32'(session)));
    void'(write(ADDRESS_WEIGHT, 32'(weight)));
    void'(read(ADDRESS_WEIGHT));
    drain();
  endtask

  task automatic read_weight(int session, output bit [7:0] weight);
    int id;
    void'(write(ADDRESS_SESSION, 32'(session)));
    id = read(ADDRESS_WEIGHT);
    wait_for(id);
    weight = result_data[id][7:0];
  endtask

  // Queue the first access after a reset while the reset is still low
  function automatic transfer_t first_access(int kind, bit must_error, bit front);
    transfer_t x;
    case (kind % 3)
      0: x = make(1'b1, ADDRESS_WEIGHT, 32'($urandom_range(1, 255)));
      1: x = make(1'b0, ADDRESS_POPPED + 12'(16 * $urandom_range(0, 1)), 32'd0);
      default: x = make(1'b1, ADDRESS_SESSION, 32'($urandom_range(0, 1023)));
    endcase
    x.early = $urandom_range(0, 1) == 1;
    x.first = 1'b1;
    x.must_error = must_error && kind % 3 != 2;
    x.must_okay = !must_error;
    if (front) begin
      waiting.push_front(x);
    end else begin
      waiting.push_back(x);
    end
    return x;
  endfunction

  task automatic random_traffic(int count);
    for (int number = 0; number < count; number++) begin
      void'(push(random_transfer()));
      if (waiting.size() > 4) begin
        while (waiting.size() > 1) begin
          @(posedge hclk);
        end
      end
    end
    drain();
  endtask

  // A fabric reset at a given time after a weight write, or the read ahead of it, is taken
  int kept_old = 0;
  int took_new = 0;

  task automatic fabric_reset_trial(int offset, int kind);
    int        session;
    int        old_weight;
    int        new_weight;
    int        id;
    bit [7:0]  weight;
    transfer_t first;
    session = $urandom_range(1, 1023);
    old_weight = $urandom_range(1, 127);
    new_weight = $urandom_range(128, 255);
    shared_bus = $urandom_range(0, 1) == 1;
    set_weight(session, old_weight);

    // A read ahead of the write keeps the crossing busy, so the reset can
    // also meet the write before it crosses
    if (kind % 2 == 1) begin
      id = read(ADDRESS_WEIGHT);
      void'(write(ADDRESS_WEIGHT, 32'(new_weight)));
    end else begin
      id = write(ADDRESS_WEIGHT, 32'(new_weight));
    end
    void'(read(ADDRESS_ACCEPTED + 12'(4 * $urandom_range(0, 7))));
    void'(read(ADDRESS_WEIGHT));
    while (last_accepted < id) begin
      @(posedge hclk);
    end
    #(offset);
    hresetn = 1'b0;
    #(FABRIC_RESET / 2);
    first = first_access(kind, 1'b0, 1'b0);
    #(FABRIC_RESET - FABRIC_RESET / 2);
    hresetn = 1'b1;
    drain();

    // A weight write as the first access went to session 0
    if (weight_write(first)) begin
      read_weight(0, weight);
      check(weight == first.wdata[7:0],
            $sformatf("first access wrote weight %0d, session 0 reads %0d", first.wdata[7:0], weight));
    end

    // The weight is the old one or the new one, never a mixture
    read_weight(session, weight);
    check(weight == 8'(old_weight) || weight == 8'(new_weight),
          $sformatf("session %0d weight %0d after a fabric reset, want %0d or %0d", session, weight,
                    old_weight, new_weight));
    if (weight == 8'(new_weight)) begin
      took_new++;
    end else begin
      kept_old++;
    end
    random_traffic(8);
  endtask

  // A core reset at a given time after a weight write is taken
  task automatic core_reset_trial(int offset, int kind);
    int       session;
    int       id;
    bit [7:0] weight;
    session = $urandom_range(0, 1023);
    shared_bus = $urandom_range(0, 1) == 1;
    set_weight(session, $urandom_range(2, 255));

    id = write(ADDRESS_WEIGHT, 32'($urandom_range(2, 255)));
    void'(read(ADDRESS_POPPED));
    void'(read(ADDRESS_WEIGHT));
    void'(read(ADDRESS_STATUS));
    while (last_accepted < id) begin
      @(posedge hclk);
    end
    #(offset);
    rst_n = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;

    // The core is initializing, so a core register in the first cycle fails at once
    void'(first_access(kind, 1'b1, 1'b1));
    random_traffic(6);
    wait_core_ready();
    read_weight(session, weight);
    check(weight == 8'd1, $sformatf("session %0d weight %0d after a core reset", session, weight));
    random_traffic(8);
  endtask

  // Both resets at the longer minimum, from a state in mid-traffic
  task automatic both_reset_trial(int offset, int kind);
    int       session;
    bit [7:0] weight;
    int       skew;
    session = $urandom_range(0, 1023);
    shared_bus = $urandom_range(0, 1) == 1;
    set_weight(session, $urandom_range(2, 255));
    void'(write(ADDRESS_WEIGHT, 32'($urandom_range(2, 255))));
    for (int number = 0; number < 4; number++) begin
      void'(push(random_transfer()));
    end
    #(offset);
    skew = $urandom_range(0, 3 * HCLK_PERIOD);
    if (kind % 2 == 0) begin
      hresetn = 1'b0;
      #(skew);
      rst_n = 1'b0;
      #(FABRIC_RESET / 2);
      void'(first_access(kind, 1'b1, 1'b0));
      #(FABRIC_RESET - FABRIC_RESET / 2 - skew);
      hresetn = 1'b1;
      #(skew);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      #(skew);
      hresetn = 1'b0;
      #(FABRIC_RESET / 2);
      void'(first_access(kind, 1'b1, 1'b0));
      #(FABRIC_RESET - FABRIC_RESET / 2);
      rst_n = 1'b1;
      #(skew);
      hresetn = 1'b1;
    end
    random_traffic(6);
    wait_core_ready();
    read_weight(session, weight);
    check(weight == 8'd1, $sformatf("session %0d weight %0d after both resets", session, weight));
  endtask

  // Directed accesses
  task automatic directed();
    bit [7:0] weight;
    void'(read(ADDRESS_ID));
    void'(read(ADDRESS_STATUS));
    void'(write(ADDRESS_SESSION, 32'hFFFF_F3A5));
    void'(read(ADDRESS_SESSION));
    void'(write(ADDRESS_WEIGHT, 32'h0000_00C3));
    void'(read(ADDRESS_WEIGHT));
    void'(write(ADDRESS_WEIGHT, 32'h0000_0000));
    void'(write(ADDRESS_WEIGHT, 32'h0000_0100));
    void'(read(ADDRESS_WEIGHT));
    void'(read(ADDRESS_POPPED));
    void'(read(ADDRESS_OCCUPANCY));
    for (int port = 0; port < 8; port++) begin
      void'(read(ADDRESS_ACCEPTED + 12'(4 * port)));
    end
    void'(read(12'h018));
    void'(read(12'h01C));
    void'(read(12'h040));
    void'(read(12'hFFC));
    void'(read(12'h002));
    void'(write(ADDRESS_ID, 32'd0));
    void'(write(ADDRESS_STATUS, 32'd0));
    void'(write(ADDRESS_POPPED, 32'd0));
    void'(write(ADDRESS_OCCUPANCY, 32'd0));
    void'(write(ADDRESS_ACCEPTED, 32'd0));
    drain();
    read_weight(32'h3A5, weight);
    check(weight == 8'hC3, $sformatf("session 0x3A5 weight %02h, want C3", weight));
  endtask

  // Sequence
  int seed;
  int trials;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 90;
    end
    void'($urandom(seed));
    clock_phase = 2 * $urandom_range(0, 587) + 1;
    for (int session = 0; session < 1024; session++) begin
      allowed[session] = 256'd2;
      issued[session] = 256'd0;
    end
    $display("control: seed %0d, core clock phase %0d ps, %0d trials for each reset", seed, clock_phase,
             trials);

    // Power up with both resets at their minimum length
    #(FABRIC_RESET + $urandom_range(0, HCLK_PERIOD));
    rst_n = 1'b1;
    #($urandom_range(0, 4 * HCLK_PERIOD));
    hresetn = 1'b1;
    wait_core_ready();
    $display("control: core ready at %0t ps", $time);

    directed();
    $display("control: directed accesses done, %0d checks", checks);

    random_traffic(3000);
    $display("control: random traffic done, %0d transfers, %0d checks", next_id, checks);

    for (int trial = 0; trial < trials; trial++) begin
      fabric_reset_trial(trial * HCLK_PERIOD / 3 + $urandom_range(0, HCLK_PERIOD / 3), trial);
    end
    $display("control: %0d fabric resets during a weight write: %0d kept the old weight, %0d took the new",
             trials, kept_old, took_new);

    for (int trial = 0; trial < trials; trial++) begin
      core_reset_trial(trial * HCLK_PERIOD / 3 + $urandom_range(0, HCLK_PERIOD / 3), trial);
    end
    $display("control: %0d core resets during a weight write", trials);

    for (int trial = 0; trial < trials / 2; trial++) begin
      both_reset_trial(trial * HCLK_PERIOD / 2 + $urandom_range(0, HCLK_PERIOD / 2), trial);
    end
    $display("control: %0d resets of both domains", trials / 2);

    random_traffic(2000);
    check(count_in_reset > 0, "no address phase was taken while the fabric reset synchronizer held");
    $display("control: %0d transfers: %0d OKAY, %0d ERROR, %0d cut off, %0d dropped", next_id, count_okay,
             count_error, count_cut, count_dropped);
    $display("control: %0d first accesses after a reset, %0d taken while the synchronizer held",
             count_first, count_in_reset);
    $display("control: %0d weight writes reached the table, at most %0d wait states, core answer in %0d cycles",
             writes_applied, wait_worst, answer_worst);
    $display("control: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $fatal(1, "control: FAIL");
    end
    $display("control: PASS");
    $finish;
  end

endmodule
