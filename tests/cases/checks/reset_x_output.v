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

 wire toggle_qn;

 TIELOx1_ASAP7_75t_L tie_obs_ready (.L(obs_ready));
 TIELOx1_ASAP7_75t_L tie_log_valid (.L(log_valid));
 TIELOx1_ASAP7_75t_L tie_scan_0 (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_L tie_scan_1 (.L(scan_out[1]));
 TIELOx1_ASAP7_75t_L tie_scan_2 (.L(scan_out[2]));
 TIELOx1_ASAP7_75t_L tie_scan_3 (.L(scan_out[3]));
 TIELOx1_ASAP7_75t_L tie_scan_4 (.L(scan_out[4]));
 TIELOx1_ASAP7_75t_L tie_scan_5 (.L(scan_out[5]));
 TIELOx1_ASAP7_75t_L tie_scan_6 (.L(scan_out[6]));
 TIELOx1_ASAP7_75t_L tie_scan_7 (.L(scan_out[7]));

 // stim_valid toggles from a flop that no reset reaches, so it stays unknown
 SDFHx1_ASAP7_75t_L toggle (.CLK(clk_core), .D(toggle_qn), .SE(scan_en), .SI(scan_in[0]), .QN(toggle_qn));
 BUFx2_ASAP7_75t_L out_stim_valid (.A(toggle_qn), .Y(stim_valid));

endmodule
