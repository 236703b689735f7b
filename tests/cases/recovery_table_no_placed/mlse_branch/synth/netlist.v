module mlse_branch (clk);
  input clk;
  sg13g2_inv_1 _101_ (.A(clk));
  sg13g2_tielo _102_ (.L_LO());
endmodule
