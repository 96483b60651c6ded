module lstm_lane_array
  import lstm_pkg::*;
(
  input  logic                                           root_clock,
  input  logic                                           scan_en,
  input  logic [SLOTS-1:0]                               operand_enable,
  input  logic [SLOTS-1:0]                               product_enable,
  input  logic [SLOTS-1:0][GATES-1:0]                    accumulator_enable,
  input  logic                                           bias_operand_enable,
  input  logic                                           bias_enable,
  input  logic                                           load_bias,
  input  logic [FIELD_WIDTH-1:0]                         weight,
  input  logic [SLOTS-1:0][ELEMENT_WIDTH-1:0]            element,
  output logic [SLOTS-1:0][GATES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator
);

  localparam logic signed [FIELD_WIDTH-1:0] BIAS_HIGH = FIELD_WIDTH'(BIAS_LIMIT);
  localparam logic signed [FIELD_WIDTH-1:0] BIAS_LOW = -FIELD_WIDTH'(BIAS_LIMIT);

  logic                                bias_operand_clock;
  logic                                bias_clock;
  logic signed [FIELD_WIDTH-1:0]       bias_operand_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] bias_clamped;
  logic signed [ACCUMULATOR_WIDTH-1:0] bias_q;

  // bias beats
  lstm_clock_gate u_bias_operand_gate (
    .clk        (root_clock),
    .enable     (bias_operand_enable),
    .test_enable(scan_en),
    .gated_clk  (bias_operand_clock)
  );

  lstm_clock_gate u_bias_gate (
    .clk        (root_clock),
    .enable     (bias_enable),
    .test_enable(scan_en),
    .gated_clk  (bias_clock)
  );

  always_ff @(posedge bias_operand_clock) begin
    bias_operand_q <= weight;
  end

  always_comb begin
    if (bias_operand_q > BIAS_HIGH) begin
      bias_clamped = ACCUMULATOR_WIDTH'(BIAS_HIGH);
    end else if (bias_operand_q < BIAS_LOW) begin
      bias_clamped = ACCUMULATOR_WIDTH'(BIAS_LOW);
    end else begin
      bias_clamped = ACCUMULATOR_WIDTH'(bias_operand_q);
    end
  end

  always_ff @(posedge bias_clock) begin
    bias_q <= bias_clamped;
  end

  // lanes, one row of four gates for each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                            operand_clock;
    logic                            product_clock;
    logic signed [ELEMENT_WIDTH-1:0] element_q;

    lstm_clock_gate u_operand_gate (
      .clk        (root_clock),
      .enable     (operand_enable[slot]),
      .test_enable(scan_en),
      .gated_clk  (operand_clock)
    );

    lstm_clock_gate u_product_gate (
      .clk        (root_clock),
      .enable     (product_enable[slot]),
      .test_enable(scan_en),
      .gated_clk  (product_clock)
    );

    // one element register serves the four lanes of the slot
    always_ff @(posedge operand_clock) begin
      element_q <= element[slot];
    end

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      lstm_lane u_lane (
        .root_clock        (root_clock),
        .operand_clock     (operand_clock),
        .product_clock     (product_clock),
        .accumulator_enable(accumulator_enable[slot][gate]),
        .scan_en           (scan_en),
        .element           (element_q),
        .weight            (weight[gate*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
        .load_bias         (load_bias),
        .bias              (bias_q),
        .accumulator       (accumulator[slot][gate])
      );
    end
  end

endmodule
