// Small netlist with half of its cells in SLVT

module collector (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_R inverter (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL fast_nand (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_SL fast_buffer (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R output_buffer (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
