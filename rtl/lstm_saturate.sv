module lstm_saturate #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] low,
  input  logic                    increment,
  input  logic                    above,
  input  logic                    below,
  output logic signed [WIDTH-1:0] result
);

  localparam logic signed [WIDTH-1:0] MAXIMUM = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MINIMUM = {1'b1, {(WIDTH - 1){1'b0}}};

  always_comb begin
    if (above) begin
      result = MAXIMUM;
    end else if (below) begin
      result = MINIMUM;
    end else begin
      result = low + WIDTH'(increment);
    end
  end

endmodule
