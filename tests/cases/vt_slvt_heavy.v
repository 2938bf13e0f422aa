module ipc (a, b, y);
 input a;
 input b;
 output [3:0] y;

 NAND2xp5_ASAP7_75t_SL u0 (.A(a),
    .B(b),
    .Y(y[0]));
 INVx1_ASAP7_75t_SL u1 (.A(a),
    .Y(y[1]));
 BUFx2_ASAP7_75t_R u2 (.A(b),
    .Y(y[2]));
 AND2x2_ASAP7_75t_L u3 (.A(a),
    .B(b),
    .Y(y[3]));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
