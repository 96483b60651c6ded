module lstm_round_shift #(
  parameter int IN_WIDTH = 26,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]      value,
  input  logic [lstm_pkg::SHIFT_WIDTH-1:0] shift,
  output logic signed [OUT_WIDTH-1:0]     low,
  output logic                            increment,
  output logic                            above,
  output logic                            below
);

  localparam logic [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH - 1){1'b1}}};

  logic signed [IN_WIDTH-1:0]      shifted;
  logic [IN_WIDTH-1:0]             place;
  logic [IN_WIDTH-1:0]             half;
  logic [IN_WIDTH-1:0]             rest;
  logic [IN_WIDTH-OUT_WIDTH:0]     upper;
  logic                            guard;
  logic                            sticky;
  logic                            round_up;

  assign shifted = value >>> shift;

  // round half to even
  assign place = IN_WIDTH'(1) << shift;
  assign half = place >> 1;
  assign rest = (place - IN_WIDTH'(1)) >> 1;
  assign guard = |(value & half);
  assign sticky = |(value & rest);
  assign round_up = guard & (sticky | shifted[0]);

  // range of the narrow result
  assign upper = shifted[IN_WIDTH-1:OUT_WIDTH-1];
  assign above = !upper[IN_WIDTH-OUT_WIDTH] & (|upper);
  assign below = upper[IN_WIDTH-OUT_WIDTH] & !(&upper);

  assign low = shifted[OUT_WIDTH-1:0];
  assign increment = round_up & (low != MAXIMUM);

endmodule
