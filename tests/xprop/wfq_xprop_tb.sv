// Four-state reset check

`timescale 1ns/1ps

module wfq_xprop_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_ready;
  logic [255:0] in_desc = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [9:0]   out_handle;
  logic [31:0]  out_tag;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         checking = 1'b0;
  integer       errors = 0;
  integer       delivered = 0;

  wfq dut (.*);

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Flag an unknown control output at every core edge once checking starts
  always @(posedge clk) begin
    if (checking) begin
      // Test each output alone, since Icarus misreads $isunknown of a concatenation
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(hreadyout) ||
          $isunknown(hresp) || $isunknown(scan_out)) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("XPROP FAIL %0t: in_ready=%b out_valid=%b hreadyout=%b hresp=%b scan_out=%h",
                   $time, in_ready, out_valid, hreadyout, hresp, scan_out);
        end
      end
      if (out_valid === 1'b1 && ($isunknown(out_handle) || $isunknown(out_tag))) begin
        errors = errors + 1;
        $display("XPROP FAIL %0t: unknown egress data %h %h", $time, out_handle, out_tag);
      end
      if (out_valid === 1'b1) begin
        delivered = delivered + 1;
      end
    end
  end

  initial begin
    $display("xprop: both resets low for 20 hclk cycles");
    repeat (20) @(posedge hclk);
    checking = 1'b1;
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("xprop: resets released, waiting for in_ready");
    fork
      begin
        wait (in_ready[0] === 1'b1);
      end
      begin
        repeat (600) @(posedge clk);
      end
    join_any
    disable fork;
    if (in_ready[0] !== 1'b1) begin
      errors = errors + 1;
      $display("XPROP FAIL: in_ready did not rise after initialization");
    end

    // Send one descriptor on each port
    $display("xprop: one descriptor a port");
    for (int port = 0; port < 8; port++) begin
      in_desc[32*port +: 32] = {10'(port * 3), 10'(port + 100), 12'(64 + port)};
    end
    @(negedge clk);
    in_valid = 8'hff;
    @(posedge clk);
    #0.1;
    in_valid = '0;
    repeat (100) @(posedge clk);

    // Read ID through AHB-Lite
    $display("xprop: AHB-Lite read of ID");
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (4) @(posedge hclk);

    if (delivered == 0) begin
      errors = errors + 1;
      $display("XPROP FAIL: no message reached the egress");
    end
    if (errors == 0) begin
      $display("xprop: 1 passed, 0 failed");
    end else begin
      $display("xprop: 0 passed, 1 failed (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
