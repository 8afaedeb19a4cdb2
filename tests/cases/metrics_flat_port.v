// Partition stand-in for the metrics self-tests: one flop on each clock
module rxb_port (core_clk, rx_clk, din, dout);
 input core_clk;
 input rx_clk;
 input din;
 output dout;

 DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk),
    .D(din),
    .QN(dout));
 DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(rx_clk),
    .D(din),
    .QN());
endmodule
