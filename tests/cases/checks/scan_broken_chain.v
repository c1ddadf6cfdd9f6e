module hondara_mtx (clk_core, clk_trace, core_rst_n, trace_rst_n, stim_valid, stim_data, stim_ready,
    obs_valid, obs_data, obs_ready, log_valid, log_data, log_ready, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_trace;
 input core_rst_n;
 input trace_rst_n;
 output stim_valid;
 output [127:0] stim_data;
 input stim_ready;
 input obs_valid;
 input [127:0] obs_data;
 output obs_ready;
 output log_valid;
 output [63:0] log_data;
 input log_ready;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;
 wire q_4_0;
 wire q_4_1;
 wire q_4_2;
 wire q_5_0;
 wire q_5_1;
 wire q_5_2;
 wire q_6_0;
 wire q_6_1;
 wire q_6_2;
 wire q_7_0;
 wire q_7_1;
 wire q_7_2;
 wire si_2_0;

 TIELOx1_ASAP7_75t_L tie (.L(low));

 // chain 0
 SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q_0_0));
 SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_0_0), .QN(q_0_1));
 SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_0_1), .QN(q_0_2));
 BUFx2_ASAP7_75t_L out_0 (.A(q_0_2), .Y(scan_out[0]));

 // chain 1
 SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q_1_0));
 SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_1_0), .QN(q_1_1));
 SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_1_1), .QN(q_1_2));
 BUFx2_ASAP7_75t_L out_1 (.A(q_1_2), .Y(scan_out[1]));

 // chain 2
 INVx1_ASAP7_75t_L in_inv_2 (.A(scan_in[2]), .Y(si_2_0));
 SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(si_2_0), .QN(q_2_0));
 SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_2_0), .QN(q_2_1));
 SDFHx1_ASAP7_75t_L flop_2_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_2_1), .QN(q_2_2));
 BUFx2_ASAP7_75t_L out_2 (.A(q_2_2), .Y(scan_out[2]));

 // chain 3
 SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q_3_0));
 SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_3_0), .QN(q_3_1));
 SDFHx1_ASAP7_75t_L flop_3_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_3_1), .QN(q_3_2));
 BUFx2_ASAP7_75t_L out_3 (.A(q_3_2), .Y(scan_out[3]));

 // chain 4
 SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(q_4_0));
 SDFHx1_ASAP7_75t_L flop_4_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_4_0), .QN(q_4_1));
 SDFHx1_ASAP7_75t_L flop_4_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_4_1), .QN(q_4_2));
 BUFx2_ASAP7_75t_L out_4 (.A(q_4_2), .Y(scan_out[4]));

 // chain 5: the middle flop takes its scan enable from the tie cell
 SDFHx1_ASAP7_75t_L flop_5_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(q_5_0));
 SDFHx1_ASAP7_75t_L flop_5_1 (.CLK(clk_core), .D(low), .SE(low), .SI(q_5_0), .QN(q_5_1));
 SDFHx1_ASAP7_75t_L flop_5_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_5_1), .QN(q_5_2));
 BUFx2_ASAP7_75t_L out_5 (.A(q_5_2), .Y(scan_out[5]));

 // chain 6
 SDFHx1_ASAP7_75t_L flop_6_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(q_6_0));
 SDFHx1_ASAP7_75t_L flop_6_1 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_6_0), .QN(q_6_1));
 SDFHx1_ASAP7_75t_L flop_6_2 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(q_6_1), .QN(q_6_2));
 BUFx2_ASAP7_75t_L out_6 (.A(q_6_2), .Y(scan_out[6]));

 // chain 7
 SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(clk_trace), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(q_7_0));
 SDFHx1_ASAP7_75t_L flop_7_1 (.CLK(clk_trace), .D(low), .SE(scan_en), .SI(q_7_0), .QN(q_7_1));
 SDFHx1_ASAP7_75t_L flop_7_2 (.CLK(clk_trace), .D(low), .SE(scan_en), .SI(q_7_1), .QN(q_7_2));
 BUFx2_ASAP7_75t_L out_7 (.A(q_7_2), .Y(scan_out[7]));

endmodule
