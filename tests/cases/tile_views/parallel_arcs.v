module parallel_arcs (clk, q);
  input clk;
  output q;
  block u_block (.clk(clk), .q(q));
endmodule
