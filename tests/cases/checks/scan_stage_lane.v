// Lane netlist with four chains of three flops

module cre_lane (clk_core,
    rst_core_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 BUFx2_ASAP7_75t_L chain0_output (.A(chain0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1));
 BUFx2_ASAP7_75t_L chain1_output (.A(chain1_q2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain2_q2),
    .SE(scan_en),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_L chain2_output (.A(chain2_q2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk_core),
    .D(rst_core_n),
    .QN(chain3_q2),
    .SE(scan_en),
    .SI(chain3_q1));
 BUFx2_ASAP7_75t_L chain3_output (.A(chain3_q2),
    .Y(scan_out[3]));
endmodule
