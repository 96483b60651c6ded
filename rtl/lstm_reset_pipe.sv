module lstm_reset_pipe #(
  parameter int COPIES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_n,
  output logic [COPIES-1:0] gate_reset_n
);

  logic              pin_q;
  logic [COPIES-1:0] reset_n_q;
  logic [COPIES-1:0] gate_reset_n_q;

  // one copy of the last stage per region
  // Gate enables are forced open one cycle longer than the reset acts, so the
  // gates stay open until three cycles after the pin is sampled high.
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    reset_n_q <= {COPIES{pin_q}};
    gate_reset_n_q <= {COPIES{pin_q}} & reset_n_q;
  end

  assign reset_n = reset_n_q;
  assign gate_reset_n = gate_reset_n_q;

endmodule
