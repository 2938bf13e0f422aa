module ipc (clk, enable, d, q);
 input clk;
 input enable;
 input [3:0] d;
 output [3:0] q;

 wire gated;
 wire clock_buffered;

 ICGx2_ASAP7_75t_R \u_ring_array.u_root_gate.u_icg  (.CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_buffered));
 SDFHx1_ASAP7_75t_L \u_ring_array.pending[0]$_DFF_P_  (.CLK(gated),
    .D(d[0]),
    .QN(q[0]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_intake.state[0]$_DFF_P_  (.CLK(clock_buffered),
    .D(d[1]),
    .QN(q[1]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_intake.state[1]$_DFF_P_  (.CLK(clock_buffered),
    .D(d[2]),
    .QN(q[2]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_tm_port.ready$_DFF_P_  (.CLK(clk),
    .D(d[3]),
    .QN(q[3]),
    .SE(1'b0),
    .SI(1'b0));
endmodule
