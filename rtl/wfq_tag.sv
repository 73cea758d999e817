// Tag unit

module wfq_tag (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        grant_valid,
  input  logic [31:0] grant_desc,
  output logic        slot_open,
  input  logic [9:0]  occupancy,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_session,
  input  logic [7:0]  cmd_weight,
  output logic        cmd_done,
  output logic [7:0]  cmd_rdata,
  input  logic [55:0] v,
  output logic        ins_valid,
  output logic [31:0] ins_tag,
  output logic [9:0]  ins_handle,
  output logic        init_done
);

  localparam int MACROS = 4;
  localparam logic [63:0] INIT_WORD = {8'd1, 56'd0};
  localparam logic [10:0] HEAP_ENTRIES = 11'd1023;

  // Add three numbers without carry propagation
  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Slot phase
  logic       grant_cycle;
  logic       issue_cycle;

  // Initialization
  logic       init_busy;
  logic [7:0] init_row;

  // Weight command
  logic       command_pending;
  logic       command_issue;
  logic       command_write;
  logic [9:0] command_session;
  logic [7:0] command_weight;

  // Slot admission
  logic [1:0] in_flight;
  logic       room;

  // Virtual time transport
  logic [55:0] v_stage1;
  logic [55:0] v_stage2;

  // T0
  logic        t0_valid;
  logic        t0_writer;
  logic [9:0]  t0_session;
  logic [1:0]  t0_macro;
  logic [11:0] t0_length;
  logic        t0_after_ahead1;
  logic        t0_after_ahead2;

  // T1, table read issued
  logic        t1_message;
  logic        t1_command;
  logic        t1_write_command;
  logic        t1_writer;
  logic [9:0]  t1_session;
  logic [9:0]  t1_handle;
  logic [11:0] t1_length;
  logic [5:0]  t1_source;

  // T2, read data registered
  logic        t2_message;
  logic        t2_command;
  logic        t2_write_command;
  logic        t2_writer;
  logic [9:0]  t2_session;
  logic [9:0]  t2_handle;
  logic [11:0] t2_length;
  logic [5:0]  t2_source;
  logic [55:0] t2_time;
  logic [63:0] table_word [MACROS];

  // T3, increment registered
  logic [7:0]  weight_selected;
  logic [55:0] finish_selected;
  logic        time_later;
  logic [19:0] product_rows [8];
  logic [39:0] level1_a;
  logic [39:0] level1_b;
  logic [39:0] level2_a;
  logic [39:0] level2_b;
  logic [39:0] level3;
  logic [39:0] level4;
  logic        t3_message;
  logic        t3_command;
  logic        t3_writer;
  logic [9:0]  t3_session;
  logic [9:0]  t3_handle;
  logic [7:0]  t3_weight;
  logic [19:0] t3_start_low;
  logic [35:0] t3_last_high;
  logic [35:0] t3_last_high_next;
  logic [35:0] t3_time_high;
  logic [35:0] t3_time_high_next;
  logic        t3_time_later;
  logic [19:0] t3_sum;
  logic [19:0] t3_carry;

  // T4, finish tag registered
  logic [20:0] finish_low;
  logic [35:0] finish_high;
  logic        t4_writer;
  logic [9:0]  t4_session;
  logic [9:0]  t4_handle;
  logic [7:0]  t4_weight;
  logic [55:0] t4_finish;

  // Operation two slots ahead, for the bypass
  logic [7:0]  history_weight;
  logic [55:0] history_finish;

  // Sweep lane
  logic [9:0]  sweep_index;
  logic [15:0] sweep_wait;
  logic        sweep_starved;
  logic        sweep_go;
  logic        sweep_conflict;
  logic        sweep_t1_valid;
  logic        sweep_t1_drop;
  logic [9:0]  sweep_t1_index;
  logic        sweep_t2_valid;
  logic        sweep_t2_drop;
  logic [9:0]  sweep_t2_index;
  logic [3:0]  sweep_t2_source;
  logic [63:0] sweep_word;
  logic        sweep_time_later;
  logic        sweep_t3_valid;
  logic [9:0]  sweep_t3_index;
  logic [63:0] sweep_t3_word;
  logic        sweep_t4_valid;
  logic [9:0]  sweep_t4_index;
  logic [63:0] sweep_t4_word;

  // Macro pins
  logic        macro_enable [MACROS];
  logic        macro_write [MACROS];
  logic [7:0]  macro_address [MACROS];
  logic [63:0] macro_wdata [MACROS];
  logic [63:0] macro_rdata [MACROS];

  // Alternate grant and issue cycles
  assign issue_cycle = ~grant_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_cycle <= 1'b0;
    end else begin
      grant_cycle <= ~grant_cycle;
    end
  end

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hff) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Hold a weight command until its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
      command_issue <= 1'b0;
    end else begin
      command_issue <= grant_cycle & command_pending & init_done & ~sweep_starved;
      if (cmd_valid) begin
        command_pending <= 1'b1;
      end else if (grant_cycle & init_done & ~sweep_starved) begin
        command_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_write <= cmd_write;
      command_session <= cmd_session;
      command_weight <= cmd_weight;
    end
  end

  // Count the messages granted and not yet handed to the heap. The count of
  // an issue cycle holds for the grant cycle after it, because no grant falls
  // between them and an insert only moves a message into the occupancy.
  assign in_flight = 2'(grant_valid) + 2'(t1_message) + 2'(t2_message);

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      room <= ({1'b0, occupancy} + 11'(in_flight)) < HEAP_ENTRIES;
    end
  end

  assign slot_open = grant_cycle & init_done & ~command_pending & ~sweep_starved & room;

  // Bring V across the die
  always_ff @(posedge clk) begin
    v_stage1 <= v;
    v_stage2 <= v_stage1;
  end

  // Operation in T0
  assign t0_valid = grant_valid | command_issue;
  assign t0_writer = grant_valid | (command_issue & command_write);
  assign t0_session = command_issue ? command_session : grant_desc[31:22];
  assign t0_macro = t0_session[1:0];
  assign t0_length = command_issue ? 12'd0 : {grant_desc[11:1], grant_desc[0] | (grant_desc[11:0] == 12'd0)};

  // Find the same session in the two slots ahead
  assign t0_after_ahead1 = t1_writer & (t1_session == t0_session);
  assign t0_after_ahead2 = t3_writer & (t3_session == t0_session);

  // T1 and T2
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_message <= 1'b0;
      t1_command <= 1'b0;
      t1_write_command <= 1'b0;
      t1_writer <= 1'b0;
      t2_message <= 1'b0;
      t2_command <= 1'b0;
      t2_write_command <= 1'b0;
      t2_writer <= 1'b0;
    end else if (issue_cycle) begin
      t1_message <= grant_valid;
      t1_command <= command_issue;
      t1_write_command <= command_issue & command_write;
      t1_writer <= t0_writer;
      t2_message <= t1_message;
      t2_command <= t1_command;
      t2_write_command <= t1_write_command;
      t2_writer <= t1_writer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      t1_session <= t0_session;
      t1_handle <= grant_desc[21:12];
      t1_length <= t0_length;
      t1_source[0] <= t0_after_ahead1;
      t1_source[1] <= t0_after_ahead2 & ~t0_after_ahead1;
      for (int m = 0; m < MACROS; m++) begin
        t1_source[2+m] <= ~t0_after_ahead1 & ~t0_after_ahead2 & (t0_macro == 2'(m));
      end
      t2_session <= t1_session;
      t2_handle <= t1_handle;
      t2_length <= t1_length;
      t2_source <= t1_source;
      // Sample V with T2, which gives a message granted at edge 1 the V
      // after the pops up to edge 0
      t2_time <= v_stage2;
    end
  end

  // Register the macro outputs before any logic
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      table_word[m] <= macro_rdata[m];
    end
  end

  // Take W and F from the bypass or the table
  always_comb begin
    weight_selected = ({8{t2_source[0]}} & t4_weight) | ({8{t2_source[1]}} & history_weight);
    finish_selected = ({56{t2_source[0]}} & t4_finish) | ({56{t2_source[1]}} & history_finish);
    for (int m = 0; m < MACROS; m++) begin
      weight_selected = weight_selected | ({8{t2_source[2+m]}} & table_word[m][63:56]);
      finish_selected = finish_selected | ({56{t2_source[2+m]}} & table_word[m][55:0]);
    end
  end

  // Multiply into carry-save form. Every partial sum stays below the
  // product, which is below 2^20, so no carry leaves bit 19.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_rows[i] = weight_selected[i] ? (20'(t2_length) << i) : 20'd0;
    end
    level1_a = compress(product_rows[0], product_rows[1], product_rows[2]);
    level1_b = compress(product_rows[3], product_rows[4], product_rows[5]);
    level2_a = compress(level1_a[19:0], level1_a[39:20], level1_b[19:0]);
    level2_b = compress(level1_b[39:20], product_rows[6], product_rows[7]);
    level3 = compress(level2_a[19:0], level2_a[39:20], level2_b[19:0]);
    level4 = compress(level3[19:0], level3[39:20], level2_b[39:20]);
  end

  // Compare F with V
  assign time_later = $signed(finish_selected - t2_time) < 56'sd0;

  // T3
  always_ff @(posedge clk) begin
    if (rst) begin
      t3_message <= 1'b0;
      t3_command <= 1'b0;
      t3_writer <= 1'b0;
    end else if (grant_cycle) begin
      t3_message <= t2_message;
      t3_command <= t2_command;
      t3_writer <= t2_writer;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_cycle) begin
      t3_session <= t2_session;
      t3_handle <= t2_handle;
      t3_weight <= t2_write_command ? command_weight : weight_selected;
      t3_start_low <= time_later ? t2_time[19:0] : finish_selected[19:0];
      t3_last_high <= finish_selected[55:20];
      t3_last_high_next <= finish_selected[55:20] + 36'd1;
      t3_time_high <= t2_time[55:20];
      t3_time_high_next <= t2_time[55:20] + 36'd1;
      t3_time_later <= time_later;
      t3_sum <= level4[19:0];
      t3_carry <= level4[39:20];
    end
  end

  // Add the low 20 bits of the start and select its high bits, or their
  // increment from T3, by the carry. The sum and carry add up to the
  // increment, which is below 2^20, so the carry is 0 or 1.
  assign finish_low = 21'(t3_start_low) + 21'(t3_sum) + 21'(t3_carry);

  always_comb begin
    case ({t3_time_later, finish_low[20]})
      2'b00: finish_high = t3_last_high;
      2'b01: finish_high = t3_last_high_next;
      2'b10: finish_high = t3_time_high;
      default: finish_high = t3_time_high_next;
    endcase
  end

  // T4 and the history behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      t4_writer <= 1'b0;
    end else if (issue_cycle) begin
      t4_writer <= t3_writer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      t4_session <= t3_session;
      t4_handle <= t3_handle;
      t4_weight <= t3_weight;
      t4_finish <= {finish_high, finish_low[19:0]};
      history_weight <= t4_weight;
      history_finish <= t4_finish;
    end
  end

  // Pulse the results for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      ins_valid <= issue_cycle & t3_message;
      cmd_done <= issue_cycle & t3_command;
    end
  end

  assign ins_tag = t4_finish[31:0];
  assign ins_handle = t4_handle;
  assign cmd_rdata = t4_weight;

  // Sweep an entry on a macro that T0 leaves free. An operation of the same
  // session in the two slots ahead writes the entry after the sweep has read
  // it, so the sweep drops its write then. Later operations write after the
  // sweep and need no check.
  assign sweep_go = init_done & ~(t0_valid & (t0_macro == sweep_index[1:0]));
  assign sweep_conflict = (t1_writer & (t1_session == sweep_index)) | (t3_writer & (t3_session == sweep_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      sweep_wait <= '0;
      sweep_starved <= 1'b0;
      sweep_t1_valid <= 1'b0;
      sweep_t2_valid <= 1'b0;
    end else if (issue_cycle) begin
      sweep_t1_valid <= sweep_go;
      sweep_t2_valid <= sweep_t1_valid;
      if (sweep_go) begin
        sweep_index <= sweep_index + 1'b1;
        sweep_wait <= '0;
        sweep_starved <= 1'b0;
      end else if (init_done) begin
        sweep_wait <= sweep_wait + 1'b1;
        sweep_starved <= (sweep_wait == 16'hfffe);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      sweep_t1_index <= sweep_index;
      sweep_t1_drop <= sweep_conflict;
      sweep_t2_index <= sweep_t1_index;
      for (int m = 0; m < MACROS; m++) begin
        sweep_t2_source[m] <= (sweep_t1_index[1:0] == 2'(m));
      end
      sweep_t2_drop <= sweep_t1_drop;
    end
  end

  // Take the swept word from its macro
  always_comb begin
    sweep_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      sweep_word = sweep_word | ({64{sweep_t2_source[m]}} & table_word[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_t3_valid <= 1'b0;
    end else if (grant_cycle) begin
      sweep_t3_valid <= sweep_t2_valid & ~sweep_t2_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_cycle) begin
      sweep_t3_index <= sweep_t2_index;
      sweep_t3_word <= sweep_word;
    end
  end

  // Raise F to V
  assign sweep_time_later = $signed(sweep_t3_word[55:0] - v_stage2) < 56'sd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_t4_valid <= 1'b0;
    end else if (issue_cycle) begin
      sweep_t4_valid <= sweep_t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      sweep_t4_index <= sweep_t3_index;
      sweep_t4_word[63:56] <= sweep_t3_word[63:56];
      sweep_t4_word[55:0] <= sweep_time_later ? v_stage2 : sweep_t3_word[55:0];
    end
  end

  // Load the macro pins: reads after issue cycles, writes after grant cycles
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic lane_read;
    logic sweep_read;
    logic lane_write;
    logic sweep_write;

    assign lane_read = t0_valid & (t0_macro == 2'(m));
    assign sweep_read = sweep_go & (sweep_index[1:0] == 2'(m));
    assign lane_write = t4_writer & (t4_session[1:0] == 2'(m));
    assign sweep_write = sweep_t4_valid & (sweep_t4_index[1:0] == 2'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else if (init_busy) begin
        macro_enable[m] <= 1'b1;
        macro_write[m] <= 1'b1;
      end else if (issue_cycle) begin
        macro_enable[m] <= lane_read | sweep_read;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= lane_write | sweep_write;
        macro_write[m] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (init_busy) begin
        macro_address[m] <= init_row;
        macro_wdata[m] <= INIT_WORD;
      end else if (issue_cycle) begin
        if (lane_read) begin
          macro_address[m] <= t0_session[9:2];
        end else if (sweep_read) begin
          macro_address[m] <= sweep_index[9:2];
        end
      end else begin
        if (lane_write) begin
          macro_address[m] <= t4_session[9:2];
          macro_wdata[m] <= {t4_weight, t4_finish};
        end else if (sweep_write) begin
          macro_address[m] <= sweep_t4_index[9:2];
          macro_wdata[m] <= sweep_t4_word;
        end
      end
    end

    wfq_sram_256x64 u_table (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (macro_enable[m]),
      .we        (macro_write[m]),
      .addr      (macro_address[m]),
      .wdata     (macro_wdata[m]),
      .rdata     (macro_rdata[m])
    );
  end

endmodule
