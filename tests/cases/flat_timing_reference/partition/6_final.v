// ------------------------------------------------------------------------------
// 6_final.v
// Partition of two registers for the flat timing self-test
// ------------------------------------------------------------------------------
module eq_carrier (clk, rst_n, d, q, sym_data);
  input clk;
  input rst_n;
  input d;
  output q;
  output [26:0] sym_data;

  wire stage_q;

  sg13g2_dfrbp_1 stage_a (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(stage_q), .Q_N());
  sg13g2_dfrbp_1 stage_b (.CLK(clk), .RESET_B(rst_n), .D(stage_q), .Q(q), .Q_N());
endmodule
