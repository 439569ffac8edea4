// Small stitched netlist of the tile's ports for the scan shift check's own
// test: 16 chains of three flops, with a buffer and a clock gate in front of
// the last flop of each clk chain, so that a zero-delay race would show.
module ldpc_tile (clk, rst_n, in_data, in_valid, in_sof, out_data, out_valid,
    out_sof, out_status, ring_clk, ring_rst_n, ring_in, ring_out, test_mode,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [63:0] in_data;
  input in_valid;
  input in_sof;
  output [63:0] out_data;
  output out_valid;
  output out_sof;
  output [15:0] out_status;
  input ring_clk;
  input ring_rst_n;
  input ring_in;
  output ring_out;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire clk_buffered;
  wire clk_gated;
  wire tie_low;
  wire [2:0] chain0_qn;
  wire [2:0] chain1_qn;
  wire [2:0] chain2_qn;
  wire [2:0] chain3_qn;
  wire [2:0] chain4_qn;
  wire [2:0] chain5_qn;
  wire [2:0] chain6_qn;
  wire [2:0] chain7_qn;
  wire [2:0] chain8_qn;
  wire [2:0] chain9_qn;
  wire [2:0] chain10_qn;
  wire [2:0] chain11_qn;
  wire [2:0] chain12_qn;
  wire [2:0] chain13_qn;
  wire [2:0] chain14_qn;
  wire [2:0] chain15_qn;

  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_buffered), .ENA(tie_low), .SE(scan_en), .GCLK(clk_gated));

  SDFHx1_ASAP7_75t_L \u_chain0.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain0.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain0_qn[0]), .QN(chain0_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain0.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain0_qn[1]), .QN(chain0_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(chain0_qn[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_SL \u_chain1.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_qn[0]));
  SDFHx1_ASAP7_75t_R \u_chain1.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain1_qn[0]), .QN(chain1_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain1.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain1_qn[1]), .QN(chain1_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(chain1_qn[2]), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R \u_chain2.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain2.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain2_qn[0]), .QN(chain2_qn[1]));
  SDFHx1_ASAP7_75t_SL \u_chain2.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain2_qn[1]), .QN(chain2_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(chain2_qn[2]), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L \u_chain3.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain3.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain3_qn[0]), .QN(chain3_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain3.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain3_qn[1]), .QN(chain3_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(chain3_qn[2]), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_SL \u_chain4.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_qn[0]));
  SDFHx1_ASAP7_75t_R \u_chain4.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain4_qn[0]), .QN(chain4_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain4.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain4_qn[1]), .QN(chain4_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer4 (.A(chain4_qn[2]), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R \u_chain5.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain5.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain5_qn[0]), .QN(chain5_qn[1]));
  SDFHx1_ASAP7_75t_SL \u_chain5.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain5_qn[1]), .QN(chain5_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer5 (.A(chain5_qn[2]), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L \u_chain6.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain6.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain6_qn[0]), .QN(chain6_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain6.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain6_qn[1]), .QN(chain6_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer6 (.A(chain6_qn[2]), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_SL \u_chain7.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_qn[0]));
  SDFHx1_ASAP7_75t_R \u_chain7.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain7_qn[0]), .QN(chain7_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain7.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain7_qn[1]), .QN(chain7_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer7 (.A(chain7_qn[2]), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R \u_chain8.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain8.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain8_qn[0]), .QN(chain8_qn[1]));
  SDFHx1_ASAP7_75t_SL \u_chain8.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain8_qn[1]), .QN(chain8_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer8 (.A(chain8_qn[2]), .Y(scan_out[8]));

  SDFHx1_ASAP7_75t_L \u_chain9.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain9.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain9_qn[0]), .QN(chain9_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain9.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain9_qn[1]), .QN(chain9_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer9 (.A(chain9_qn[2]), .Y(scan_out[9]));

  SDFHx1_ASAP7_75t_SL \u_chain10.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_qn[0]));
  SDFHx1_ASAP7_75t_R \u_chain10.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain10_qn[0]), .QN(chain10_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain10.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain10_qn[1]), .QN(chain10_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer10 (.A(chain10_qn[2]), .Y(scan_out[10]));

  SDFHx1_ASAP7_75t_R \u_chain11.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain11.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain11_qn[0]), .QN(chain11_qn[1]));
  SDFHx1_ASAP7_75t_SL \u_chain11.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain11_qn[1]), .QN(chain11_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer11 (.A(chain11_qn[2]), .Y(scan_out[11]));

  SDFHx1_ASAP7_75t_L \u_chain12.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain12.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain12_qn[0]), .QN(chain12_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain12.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain12_qn[1]), .QN(chain12_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer12 (.A(chain12_qn[2]), .Y(scan_out[12]));

  SDFHx1_ASAP7_75t_SL \u_chain13.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_qn[0]));
  SDFHx1_ASAP7_75t_R \u_chain13.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain13_qn[0]), .QN(chain13_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain13.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain13_qn[1]), .QN(chain13_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer13 (.A(chain13_qn[2]), .Y(scan_out[13]));

  SDFHx1_ASAP7_75t_R \u_chain14.value[0]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain14.value[1]$_DFF_P_  (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain14_qn[0]), .QN(chain14_qn[1]));
  SDFHx1_ASAP7_75t_SL \u_chain14.value[2]$_DFF_P_  (.CLK(clk_gated), .D(tie_low), .SE(scan_en), .SI(chain14_qn[1]), .QN(chain14_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer14 (.A(chain14_qn[2]), .Y(scan_out[14]));

  SDFHx1_ASAP7_75t_L \u_chain15.value[0]$_DFF_P_  (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_qn[0]));
  SDFHx1_ASAP7_75t_SL \u_chain15.value[1]$_DFF_P_  (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(chain15_qn[0]), .QN(chain15_qn[1]));
  SDFHx1_ASAP7_75t_R \u_chain15.value[2]$_DFF_P_  (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(chain15_qn[1]), .QN(chain15_qn[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer15 (.A(chain15_qn[2]), .Y(scan_out[15]));

endmodule
