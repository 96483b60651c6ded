module lstm_select_register #(
  parameter int TERMS = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [TERMS-1:0] select_terms,
  input  logic [WIDTH-1:0] selected,
  input  logic [WIDTH-1:0] otherwise,
  output logic [WIDTH-1:0] q
);

  logic select;

  assign select = &select_terms;

  always_ff @(posedge clk) begin
    q <= select ? selected : otherwise;
  end

endmodule
