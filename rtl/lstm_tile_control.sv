module lstm_tile_control
  import lstm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        feed_active,
  input  logic                        feed_valid,
  input  logic                        feed_bias,
  input  logic [1:0]                  feed_gate,
  input  logic                        feed_last,
  input  logic                        feed_cprev_valid,
  input  logic [SLOTS-1:0]            slot_mask,
  output logic                        root_clock,
  output logic [SLOTS-1:0]            operand_enable,
  output logic [SLOTS-1:0]            product_enable,
  output logic [SLOTS-1:0][GATES-1:0] accumulator_enable,
  output logic                        bias_operand_enable,
  output logic                        bias_enable,
  output logic                        load_bias,
  output logic                        capture_enable,
  output logic                        shift_enable,
  output logic                        lookup_enable,
  output logic                        slope_enable,
  output logic                        rise_enable,
  output logic                        multiplicand_enable,
  output logic                        multiplier_enable,
  output logic                        partial_enable,
  output logic                        forget_enable,
  output logic                        sum_enable,
  output logic                        cell_enable,
  output logic                        output_enable,
  output logic                        hidden_enable,
  output logic                        result_enable,
  output logic [GATES-1:0]            scale_select,
  output logic                        tanh_select,
  output logic                        cell_select,
  output logic                        multiplicand_select,
  output logic                        forget_select,
  output logic                        res_valid
);

  logic                        reset_q;
  logic                        root_enable_q;
  logic                        input_valid_q;
  logic                        input_bias_q;
  logic [1:0]                  input_gate_q;
  logic                        operand_valid_q;
  logic                        operand_bias_q;
  logic [1:0]                  operand_gate_q;
  logic                        product_bias_q;
  logic [22:1]                 phase_q;
  logic [SLOTS-1:0]            operand_enable_q;
  logic [SLOTS-1:0]            product_enable_q;
  logic [SLOTS-1:0][GATES-1:0] accumulator_enable_q;
  logic                        bias_operand_enable_q;
  logic                        bias_enable_q;
  logic                        capture_enable_q;
  logic                        shift_enable_q;
  logic                        lookup_enable_q;
  logic                        slope_enable_q;
  logic                        rise_enable_q;
  logic                        multiplicand_enable_q;
  logic                        multiplier_enable_q;
  logic                        partial_enable_q;
  logic                        forget_enable_q;
  logic                        sum_enable_q;
  logic                        cell_enable_q;
  logic                        output_enable_q;
  logic                        hidden_enable_q;
  logic                        result_enable_q;

  // reset and root gate
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    root_enable_q <= reset_q | feed_active;
  end

  lstm_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable_q),
    .test_enable(scan_en),
    .gated_clk  (root_clock)
  );

  // beat pipeline
  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      input_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
    end else begin
      input_valid_q <= feed_valid;
      operand_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge root_clock) begin
    input_bias_q <= feed_bias;
    input_gate_q <= feed_gate;
    operand_bias_q <= input_bias_q;
    operand_gate_q <= input_gate_q;
    product_bias_q <= operand_bias_q;
  end

  // unit schedule, bit k set in the k-th cycle after the feed_last cycle
  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[21:1], feed_valid & feed_last};
    end
  end

  // lane enables
  // Each enable is set one cycle ahead of the edge that it passes, and every
  // gate is held open while reset is asserted.
  always_ff @(posedge root_clock) begin
    operand_enable_q <= {SLOTS{reset_q}} | ({SLOTS{feed_valid & !feed_bias}} & slot_mask);
    product_enable_q <= {SLOTS{reset_q}} | ({SLOTS{input_valid_q & !input_bias_q}} & slot_mask);
    bias_operand_enable_q <= reset_q | (feed_valid & feed_bias);
    bias_enable_q <= reset_q | (input_valid_q & input_bias_q);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      always_ff @(posedge root_clock) begin
        accumulator_enable_q[slot][gate] <= reset_q | (operand_valid_q & slot_mask[slot] & (!operand_bias_q | operand_gate_q == 2'(gate)));
      end
    end
  end

  // stage enables
  always_ff @(posedge root_clock) begin
    capture_enable_q <= reset_q | phase_q[3];
    shift_enable_q <= reset_q | (|phase_q[7:4]);
    lookup_enable_q <= reset_q | (|phase_q[8:5]) | phase_q[13];
    slope_enable_q <= reset_q | (|phase_q[9:6]) | phase_q[14];
    rise_enable_q <= reset_q | (|phase_q[10:7]) | phase_q[15];
    multiplier_enable_q <= reset_q | phase_q[8] | phase_q[9] | phase_q[11];
    multiplicand_enable_q <= reset_q | feed_cprev_valid | phase_q[10] | phase_q[16];
    partial_enable_q <= reset_q | phase_q[9] | phase_q[11] | phase_q[17];
    forget_enable_q <= reset_q | phase_q[10] | phase_q[13];
    sum_enable_q <= reset_q | phase_q[12];
    cell_enable_q <= reset_q | phase_q[13];
    output_enable_q <= reset_q | phase_q[18];
    hidden_enable_q <= reset_q | phase_q[19];
    result_enable_q <= reset_q | phase_q[20];
  end

  assign operand_enable = operand_enable_q;
  assign product_enable = product_enable_q;
  assign accumulator_enable = accumulator_enable_q;
  assign bias_operand_enable = bias_operand_enable_q;
  assign bias_enable = bias_enable_q;
  assign load_bias = product_bias_q;
  assign capture_enable = capture_enable_q;
  assign shift_enable = shift_enable_q;
  assign lookup_enable = lookup_enable_q;
  assign slope_enable = slope_enable_q;
  assign rise_enable = rise_enable_q;
  assign multiplier_enable = multiplier_enable_q;
  assign multiplicand_enable = multiplicand_enable_q;
  assign partial_enable = partial_enable_q;
  assign forget_enable = forget_enable_q;
  assign sum_enable = sum_enable_q;
  assign cell_enable = cell_enable_q;
  assign output_enable = output_enable_q;
  assign hidden_enable = hidden_enable_q;
  assign result_enable = result_enable_q;

  // datapath selects
  assign scale_select[GATE_F] = phase_q[5];
  assign scale_select[GATE_I] = phase_q[6];
  assign scale_select[GATE_G] = phase_q[7];
  assign scale_select[GATE_O] = phase_q[8];
  assign tanh_select = phase_q[8] | phase_q[14];
  assign cell_select = phase_q[14];
  assign multiplicand_select = phase_q[11] | phase_q[17];
  assign forget_select = phase_q[11];

  assign res_valid = phase_q[22];

  // Assertions are judged only from the cycle after reset has been seen for
  // four cycles in a row, since every register holds an arbitrary value
  // before it. The registers of the reset pipeline do too, and up to three of
  // them lie between the reset pin and this reset, so a shorter run can be
  // power-up noise. These registers feed only the assertions, so synthesis
  // removes them.
  logic [2:0] reset_run = '0;
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= {reset_run[1:0], reset_q};
    reset_seen <= reset_seen | (&reset_run & reset_q);
    checks_on <= reset_seen;
  end

  // feeder contract
  // The activation pipeline serves one unit at a time and multiplies c_prev
  // in the tenth cycle after feed_last.
  unit_spacing : assert property (@(posedge clk) disable iff (reset_q || !checks_on)
    !(feed_valid && feed_last) || phase_q[21:1] == '0);

  previous_window : assert property (@(posedge clk) disable iff (reset_q || !checks_on)
    !feed_cprev_valid || (|phase_q[8:1]));

endmodule
