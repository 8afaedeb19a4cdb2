// Top stand-in for the metrics self-tests: flop_b is clocked through four hold buffers, u_port3 through seven, and
// the bank macro is clocked straight from the port instead of 110 ps early.
module rxb_top (core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, data_in, data_out);
 input core_clk;
 input rx_clk0;
 input rx_clk1;
 input rx_clk2;
 input rx_clk3;
 input data_in;
 output data_out;

 wire clk_d0;
 wire clk_d1;
 wire clk_d2;
 wire clk_late;
 wire clk_d4;
 wire clk_d5;
 wire clk_later;
 wire a_q;
 wire b_d;

 DFFHQNx1_ASAP7_75t_R flop_a (.CLK(core_clk),
    .D(data_in),
    .QN(a_q));
 INVx1_ASAP7_75t_R logic_0 (.A(a_q),
    .Y(b_d));
 DFFHQNx1_ASAP7_75t_R flop_b (.CLK(clk_late),
    .D(b_d),
    .QN(data_out));
 HB4xp67_ASAP7_75t_R delay_0 (.A(core_clk),
    .Y(clk_d0));
 HB4xp67_ASAP7_75t_R delay_1 (.A(clk_d0),
    .Y(clk_d1));
 HB4xp67_ASAP7_75t_R delay_2 (.A(clk_d1),
    .Y(clk_d2));
 HB4xp67_ASAP7_75t_R delay_3 (.A(clk_d2),
    .Y(clk_late));
 HB4xp67_ASAP7_75t_R delay_4 (.A(clk_late),
    .Y(clk_d4));
 HB4xp67_ASAP7_75t_R delay_5 (.A(clk_d4),
    .Y(clk_d5));
 HB4xp67_ASAP7_75t_R delay_6 (.A(clk_d5),
    .Y(clk_later));
 fakeram_256x128 \g_bank[0].u_macro  (.clk(core_clk));
 rxb_port u_port0 (.core_clk(core_clk),
    .rx_clk(rx_clk0),
    .din(data_in),
    .dout());
 rxb_port u_port1 (.core_clk(core_clk),
    .rx_clk(rx_clk1),
    .din(data_in),
    .dout());
 rxb_port u_port2 (.core_clk(core_clk),
    .rx_clk(rx_clk2),
    .din(data_in),
    .dout());
 rxb_port u_port3 (.core_clk(clk_later),
    .rx_clk(rx_clk3),
    .din(data_in),
    .dout());
endmodule
