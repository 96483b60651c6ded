(* src = "../../../work/two/rtl/lstm_engine.sv:1.8" *)
module lstm_engine(clk, out);
  input clk;
  output out;
  (* src = "../../../work/two/rtl/lstm_engine.sv:40.3-40.30" *)
  DFFHQNx1_ASAP7_75t_R state_q (.CLK(clk), .D(out), .QN(out));
endmodule
