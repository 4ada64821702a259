// ------------------------------------------------------------------
// gating_few.v: netlist with two of five flops gated
// ------------------------------------------------------------------

module whinchat_hdr (core_clk, core_rst_n, enable, data, result);
  input core_clk;
  input core_rst_n;
  input enable;
  input data;
  output [4:0] result;

  wire gated_clk;
  wire buffered_clk;

  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_buf_1 u_clock_buffer (.A(gated_clk), .X(buffered_clk));

  sg13g2_dfrbpq_1 u_gated0 (.CLK(gated_clk), .D(data), .RESET_B(core_rst_n), .Q(result[0]));
  sg13g2_dfrbpq_1 u_gated1 (.CLK(buffered_clk), .D(result[0]), .RESET_B(core_rst_n), .Q(result[1]));
  sg13g2_dfrbpq_1 u_free0 (.CLK(core_clk), .D(result[1]), .RESET_B(core_rst_n), .Q(result[2]));
  sg13g2_dfrbpq_1 u_free1 (.CLK(core_clk), .D(result[2]), .RESET_B(core_rst_n), .Q(result[3]));
  sg13g2_dfrbpq_1 u_free2 (.CLK(core_clk), .D(result[3]), .RESET_B(core_rst_n), .Q(result[4]));
endmodule
