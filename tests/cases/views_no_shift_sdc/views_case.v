module views_case (clk);
  input clk;
endmodule
