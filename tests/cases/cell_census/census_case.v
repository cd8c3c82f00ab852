// Small level from which the census test writes its saved stages
module census_case(clk, rst_n, scan_en, cfg_mode, d, q, q_late);
  input clk;
  input rst_n;
  input scan_en;
  input cfg_mode;
  input d;
  output q;
  output q_late;
  wire one;
  wire gated_clk;
  wire next;
  wire late;
  sg13g2_tiehi _1_ (
    .L_HI(one)
  );
  sg13g2_nand2_1 \u_core._2_  (
    .Y(next),
    .A(d),
    .B(cfg_mode)
  );
  sg13g2_dfrbpq_1 \u_core.state_reg  (
    .Q(q),
    .CLK(clk),
    .D(next),
    .RESET_B(rst_n)
  );
  sg13g2_slgcp_1 \u_core.gate  (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(d),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_core.late_reg  (
    .Q(late),
    .CLK(gated_clk),
    .D(d),
    .RESET_B(one)
  );
  sg13g2_buf_1 \u_core._3_  (
    .X(q_late),
    .A(late)
  );
endmodule
