module mlse_branch (clk);
  input clk;
  sg13g2_inv_1 _101_ (.A(clk));
  sg13g2_dfrbpq_1 \u_lms.busy$_DFF_PN0_  (.CLK(clk));
endmodule
