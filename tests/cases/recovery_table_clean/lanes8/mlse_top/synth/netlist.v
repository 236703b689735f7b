module mlse_top (clk);
  input clk;
  mlse_branch u_branch0 (.clk(clk));
  sg13g2_buf_2 _7_ (.A(clk));
endmodule
