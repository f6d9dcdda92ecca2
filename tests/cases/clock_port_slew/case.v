// Bad input for tests/timing/level_slew.py: a clock port whose net runs long to its root
// buffer, as the partition's rx_clk did, so that the specified port driver (sg13g2_buf_2) gives
// the port and the buffer's input a slew over the 0.35 ns clock-path limit. Written by hand.
module clock_port_slew (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_root;
  wire high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_8 root (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 flop (.CLK(clk_root), .D(d), .RESET_B(high), .Q(q));
endmodule
