// Top netlist with faulty chain stages

module cre_top (clk_core,
    rst_core_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire scan_in_stage0_net;
 wire scan_out_stage0_net;
 wire scan_in_stage1_net;
 wire scan_out_stage1_net;
 wire scan_in_stage2_net;
 wire scan_out_stage2_net;
 wire scan_in_stage3_net;
 wire scan_out_stage3_net;
 wire scan_in_stage4_net;
 wire scan_out_stage4_net;
 wire scan_in_stage5_net;
 wire scan_out_stage5_net;
 wire scan_in_stage6_net;
 wire scan_out_stage6_net;
 wire scan_in_stage7_net;
 wire scan_out_stage7_net;
 wire top_q0;
 wire top_q1;
 wire stray_q;

 DFFHQNx2_ASAP7_75t_L scan_in_stage0 (.CLK(clk_core),
    .D(scan_in[0]),
    .QN(scan_in_stage0_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage1 (.CLK(clk_core),
    .D(scan_in[2]),
    .QN(scan_in_stage1_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage2 (.CLK(clk_core),
    .D(scan_in[1]),
    .QN(scan_in_stage2_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage3 (.CLK(clk_core),
    .D(scan_in[3]),
    .QN(scan_in_stage3_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage4 (.CLK(clk_core),
    .D(scan_in[4]),
    .QN(scan_in_stage4_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage5 (.CLK(clk_core),
    .D(scan_in[5]),
    .QN(scan_in_stage5_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage6 (.CLK(clk_core),
    .D(scan_in[6]),
    .QN(scan_in_stage6_net));
 DFFHQNx2_ASAP7_75t_L scan_in_stage7 (.CLK(clk_core),
    .D(scan_in[7]),
    .QN(scan_in_stage7_net));
 cre_lane u_lane0 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .scan_in({scan_in_stage3_net, scan_in_stage2_net, scan_in_stage1_net, scan_in_stage0_net}),
    .scan_out({scan_out_stage3_net, scan_out_stage2_net, scan_out_stage1_net, scan_out_stage0_net}));
 cre_lane u_lane1 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .scan_in({scan_in_stage7_net, scan_in_stage6_net, scan_in_stage5_net, scan_in_stage4_net}),
    .scan_out({scan_out_stage7_net, scan_out_stage6_net, scan_out_stage5_net, scan_out_stage4_net}));
 DFFHQNx2_ASAP7_75t_L scan_out_stage0 (.CLK(clk_core),
    .D(scan_out_stage0_net),
    .QN(scan_out[0]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage1 (.CLK(clk_core),
    .D(scan_out_stage1_net),
    .QN(scan_out[1]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage2 (.CLK(clk_core),
    .D(scan_out_stage2_net),
    .QN(scan_out[2]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage3 (.CLK(clk_core),
    .D(scan_out_stage3_net),
    .QN(scan_out[3]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage4 (.CLK(clk_core),
    .D(scan_out_stage4_net),
    .QN(scan_out[4]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage5 (.CLK(clk_core),
    .D(scan_out_stage5_net),
    .QN(scan_out[5]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage6 (.CLK(scan_en),
    .D(scan_out_stage6_net),
    .QN(scan_out[6]));
 DFFHQNx2_ASAP7_75t_L scan_out_stage7 (.CLK(clk_core),
    .D(scan_out_stage7_net),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L top_flop0 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(top_q0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L top_flop1 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(top_q1),
    .SE(scan_en),
    .SI(top_q0));
 DFFHQNx2_ASAP7_75t_L scan_out_stage8 (.CLK(clk_core),
    .D(top_q1),
    .QN(scan_out[8]));
 DFFHQNx2_ASAP7_75t_L stray_flop (.CLK(clk_core),
    .D(rst_core_n),
    .QN(stray_q));
endmodule
