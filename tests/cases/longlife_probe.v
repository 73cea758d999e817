module longlife_probe (
  input  clk,
  input  d,
  output q
);
  DFFHQNx1_ASAP7_75t_L register (.CLK(clk), .D(d), .QN(q));
endmodule
