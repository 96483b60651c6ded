module lstm_cell_pipe
  import lstm_pkg::*;
(
  input  logic                                     capture_clock,
  input  logic                                     shift_clock,
  input  logic                                     lookup_clock,
  input  logic                                     slope_clock,
  input  logic                                     rise_clock,
  input  logic                                     multiplicand_clock,
  input  logic                                     multiplier_clock,
  input  logic                                     forget_clock,
  input  logic                                     partial_clock,
  input  logic                                     sum_clock,
  input  logic                                     cell_clock,
  input  logic                                     output_clock,
  input  logic                                     hidden_clock,
  input  logic                                     result_clock,
  input  logic [GATES-1:0]                         scale_select,
  input  logic                                     tanh_select,
  input  logic                                     cell_select,
  input  logic                                     multiplicand_select,
  input  logic                                     forget_select,
  input  logic                                     slot_active,
  input  logic [SHIFT_WIDTH-1:0]                   acc_shift,
  input  logic [SHIFT_WIDTH-1:0]                   h_shift,
  input  logic [GATES-1:0][ACCUMULATOR_WIDTH-1:0]  gate_sum,
  input  logic signed [FIXED_WIDTH-1:0]            previous,
  output logic [ELEMENT_WIDTH-1:0]                 result_h,
  output logic [FIXED_WIDTH-1:0]                   result_c
);

  localparam int HALF_WIDTH = SIGMOID_WIDTH / 2;
  localparam int PARTIAL_WIDTH = FIXED_WIDTH + HALF_WIDTH;
  localparam int CELL_SUM_WIDTH = FIXED_WIDTH + SIGMOID_WIDTH + 1;
  localparam logic signed [CELL_SUM_WIDTH-1:0] ROUND_HALF = CELL_SUM_WIDTH'(2 ** (FRACTION_BITS - 1));
  localparam logic signed [ELEMENT_WIDTH-1:0] HIDDEN_MOST_NEGATIVE = {1'b1, {(ELEMENT_WIDTH - 1){1'b0}}};
  localparam logic signed [ELEMENT_WIDTH-1:0] HIDDEN_FLOOR = HIDDEN_MOST_NEGATIVE + 1'b1;

  logic [GATES-1:0][ACCUMULATOR_WIDTH-1:0] gate_sum_q;
  logic signed [ACCUMULATOR_WIDTH-1:0]     scale_input;
  logic signed [FIXED_WIDTH-1:0]           shift_low;
  logic                                    shift_increment;
  logic                                    shift_above;
  logic                                    shift_below;
  logic signed [FIXED_WIDTH-1:0]           shift_low_q;
  logic                                    shift_increment_q;
  logic                                    shift_above_q;
  logic                                    shift_below_q;
  logic signed [FIXED_WIDTH-1:0]           scaled;
  logic signed [FIXED_WIDTH-1:0]           activation_input;
  logic signed [ACTIVATION_WIDTH-1:0]      activation;
  logic signed [FIXED_WIDTH-1:0]           multiplicand_q;
  logic [SIGMOID_WIDTH-1:0]                multiplier_q;
  logic signed [PARTIAL_WIDTH-1:0]         partial_low_q;
  logic signed [PARTIAL_WIDTH-1:0]         partial_high_q;
  logic signed [CELL_SUM_WIDTH-1:0]        high_term;
  logic signed [CELL_SUM_WIDTH-1:0]        low_term;
  logic [CELL_SUM_WIDTH-1:0]               carry_save_sum;
  logic [CELL_SUM_WIDTH-1:0]               carry_save_carry;
  logic signed [CELL_SUM_WIDTH-1:0]        cell_total;
  logic signed [CELL_SUM_WIDTH-1:0]        forget_q;
  logic signed [CELL_SUM_WIDTH-1:0]        cell_sum_q;
  logic signed [FIXED_WIDTH:0]             cell_rounded;
  logic                                    cell_above;
  logic                                    cell_below;
  logic signed [FIXED_WIDTH-1:0]           cell_value;
  logic signed [FIXED_WIDTH-1:0]           cell_q;
  logic signed [FIXED_WIDTH-1:0]           cell_output;
  logic signed [FIXED_WIDTH-1:0]           cell_output_q;
  logic signed [ELEMENT_WIDTH-1:0]         hidden_low;
  logic                                    hidden_increment;
  logic                                    hidden_above;
  logic                                    hidden_below;
  logic signed [ELEMENT_WIDTH-1:0]         hidden_low_q;
  logic                                    hidden_increment_q;
  logic                                    hidden_above_q;
  logic                                    hidden_below_q;
  logic signed [ELEMENT_WIDTH-1:0]         hidden;
  logic signed [ELEMENT_WIDTH-1:0]         hidden_symmetric;
  logic [ELEMENT_WIDTH-1:0]                result_h_q;
  logic [FIXED_WIDTH-1:0]                  result_c_q;

  // gate sums of the finished unit
  always_ff @(posedge capture_clock) begin
    gate_sum_q <= gate_sum;
  end

  // scaling, one gate a cycle in the order f, i, g, o
  always_comb begin
    scale_input = '0;
    for (int gate = 0; gate < GATES; gate++) begin
      scale_input = scale_input | (gate_sum_q[gate] & {ACCUMULATOR_WIDTH{scale_select[gate]}});
    end
  end

  lstm_round_shift #(
    .IN_WIDTH (ACCUMULATOR_WIDTH),
    .OUT_WIDTH(FIXED_WIDTH)
  ) u_scale_shift (
    .value    (scale_input),
    .shift    (acc_shift),
    .low      (shift_low),
    .increment(shift_increment),
    .above    (shift_above),
    .below    (shift_below)
  );

  always_ff @(posedge shift_clock) begin
    shift_low_q <= shift_low;
    shift_increment_q <= shift_increment;
    shift_above_q <= shift_above;
    shift_below_q <= shift_below;
  end

  lstm_saturate #(
    .WIDTH(FIXED_WIDTH)
  ) u_scale_saturate (
    .low      (shift_low_q),
    .increment(shift_increment_q),
    .above    (shift_above_q),
    .below    (shift_below_q),
    .result   (scaled)
  );

  // sigmoid of i, f, o and tanh of g and c
  // The lookup registers take the scaled gate sums, and c straight from the
  // cell stage in the cycle that it is written.
  assign activation_input = cell_select ? cell_value : scaled;

  lstm_act_unit u_act (
    .lookup_clock(lookup_clock),
    .slope_clock (slope_clock),
    .rise_clock  (rise_clock),
    .tanh_select (tanh_select),
    .value       (activation_input),
    .activation  (activation)
  );

  // products f * c_prev, i * g and o * tanh(c)
  // The activation adder loads both operands, so the multiply starts from
  // registers with no select ahead of it. c_prev arrives at least two cycles
  // before g replaces it.
  always_ff @(posedge multiplicand_clock) begin
    if (multiplicand_select) begin
      multiplicand_q <= FIXED_WIDTH'(activation);
    end else begin
      multiplicand_q <= previous;
    end
  end

  always_ff @(posedge multiplier_clock) begin
    multiplier_q <= SIGMOID_WIDTH'(activation);
  end

  // The 16 x 12 multiply is split into two partial products by halves of
  // the sigmoid operand, and the next stage adds them.
  always_ff @(posedge partial_clock) begin
    partial_low_q <= PARTIAL_WIDTH'(multiplicand_q) * PARTIAL_WIDTH'(signed'({1'b0, multiplier_q[HALF_WIDTH-1:0]}));
    partial_high_q <= PARTIAL_WIDTH'(multiplicand_q) * PARTIAL_WIDTH'(signed'({1'b0, multiplier_q[SIGMOID_WIDTH-1:HALF_WIDTH]}));
  end

  // three operands to two, then one carry-propagate add
  assign high_term = CELL_SUM_WIDTH'(partial_high_q) <<< HALF_WIDTH;
  assign low_term = CELL_SUM_WIDTH'(partial_low_q);
  assign carry_save_sum = high_term ^ low_term ^ forget_q;
  assign carry_save_carry = ((high_term & low_term) | (high_term & forget_q) | (low_term & forget_q)) << 1;
  assign cell_total = carry_save_sum + carry_save_carry;

  // The forget register holds half an lsb, or f * c_prev plus half an lsb,
  // so every sum arrives rounded up by half and a tie shows as twelve zero
  // bits. Reset opens its gate with forget_select low, which loads the first
  // half lsb.
  always_ff @(posedge forget_clock) begin
    if (forget_select) begin
      forget_q <= cell_total;
    end else begin
      forget_q <= ROUND_HALF;
    end
  end

  // cell update, a tie cleared to even before saturation
  always_ff @(posedge sum_clock) begin
    cell_sum_q <= cell_total;
  end

  assign cell_rounded = {cell_sum_q[CELL_SUM_WIDTH-1:FRACTION_BITS+1],
                         cell_sum_q[FRACTION_BITS] & (|cell_sum_q[FRACTION_BITS-1:0])};
  assign cell_above = !cell_rounded[FIXED_WIDTH] & cell_rounded[FIXED_WIDTH-1];
  assign cell_below = cell_rounded[FIXED_WIDTH] & !cell_rounded[FIXED_WIDTH-1];

  lstm_saturate #(
    .WIDTH(FIXED_WIDTH)
  ) u_cell_saturate (
    .low      (cell_rounded[FIXED_WIDTH-1:0]),
    .increment(1'b0),
    .above    (cell_above),
    .below    (cell_below),
    .result   (cell_value)
  );

  always_ff @(posedge cell_clock) begin
    cell_q <= cell_value;
  end

  // output gate
  // Saturation is left out because |o * tanh(c)| stays below 2^24.
  assign cell_output = {cell_total[FRACTION_BITS+FIXED_WIDTH-1:FRACTION_BITS+1],
                        cell_total[FRACTION_BITS] & (|cell_total[FRACTION_BITS-1:0])};

  always_ff @(posedge output_clock) begin
    cell_output_q <= cell_output;
  end

  // requantization of h
  lstm_round_shift #(
    .IN_WIDTH (FIXED_WIDTH),
    .OUT_WIDTH(ELEMENT_WIDTH)
  ) u_hidden_shift (
    .value    (cell_output_q),
    .shift    (h_shift),
    .low      (hidden_low),
    .increment(hidden_increment),
    .above    (hidden_above),
    .below    (hidden_below)
  );

  always_ff @(posedge hidden_clock) begin
    hidden_low_q <= hidden_low;
    hidden_increment_q <= hidden_increment;
    hidden_above_q <= hidden_above;
    hidden_below_q <= hidden_below;
  end

  lstm_saturate #(
    .WIDTH(ELEMENT_WIDTH)
  ) u_hidden_saturate (
    .low      (hidden_low_q),
    .increment(hidden_increment_q),
    .above    (hidden_above_q),
    .below    (hidden_below_q),
    .result   (hidden)
  );

  // An h of -128, saturated or rounded there, is raised to -127, so that every consumer can
  // negate h without overflow. The other saturators keep the full two's-complement range.
  assign hidden_symmetric = (hidden == HIDDEN_MOST_NEGATIVE) ? HIDDEN_FLOOR : hidden;

  // result register, zero for an inactive slot
  always_ff @(posedge result_clock) begin
    result_h_q <= slot_active ? hidden_symmetric : '0;
    result_c_q <= slot_active ? cell_q : '0;
  end

  assign result_h = result_h_q;
  assign result_c = result_c_q;

endmodule
