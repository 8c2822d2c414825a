// Lane of three scan flops, the middle one behind a clock gate
module cre_lane (clk_core, scan_en, scan_in, enable, data, scan_out);
  input clk_core;
  input scan_en;
  input scan_in;
  input enable;
  input data;
  output scan_out;
  wire gated_clock;
  wire stage0;
  wire stage1;
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_core), .D(data), .SE(scan_en), .SI(scan_in), .QN(stage0));
  ICGx2_ASAP7_75t_L gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clock), .D(data), .SE(scan_en), .SI(stage0), .QN(stage1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk_core), .D(data), .SE(scan_en), .SI(stage1), .QN(scan_out));
endmodule
