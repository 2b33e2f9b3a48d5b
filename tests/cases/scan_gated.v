// Small stitched netlist whose clock gate ignores scan enable

module collector (apb_penable,
    apb_psel,
    apb_pwrite,
    clk,
    eng0_valid,
    eng1_valid,
    eng2_valid,
    eng3_valid,
    flt_ready,
    pclk,
    presetn,
    rst_n,
    scan_en,
    test_mode,
    apb_pready,
    apb_pslverr,
    eng0_ready,
    eng1_ready,
    eng2_ready,
    eng3_ready,
    flt_valid,
    mon_alert,
    apb_paddr,
    apb_pwdata,
    eng0_data,
    eng0_type,
    eng1_data,
    eng1_type,
    eng2_data,
    eng2_type,
    eng3_data,
    eng3_type,
    scan_in,
    apb_prdata,
    flt_data,
    scan_out);
 input apb_penable;
 input apb_psel;
 input apb_pwrite;
 input clk;
 input eng0_valid;
 input eng1_valid;
 input eng2_valid;
 input eng3_valid;
 input flt_ready;
 input pclk;
 input presetn;
 input rst_n;
 input scan_en;
 input test_mode;
 output apb_pready;
 output apb_pslverr;
 output eng0_ready;
 output eng1_ready;
 output eng2_ready;
 output eng3_ready;
 output flt_valid;
 output mon_alert;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 input [127:0] eng0_data;
 input [3:0] eng0_type;
 input [127:0] eng1_data;
 input [3:0] eng1_type;
 input [127:0] eng2_data;
 input [3:0] eng2_type;
 input [127:0] eng3_data;
 input [3:0] eng3_type;
 input [7:0] scan_in;
 output [31:0] apb_prdata;
 output [143:0] flt_data;
 output [7:0] scan_out;

 wire zero;
 wire se;
 wire gclk;
 wire gate_enable;
 wire chain0_in;
 wire chain0_q0;
 wire chain0_d0;
 wire chain0_q1;
 wire chain0_d1;
 wire chain1_in;
 wire chain1_q0;
 wire chain1_d0;
 wire chain1_inverted;
 wire chain1_q1;
 wire chain1_d1;
 wire chain1_q2;
 wire chain1_d2;
 wire chain2_in;
 wire chain2_q0;
 wire chain2_d0;
 wire chain2_q1;
 wire chain2_d1;
 wire chain3_in;
 wire chain3_q0;
 wire chain3_d0;
 wire chain3_lockup_q;
 wire chain3_q1;
 wire chain3_d1;
 wire chain4_in;
 wire chain4_q0;
 wire chain4_d0;
 wire chain5_in;
 wire chain5_q0;
 wire chain5_d0;
 wire chain5_q1;
 wire chain5_d1;
 wire chain6_in;
 wire chain6_q0;
 wire chain6_d0;
 wire chain6_q1;
 wire chain6_d1;
 wire chain6_q2;
 wire chain6_d2;
 wire chain7_in;
 wire chain7_q0;
 wire chain7_d0;

 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se));
 AND2x2_ASAP7_75t_R gate_logic (.A(eng0_valid),
    .B(flt_ready),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(zero),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain0_in));
 INVx1_ASAP7_75t_R hold_0_0 (.A(chain0_q0),
    .Y(chain0_d0));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .D(chain0_d0),
    .SE(se),
    .SI(chain0_in),
    .QN(chain0_q0));
 INVx1_ASAP7_75t_R hold_0_1 (.A(chain0_q1),
    .Y(chain0_d1));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .D(chain0_d1),
    .SE(se),
    .SI(chain0_q0),
    .QN(chain0_q1));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_q1),
    .B(se),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(chain1_in));
 INVx1_ASAP7_75t_R hold_1_0 (.A(chain1_q0),
    .Y(chain1_d0));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .D(chain1_d0),
    .SE(se),
    .SI(chain1_in),
    .QN(chain1_q0));
 INVx1_ASAP7_75t_R scan_inverter_1 (.A(chain1_q0),
    .Y(chain1_inverted));
 INVx1_ASAP7_75t_R hold_1_1 (.A(chain1_q1),
    .Y(chain1_d1));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .D(chain1_d1),
    .SE(se),
    .SI(chain1_inverted),
    .QN(chain1_q1));
 INVx1_ASAP7_75t_R hold_1_2 (.A(chain1_q2),
    .Y(chain1_d2));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk),
    .D(chain1_d2),
    .SE(se),
    .SI(chain1_q1),
    .QN(chain1_q2));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_q2),
    .B(se),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]),
    .Y(chain2_in));
 INVx1_ASAP7_75t_R hold_2_0 (.A(chain2_q0),
    .Y(chain2_d0));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(gclk),
    .D(chain2_d0),
    .SE(se),
    .SI(chain2_in),
    .QN(chain2_q0));
 INVx1_ASAP7_75t_R hold_2_1 (.A(chain2_q1),
    .Y(chain2_d1));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gclk),
    .D(chain2_d1),
    .SE(se),
    .SI(chain2_q0),
    .QN(chain2_q1));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain2_q1),
    .B(se),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R scan_in_buffer_3 (.A(scan_in[3]),
    .Y(chain3_in));
 INVx1_ASAP7_75t_R hold_3_0 (.A(chain3_q0),
    .Y(chain3_d0));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(pclk),
    .D(chain3_d0),
    .SE(se),
    .SI(chain3_in),
    .QN(chain3_q0));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(pclk),
    .D(chain3_q0),
    .Q(chain3_lockup_q));
 INVx1_ASAP7_75t_R hold_3_1 (.A(chain3_q1),
    .Y(chain3_d1));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk),
    .D(chain3_d1),
    .SE(se),
    .SI(chain3_lockup_q),
    .QN(chain3_q1));
 AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(chain3_q1),
    .B(se),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R scan_in_buffer_4 (.A(scan_in[4]),
    .Y(chain4_in));
 INVx1_ASAP7_75t_R hold_4_0 (.A(chain4_q0),
    .Y(chain4_d0));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk),
    .D(chain4_d0),
    .SE(se),
    .SI(chain4_in),
    .QN(chain4_q0));
 AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(chain4_q0),
    .B(se),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R scan_in_buffer_5 (.A(scan_in[5]),
    .Y(chain5_in));
 INVx1_ASAP7_75t_R hold_5_0 (.A(chain5_q0),
    .Y(chain5_d0));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk),
    .D(chain5_d0),
    .SE(se),
    .SI(chain5_in),
    .QN(chain5_q0));
 INVx1_ASAP7_75t_R hold_5_1 (.A(chain5_q1),
    .Y(chain5_d1));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk),
    .D(chain5_d1),
    .SE(se),
    .SI(chain5_q0),
    .QN(chain5_q1));
 AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain5_q1),
    .B(se),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R scan_in_buffer_6 (.A(scan_in[6]),
    .Y(chain6_in));
 INVx1_ASAP7_75t_R hold_6_0 (.A(chain6_q0),
    .Y(chain6_d0));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk),
    .D(chain6_d0),
    .SE(se),
    .SI(chain6_in),
    .QN(chain6_q0));
 INVx1_ASAP7_75t_R hold_6_1 (.A(chain6_q1),
    .Y(chain6_d1));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk),
    .D(chain6_d1),
    .SE(se),
    .SI(chain6_q0),
    .QN(chain6_q1));
 INVx1_ASAP7_75t_R hold_6_2 (.A(chain6_q2),
    .Y(chain6_d2));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk),
    .D(chain6_d2),
    .SE(se),
    .SI(chain6_q1),
    .QN(chain6_q2));
 AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(chain6_q2),
    .B(se),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R scan_in_buffer_7 (.A(scan_in[7]),
    .Y(chain7_in));
 INVx1_ASAP7_75t_R hold_7_0 (.A(chain7_q0),
    .Y(chain7_d0));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(gclk),
    .D(chain7_d0),
    .SE(se),
    .SI(chain7_in),
    .QN(chain7_q0));
 AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(chain7_q0),
    .B(se),
    .Y(scan_out[7]));
endmodule
