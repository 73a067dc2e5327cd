// Tile with a flop off its scan chains

module sae_tile (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire link_0;
  wire stray;

  SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
  SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(clk), .D(stray), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  DFFHQNx1_ASAP7_75t_L off_chain (.CLK(clk), .D(rst_n), .QN(stray));
endmodule
