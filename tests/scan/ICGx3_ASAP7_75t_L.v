// Clock gate model of the x3 drive for four-state simulation. The flow gives
// every clock gate this drive before the clock tree; the behaviour is that of
// the x1 model in tests/xprop.

module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
