module lstm_tile
  import lstm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out,
  input  logic                           feed_active,
  input  logic                           feed_valid,
  input  logic                           feed_bias,
  input  logic [1:0]                     feed_gate,
  input  logic                           feed_last,
  input  logic [FIELD_WIDTH-1:0]         feed_weight,
  input  logic [SLOTS*ELEMENT_WIDTH-1:0] feed_elem,
  input  logic                           feed_cprev_valid,
  input  logic [SLOTS*FIXED_WIDTH-1:0]   feed_cprev,
  input  logic [SHIFT_WIDTH-1:0]         cfg_acc_shift,
  input  logic [SHIFT_WIDTH-1:0]         cfg_h_shift,
  input  logic [SLOTS-1:0]               cfg_slot_mask,
  output logic                           res_valid,
  output logic [SLOTS*ELEMENT_WIDTH-1:0] res_h,
  output logic [SLOTS*FIXED_WIDTH-1:0]   res_c
);

  logic                                               root_clock;
  logic [SLOTS-1:0]                                   operand_enable;
  logic [SLOTS-1:0]                                   product_enable;
  logic [SLOTS-1:0][GATES-1:0]                        accumulator_enable;
  logic                                               bias_operand_enable;
  logic                                               bias_enable;
  logic                                               load_bias;
  logic                                               capture_enable;
  logic                                               shift_enable;
  logic                                               lookup_enable;
  logic                                               slope_enable;
  logic                                               rise_enable;
  logic                                               multiplicand_enable;
  logic                                               multiplier_enable;
  logic                                               partial_enable;
  logic                                               forget_enable;
  logic                                               sum_enable;
  logic                                               cell_enable;
  logic                                               output_enable;
  logic                                               hidden_enable;
  logic                                               result_enable;
  logic [GATES-1:0]                                   scale_select;
  logic                                               tanh_select;
  logic                                               cell_select;
  logic                                               multiplicand_select;
  logic                                               forget_select;
  logic [FIELD_WIDTH-1:0]                             weight;
  logic [SLOTS-1:0][ELEMENT_WIDTH-1:0]                element;
  logic [SLOTS-1:0][FIXED_WIDTH-1:0]                  previous;
  logic [SHIFT_WIDTH-1:0]                             acc_shift;
  logic [SHIFT_WIDTH-1:0]                             h_shift;
  logic [SLOTS-1:0]                                   slot_mask;
  logic [SLOTS-1:0][GATES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator;

  // chains are stitched by the flow
  assign scan_out = '0;

  lstm_tile_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .feed_active        (feed_active),
    .feed_valid         (feed_valid),
    .feed_bias          (feed_bias),
    .feed_gate          (feed_gate),
    .feed_last          (feed_last),
    .feed_cprev_valid   (feed_cprev_valid),
    .slot_mask          (slot_mask),
    .root_clock         (root_clock),
    .operand_enable     (operand_enable),
    .product_enable     (product_enable),
    .accumulator_enable (accumulator_enable),
    .bias_operand_enable(bias_operand_enable),
    .bias_enable        (bias_enable),
    .load_bias          (load_bias),
    .capture_enable     (capture_enable),
    .shift_enable       (shift_enable),
    .lookup_enable      (lookup_enable),
    .slope_enable       (slope_enable),
    .rise_enable        (rise_enable),
    .multiplicand_enable(multiplicand_enable),
    .multiplier_enable  (multiplier_enable),
    .partial_enable     (partial_enable),
    .forget_enable      (forget_enable),
    .sum_enable         (sum_enable),
    .cell_enable        (cell_enable),
    .output_enable      (output_enable),
    .hidden_enable      (hidden_enable),
    .result_enable      (result_enable),
    .scale_select       (scale_select),
    .tanh_select        (tanh_select),
    .cell_select        (cell_select),
    .multiplicand_select(multiplicand_select),
    .forget_select      (forget_select),
    .res_valid          (res_valid)
  );

  lstm_tile_input u_input (
    .root_clock   (root_clock),
    .feed_weight  (feed_weight),
    .feed_elem    (feed_elem),
    .feed_cprev   (feed_cprev),
    .cfg_acc_shift(cfg_acc_shift),
    .cfg_h_shift  (cfg_h_shift),
    .cfg_slot_mask(cfg_slot_mask),
    .weight       (weight),
    .element      (element),
    .previous     (previous),
    .acc_shift    (acc_shift),
    .h_shift      (h_shift),
    .slot_mask    (slot_mask)
  );

  lstm_lane_array u_lanes (
    .root_clock         (root_clock),
    .scan_en            (scan_en),
    .operand_enable     (operand_enable),
    .product_enable     (product_enable),
    .accumulator_enable (accumulator_enable),
    .bias_operand_enable(bias_operand_enable),
    .bias_enable        (bias_enable),
    .load_bias          (load_bias),
    .weight             (weight),
    .element            (element),
    .accumulator        (accumulator)
  );

  lstm_cell_array u_cells (
    .root_clock         (root_clock),
    .scan_en            (scan_en),
    .capture_enable     (capture_enable),
    .shift_enable       (shift_enable),
    .lookup_enable      (lookup_enable),
    .slope_enable       (slope_enable),
    .rise_enable        (rise_enable),
    .multiplicand_enable(multiplicand_enable),
    .multiplier_enable  (multiplier_enable),
    .partial_enable     (partial_enable),
    .forget_enable      (forget_enable),
    .sum_enable         (sum_enable),
    .cell_enable        (cell_enable),
    .output_enable      (output_enable),
    .hidden_enable      (hidden_enable),
    .result_enable      (result_enable),
    .scale_select       (scale_select),
    .tanh_select        (tanh_select),
    .cell_select        (cell_select),
    .multiplicand_select(multiplicand_select),
    .forget_select      (forget_select),
    .slot_mask          (slot_mask),
    .acc_shift          (acc_shift),
    .h_shift            (h_shift),
    .gate_sum           (accumulator),
    .previous           (previous),
    .res_h              (res_h),
    .res_c              (res_c)
  );

endmodule
