// AHB-Lite register slave

module wfq_csr (
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ are told from IDLE and BUSY by bit 1 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bursts and protection are not decoded: every beat is an access of its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // Only SESSION and WEIGHT take write data, from bits 9 to 0 and 7 to 0
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        f_start,
  output logic        f_write,
  output logic [3:0]  f_index,
  output logic [9:0]  f_session,
  output logic [7:0]  f_weight,
  input  logic        f_idle,
  input  logic        f_done,
  input  logic [31:0] f_rdata,
  input  logic        f_abort,
  input  logic        f_core_ready
);

  localparam logic [31:0] ID_VALUE        = 32'h5746_5101;
  localparam logic [3:0]  INDEX_ID        = 4'd0;
  localparam logic [3:0]  INDEX_STATUS    = 4'd1;
  localparam logic [3:0]  INDEX_SESSION   = 4'd2;
  localparam logic [3:0]  INDEX_WEIGHT    = 4'd3;
  localparam logic [3:0]  INDEX_POPPED    = 4'd4;
  localparam logic [3:0]  INDEX_OCCUPANCY = 4'd5;

  typedef enum logic [2:0] {
    DATA,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        address_valid;
  logic        address_taken;
  logic        address_write;
  logic [3:0]  address_index;
  logic        address_legal;
  logic        index_local;
  logic        index_core;
  logic        index_writable;
  logic        address_error;
  logic        weight_zero;
  logic        launch;
  logic [9:0]  session;
  logic [31:0] local_data;
  logic [31:0] core_data;
  logic        ready;
  logic        error;
  logic [31:0] read_data;

  // Capture the address phase
  // These flops have no reset, so an address phase that the master presents
  // while the reset synchronizer still holds is kept and served after it.
  always_ff @(posedge hclk) begin
    if (hready) begin
      address_write <= hwrite;
      address_index <= haddr[5:2];
      address_legal <= (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:6] == 6'd0);
    end
  end

  always_ff @(posedge hclk) begin
    address_taken <= hready;
  end

  // Drop a data phase that a reset cut off
  // An address phase taken at the edge before is kept, because a master
  // leaving the same reset may start in the last cycle of the synchronizer.
  // Any older one, and a random state at power-up, is cleared.
  always_ff @(posedge hclk) begin
    if (hready) begin
      address_valid <= hsel & htrans[1];
    end else if (fabric_rst & ~address_taken) begin
      address_valid <= 1'b0;
    end
  end

  // Decode the register
  assign index_local    = (address_index == INDEX_ID) | (address_index == INDEX_STATUS) |
                          (address_index == INDEX_SESSION);
  assign index_core     = (address_index == INDEX_WEIGHT) | (address_index == INDEX_POPPED) |
                          (address_index == INDEX_OCCUPANCY) | address_index[3];
  assign index_writable = (address_index == INDEX_SESSION) | (address_index == INDEX_WEIGHT);
  assign address_error  = ~address_legal | ~(index_local | index_core) |
                          (address_write & ~index_writable) | (index_core & ~f_core_ready);

  // Refuse a zero weight before it crosses
  assign weight_zero = address_write & (hwdata[7:0] == 8'd0);

  // Start a core access once the crossing is idle
  assign launch  = ((state == DATA) & address_valid & ~address_error & index_core & ~weight_zero) |
                   ((state == LAUNCH) & f_core_ready);
  assign f_start = launch & f_idle;

  assign f_write   = address_write;
  assign f_index   = address_index;
  assign f_session = session;
  assign f_weight  = hwdata[7:0];

  // Step through the data phase
  always_comb begin
    state_next = state;
    case (state)
      DATA: begin
        if (address_valid & address_error) begin
          state_next = ERROR_LAST;
        end else if (address_valid & index_core & weight_zero) begin
          state_next = ERROR_FIRST;
        end else if (address_valid & index_core & f_idle) begin
          state_next = WAIT;
        end else if (address_valid & index_core) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        if (~f_core_ready) begin
          state_next = ERROR_FIRST;
        end else if (f_idle) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (f_done) begin
          state_next = DONE;
        end else if (f_abort) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (hready) begin
          state_next = DATA;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      state <= DATA;
    end else begin
      state <= state_next;
    end
  end

  // Write SESSION at the end of its data phase
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      session <= 10'd0;
    end else if ((state == DATA) & address_valid & ~address_error & (address_index == INDEX_SESSION) &
                 address_write & hready) begin
      session <= hwdata[9:0];
    end
  end

  // Keep the core's read data for the last cycle
  always_ff @(posedge hclk) begin
    if ((state == WAIT) & f_done) begin
      core_data <= address_write ? 32'd0 : f_rdata;
    end
  end

  // Select the local register
  always_comb begin
    case (address_index)
      INDEX_ID:      local_data = ID_VALUE;
      INDEX_STATUS:  local_data = {31'd0, f_core_ready};
      INDEX_SESSION: local_data = {22'd0, session};
      default:       local_data = 32'd0;
    endcase
  end

  // Drive the response
  always_comb begin
    ready     = 1'b1;
    error     = 1'b0;
    read_data = 32'd0;
    case (state)
      DATA: begin
        if (address_valid & address_error) begin
          ready = 1'b0;
          error = 1'b1;
        end else if (address_valid & index_core) begin
          ready = 1'b0;
        end else if (address_valid & ~address_write) begin
          read_data = local_data;
        end
      end
      LAUNCH, WAIT: begin
        ready = 1'b0;
      end
      ERROR_FIRST: begin
        ready = 1'b0;
        error = 1'b1;
      end
      ERROR_LAST: begin
        error = 1'b1;
      end
      default: begin
        read_data = core_data;
      end
    endcase
  end

  // Close the port while the reset synchronizer holds
  assign hreadyout = ready & ~fabric_rst;
  assign hresp     = error & ~fabric_rst;
  assign hrdata    = read_data & {32{~fabric_rst}};

endmodule
