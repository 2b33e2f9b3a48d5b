// Small netlist with an unreset valid flop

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
 wire ready_d;
 wire ready_qn;
 wire valid_d;
 wire valid_qn;

 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 TIELOx1_ASAP7_75t_R tie_output_0 (.L(eng1_ready));
 TIELOx1_ASAP7_75t_R tie_output_1 (.L(eng2_ready));
 TIELOx1_ASAP7_75t_R tie_output_2 (.L(eng3_ready));
 TIELOx1_ASAP7_75t_R tie_output_3 (.L(apb_pready));
 TIELOx1_ASAP7_75t_R tie_output_4 (.L(apb_pslverr));
 TIELOx1_ASAP7_75t_R tie_output_5 (.L(mon_alert));
 TIELOx1_ASAP7_75t_R tie_output_6 (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_output_7 (.L(scan_out[1]));
 TIELOx1_ASAP7_75t_R tie_output_8 (.L(scan_out[2]));
 TIELOx1_ASAP7_75t_R tie_output_9 (.L(scan_out[3]));
 TIELOx1_ASAP7_75t_R tie_output_10 (.L(scan_out[4]));
 TIELOx1_ASAP7_75t_R tie_output_11 (.L(scan_out[5]));
 TIELOx1_ASAP7_75t_R tie_output_12 (.L(scan_out[6]));
 TIELOx1_ASAP7_75t_R tie_output_13 (.L(scan_out[7]));
 AND2x2_ASAP7_75t_R ready_reset (.A(rst_n),
    .B(ready_qn),
    .Y(ready_d));
 SDFHx1_ASAP7_75t_R ready_flop (.CLK(clk),
    .D(ready_d),
    .SE(zero),
    .SI(zero),
    .QN(ready_qn));
 BUFx2_ASAP7_75t_R ready_buffer (.A(ready_qn),
    .Y(eng0_ready));
 INVx1_ASAP7_75t_R valid_hold (.A(valid_qn),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk),
    .D(valid_d),
    .SE(zero),
    .SI(zero),
    .QN(valid_qn));
 BUFx2_ASAP7_75t_R valid_buffer (.A(valid_qn),
    .Y(flt_valid));
endmodule
