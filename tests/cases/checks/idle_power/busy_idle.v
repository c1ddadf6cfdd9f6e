module hondara_mtx (clk_core, a, y);
 input clk_core;
 input a;
 output y;

 wire d;
 wire q;

 // the input and the flop toggle as often when idle as under load
 INVx1_ASAP7_75t_L inv (.A(a), .Y(d));
 DFFHQNx1_ASAP7_75t_L flop (.CLK(clk_core), .D(d), .QN(q));
 BUFx2_ASAP7_75t_L out (.A(q), .Y(y));

endmodule
