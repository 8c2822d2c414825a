// Eight lanes of shift_gate_lane.v on one chain
module cre_top (clk_core, scan_en, scan_in, enable, data, scan_out);
  input clk_core;
  input scan_en;
  input scan_in;
  input enable;
  input data;
  output scan_out;
  wire [6:0] link;
  cre_lane u_lane0 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(scan_in), .enable(enable), .data(data), .scan_out(link[0]));
  cre_lane u_lane1 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[0]), .enable(enable), .data(data), .scan_out(link[1]));
  cre_lane u_lane2 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[1]), .enable(enable), .data(data), .scan_out(link[2]));
  cre_lane u_lane3 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[2]), .enable(enable), .data(data), .scan_out(link[3]));
  cre_lane u_lane4 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[3]), .enable(enable), .data(data), .scan_out(link[4]));
  cre_lane u_lane5 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[4]), .enable(enable), .data(data), .scan_out(link[5]));
  cre_lane u_lane6 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[5]), .enable(enable), .data(data), .scan_out(link[6]));
  cre_lane u_lane7 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(link[6]), .enable(enable), .data(data), .scan_out(scan_out));
endmodule
