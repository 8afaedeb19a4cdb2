// Small rxb_port gate netlist with both chains stitched, the good case of the scan shift self-test

module rxb_port (core_clk,
    core_rst_n,
    rx_clk,
    rx_rst_n,
    mac_valid,
    cell_valid,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input rx_clk;
 input rx_rst_n;
 input mac_valid;
 output cell_valid;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_enable;
 wire core_gclk;
 wire core_d1;
 wire core_d2;
 wire core_d3;
 wire core_d4;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire core_q2_hold;
 wire core_q3;
 wire core_q4;
 wire scan_si0;
 wire scan_si1;
 wire rx_clk_0;
 wire rx_clk_1;
 wire rx_d1;
 wire rx_d2;
 wire rx_d3;
 wire rx_d4;
 wire rx_d5;
 wire rx_q0;
 wire rx_q1;
 wire rx_q2;
 wire rx_q3;
 wire rx_q4;
 wire rx_q5;
 wire rx_stage_n;
 wire tie_high;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 DECAPx2_ASAP7_75t_R FILLER_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();
 TIEHIx1_ASAP7_75t_R tie_0 (.H(tie_high));

 AND2x2_ASAP7_75t_R core_gate_enable (.A(mac_valid), .B(core_rst_n), .Y(core_enable));
 ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk), .ENA(core_enable), .SE(test_mode), .GCLK(core_gclk));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]), .Y(scan_si0));
 XOR2xp5_ASAP7_75t_R core_logic1 (.A(core_q0), .B(mac_valid), .Y(core_d1));
 XOR2xp5_ASAP7_75t_R core_logic2 (.A(core_q1), .B(mac_valid), .Y(core_d2));
 XOR2xp5_ASAP7_75t_R core_logic3 (.A(core_q2), .B(mac_valid), .Y(core_d3));
 XOR2xp5_ASAP7_75t_R core_logic4 (.A(core_q3), .B(core_q0), .Y(core_d4));
 SDFHx1_ASAP7_75t_R core_q0_reg (.CLK(core_gclk), .D(mac_valid), .QN(core_q0), .SE(scan_en), .SI(scan_si0));
 SDFHx1_ASAP7_75t_R core_q1_reg (.CLK(core_gclk), .D(core_d1), .QN(core_q1), .SE(scan_en), .SI(core_q0));
 SDFHx2_ASAP7_75t_R core_q2_reg (.CLK(core_gclk), .D(core_d2), .QN(core_q2), .SE(scan_en), .SI(core_q1));
 BUFx2_ASAP7_75t_R hold1 (.A(core_q2), .Y(core_q2_hold));
 SDFHx1_ASAP7_75t_L core_q3_reg (.CLK(core_gclk), .D(core_d3), .QN(core_q3), .SE(scan_en), .SI(core_q2_hold));
 SDFHx1_ASAP7_75t_R core_q4_reg (.CLK(core_gclk), .D(core_d4), .QN(core_q4), .SE(scan_en), .SI(core_q3));
 BUFx2_ASAP7_75t_R output1 (.A(core_q4), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R core_logic5 (.A(core_q4), .B(core_q3), .Y(cell_valid));

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(rx_clk), .Y(rx_clk_0));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(rx_clk_0), .Y(rx_clk_1));
 DFFASRHQNx1_ASAP7_75t_R rx_reset_stage (.CLK(rx_clk_0), .D(tie_high), .QN(rx_stage_n), .RESETN(tie_high), .SETN(rx_rst_n));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]), .Y(scan_si1));
 NAND2xp5_ASAP7_75t_R rx_logic1 (.A(rx_q0), .B(mac_valid), .Y(rx_d1));
 NAND2xp5_ASAP7_75t_R rx_logic2 (.A(rx_q1), .B(mac_valid), .Y(rx_d2));
 NAND2xp5_ASAP7_75t_R rx_logic3 (.A(rx_q2), .B(rx_stage_n), .Y(rx_d3));
 NAND2xp5_ASAP7_75t_R rx_logic4 (.A(rx_q3), .B(mac_valid), .Y(rx_d4));
 NAND2xp5_ASAP7_75t_R rx_logic5 (.A(rx_q4), .B(mac_valid), .Y(rx_d5));
 SDFHx1_ASAP7_75t_R rx_q0_reg (.CLK(rx_clk_0), .D(mac_valid), .QN(rx_q0), .SE(scan_en), .SI(scan_si1));
 SDFHx1_ASAP7_75t_R rx_q1_reg (.CLK(rx_clk_0), .D(rx_d1), .QN(rx_q1), .SE(scan_en), .SI(rx_q0));
 SDFHx1_ASAP7_75t_R rx_q2_reg (.CLK(rx_clk_0), .D(rx_d2), .QN(rx_q2), .SE(scan_en), .SI(rx_q1));
 SDFHx1_ASAP7_75t_SL rx_q3_reg (.CLK(rx_clk_1), .D(rx_d3), .QN(rx_q3), .SE(scan_en), .SI(rx_q2));
 SDFHx1_ASAP7_75t_R rx_q4_reg (.CLK(rx_clk_1), .D(rx_d4), .QN(rx_q4), .SE(scan_en), .SI(rx_q3));
 SDFHx1_ASAP7_75t_R rx_q5_reg (.CLK(rx_clk_1), .D(rx_d5), .QN(rx_q5), .SE(scan_en), .SI(rx_q4));
 BUFx2_ASAP7_75t_R output2 (.A(rx_q5), .Y(scan_out[1]));
endmodule
