module lstm_cell_array
  import lstm_pkg::*;
(
  input  logic                                               root_clock,
  input  logic                                               scan_en,
  input  logic                                               capture_enable,
  input  logic                                               shift_enable,
  input  logic                                               lookup_enable,
  input  logic                                               slope_enable,
  input  logic                                               rise_enable,
  input  logic                                               multiplicand_enable,
  input  logic                                               multiplier_enable,
  input  logic                                               partial_enable,
  input  logic                                               forget_enable,
  input  logic                                               sum_enable,
  input  logic                                               cell_enable,
  input  logic                                               output_enable,
  input  logic                                               hidden_enable,
  input  logic                                               result_enable,
  input  logic [GATES-1:0]                                   scale_select,
  input  logic                                               tanh_select,
  input  logic                                               cell_select,
  input  logic                                               multiplicand_select,
  input  logic                                               forget_select,
  input  logic [SLOTS-1:0]                                   slot_mask,
  input  logic [SHIFT_WIDTH-1:0]                             acc_shift,
  input  logic [SHIFT_WIDTH-1:0]                             h_shift,
  input  logic [SLOTS-1:0][GATES-1:0][ACCUMULATOR_WIDTH-1:0] gate_sum,
  input  logic [SLOTS-1:0][FIXED_WIDTH-1:0]                  previous,
  output logic [SLOTS*ELEMENT_WIDTH-1:0]                     res_h,
  output logic [SLOTS*FIXED_WIDTH-1:0]                       res_c
);

  logic capture_clock;
  logic shift_clock;
  logic lookup_clock;
  logic slope_clock;
  logic rise_clock;
  logic multiplicand_clock;
  logic multiplier_clock;
  logic partial_clock;
  logic forget_clock;
  logic sum_clock;
  logic cell_clock;
  logic output_clock;
  logic hidden_clock;
  logic result_clock;

  // one gate for each pipeline stage, shared by the slots
  lstm_clock_gate u_capture_gate (
    .clk        (root_clock),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  lstm_clock_gate u_shift_gate (
    .clk        (root_clock),
    .enable     (shift_enable),
    .test_enable(scan_en),
    .gated_clk  (shift_clock)
  );

  lstm_clock_gate u_lookup_gate (
    .clk        (root_clock),
    .enable     (lookup_enable),
    .test_enable(scan_en),
    .gated_clk  (lookup_clock)
  );

  lstm_clock_gate u_slope_gate (
    .clk        (root_clock),
    .enable     (slope_enable),
    .test_enable(scan_en),
    .gated_clk  (slope_clock)
  );

  lstm_clock_gate u_rise_gate (
    .clk        (root_clock),
    .enable     (rise_enable),
    .test_enable(scan_en),
    .gated_clk  (rise_clock)
  );

  lstm_clock_gate u_multiplicand_gate (
    .clk        (root_clock),
    .enable     (multiplicand_enable),
    .test_enable(scan_en),
    .gated_clk  (multiplicand_clock)
  );

  lstm_clock_gate u_multiplier_gate (
    .clk        (root_clock),
    .enable     (multiplier_enable),
    .test_enable(scan_en),
    .gated_clk  (multiplier_clock)
  );

  lstm_clock_gate u_partial_gate (
    .clk        (root_clock),
    .enable     (partial_enable),
    .test_enable(scan_en),
    .gated_clk  (partial_clock)
  );

  lstm_clock_gate u_forget_gate (
    .clk        (root_clock),
    .enable     (forget_enable),
    .test_enable(scan_en),
    .gated_clk  (forget_clock)
  );

  lstm_clock_gate u_sum_gate (
    .clk        (root_clock),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clock)
  );

  lstm_clock_gate u_cell_gate (
    .clk        (root_clock),
    .enable     (cell_enable),
    .test_enable(scan_en),
    .gated_clk  (cell_clock)
  );

  lstm_clock_gate u_output_gate (
    .clk        (root_clock),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  lstm_clock_gate u_hidden_gate (
    .clk        (root_clock),
    .enable     (hidden_enable),
    .test_enable(scan_en),
    .gated_clk  (hidden_clock)
  );

  lstm_clock_gate u_result_gate (
    .clk        (root_clock),
    .enable     (result_enable),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    lstm_cell_pipe u_pipe (
      .capture_clock      (capture_clock),
      .shift_clock        (shift_clock),
      .lookup_clock       (lookup_clock),
      .slope_clock        (slope_clock),
      .rise_clock         (rise_clock),
      .multiplicand_clock (multiplicand_clock),
      .multiplier_clock   (multiplier_clock),
      .partial_clock      (partial_clock),
      .forget_clock       (forget_clock),
      .sum_clock          (sum_clock),
      .cell_clock         (cell_clock),
      .output_clock       (output_clock),
      .hidden_clock       (hidden_clock),
      .result_clock       (result_clock),
      .scale_select       (scale_select),
      .tanh_select        (tanh_select),
      .cell_select        (cell_select),
      .multiplicand_select(multiplicand_select),
      .forget_select      (forget_select),
      .slot_active        (slot_mask[slot]),
      .acc_shift          (acc_shift),
      .h_shift            (h_shift),
      .gate_sum           (gate_sum[slot]),
      .previous           (previous[slot]),
      .result_h           (res_h[slot*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
      .result_c           (res_c[slot*FIXED_WIDTH +: FIXED_WIDTH])
    );
  end

endmodule
