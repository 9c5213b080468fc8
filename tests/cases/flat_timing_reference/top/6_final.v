// ------------------------------------------------------------------------------
// 6_final.v
// Top without registers for the flat timing self-test
// ------------------------------------------------------------------------------
module otemanu_eq (clk, rst_n, test_mode, scan_en, smp0, sym0_ready, axi_aclk, q0, q1, q2, q3);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input smp0;
  input sym0_ready;
  output axi_aclk;
  output q0;
  output q1;
  output q2;
  output q3;

  wire clk_buffered;
  wire [26:0] sym0_data;
  wire [26:0] sym1_data;
  wire [26:0] sym2_data;
  wire [26:0] sym3_data;

  sg13g2_buf_4 clk_buffer (.A(clk), .X(clk_buffered));
  sg13g2_buf_1 aclk_buffer (.A(clk_buffered), .X(axi_aclk));

  eq_carrier u_carrier0 (.clk(clk_buffered), .rst_n(rst_n), .d(smp0), .q(q0), .sym_data(sym0_data));
  eq_carrier u_carrier1 (.clk(clk_buffered), .rst_n(rst_n), .d(sym0_ready), .q(q1), .sym_data(sym1_data));
  eq_carrier u_carrier2 (.clk(clk_buffered), .rst_n(rst_n), .d(smp0), .q(q2), .sym_data(sym2_data));
  eq_carrier u_carrier3 (.clk(clk_buffered), .rst_n(rst_n), .d(sym0_ready), .q(q3), .sym_data(sym3_data));
endmodule
