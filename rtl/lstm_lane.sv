module lstm_lane
  import lstm_pkg::*;
(
  input  logic                                root_clock,
  input  logic                                operand_clock,
  input  logic                                product_clock,
  input  logic                                accumulator_enable,
  input  logic                                scan_en,
  input  logic signed [ELEMENT_WIDTH-1:0]     element,
  input  logic signed [ELEMENT_WIDTH-1:0]     weight,
  input  logic                                load_bias,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] bias,
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator
);

  logic signed [ELEMENT_WIDTH-1:0]     weight_q;
  logic signed [PRODUCT_WIDTH-1:0]     product_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q;
  logic                                accumulator_clock;

  always_ff @(posedge operand_clock) begin
    weight_q <= weight;
  end

  always_ff @(posedge product_clock) begin
    product_q <= PRODUCT_WIDTH'(element) * PRODUCT_WIDTH'(weight_q);
  end

  lstm_clock_gate u_accumulator_gate (
    .clk        (root_clock),
    .enable     (accumulator_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clock)
  );

  // one-cycle accumulate loop
  always_ff @(posedge accumulator_clock) begin
    if (load_bias) begin
      accumulator_q <= bias;
    end else begin
      accumulator_q <= accumulator_q + ACCUMULATOR_WIDTH'(product_q);
    end
  end

  assign accumulator = accumulator_q;

endmodule
