// Weighted fair-queue scheduler

module wfq #(
  parameter int SKID_DEPTH = 4
) (
  input  logic [7:0]   in_valid,
  output logic [7:0]   in_ready,
  input  logic [255:0] in_desc,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [9:0]   out_handle,
  output logic [31:0]  out_tag,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic        rst;
  logic        fabric_rst;

  // Ingress to tag unit
  logic        slot_open;
  logic        grant_valid;
  logic [31:0] grant_desc;
  logic [7:0]  accepted;

  // Tag unit to heap
  logic        ins_valid;
  logic [31:0] ins_tag;
  logic [9:0]  ins_handle;
  logic [9:0]  occupancy;
  logic        tag_init_done;
  logic        heap_init_done;

  // Heap to egress
  logic        pop_room;
  logic        pop_valid;
  logic [31:0] pop_tag;
  logic [9:0]  pop_handle;
  logic [55:0] v;
  logic        delivered;

  // Weight commands
  logic        core_ready;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_session;
  logic [7:0]  cmd_weight;
  logic        cmd_done;
  logic [7:0]  cmd_rdata;

  // Core side of the crossing
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_index;
  logic [9:0]  req_session;
  logic [7:0]  req_weight;
  logic        req_done;
  logic [31:0] req_rdata;

  // Fabric side of the crossing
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

  assign scan_out = '0;

  wfq_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  wfq_reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  wfq_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable      (core_ready),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_desc     (in_desc),
    .slot_open   (slot_open),
    .grant_valid (grant_valid),
    .grant_desc  (grant_desc),
    .accepted    (accepted)
  );

  wfq_tag u_tag (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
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
    .init_done   (tag_init_done)
  );

  wfq_heap u_heap (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ins_valid  (ins_valid),
    .ins_tag    (ins_tag),
    .ins_handle (ins_handle),
    .pop_room   (pop_room),
    .pop_valid  (pop_valid),
    .pop_tag    (pop_tag),
    .pop_handle (pop_handle),
    .occupancy  (occupancy),
    .init_done  (heap_init_done)
  );

  wfq_egress u_egress (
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

  wfq_counters u_counters (
    .clk            (clk),
    .rst            (rst),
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
    .core_rst      (rst),
    .c_core_ready  (core_ready),
    .c_req_valid   (req_valid),
    .c_req_write   (req_write),
    .c_req_index   (req_index),
    .c_req_session (req_session),
    .c_req_weight  (req_weight),
    .c_req_done    (req_done),
    .c_req_rdata   (req_rdata)
  );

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

endmodule
