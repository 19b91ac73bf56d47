module qm_bank (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_SL u_and (.A(n2),
    .B(a),
    .Y(n3));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n3),
    .Y(n4));
 OR2x2_ASAP7_75t_L u_or (.A(n4),
    .B(b),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n5),
    .QN(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 INVx1_ASAP7_75t_R u_spare_0 (.A(1'b0),
    .Y());
 INVx1_ASAP7_75t_R u_spare_1 (.A(1'b0),
    .Y());
 INVx1_ASAP7_75t_R u_spare_2 (.A(1'b0),
    .Y());
 INVx1_ASAP7_75t_R u_spare_3 (.A(1'b0),
    .Y());
endmodule
