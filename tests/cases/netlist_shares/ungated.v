module top (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire gclk_buf;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .ENA(en), .SE(1'b0), .CLK(clk));
  BUFx4_ASAP7_75t_R u_clkbuf (.A(gclk), .Y(gclk_buf));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(d[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \q_reg[1] (.CLK(gclk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
  INVx1_ASAP7_75t_SL u_inv (.A(d[0]), .Y());
endmodule
