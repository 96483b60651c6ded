module lstm_operand_feeder
  import lstm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    active_s1,
  input  logic                    active_s4,
  input  logic                    tile_valid_s4,
  input  logic                    tile_enable_s4,
  input  logic                    element_enable_s4,
  input  logic                    element_zero_s4,
  input  logic                    lower_s4,
  input  logic                    bias_s4,
  input  logic [1:0]              gate_s4,
  input  logic                    last_s4,
  input  logic [FIELD_WIDTH-1:0]  weight_field,
  input  logic [VECTOR_WIDTH-1:0] lower_element,
  input  logic [VECTOR_WIDTH-1:0] own_element,

  input  logic                    config_enable,
  input  logic [SHIFT_WIDTH-1:0]  acc_shift,
  input  logic [SHIFT_WIDTH-1:0]  h_shift,
  input  logic [SLOTS-1:0]        slot_mask,

  output logic                    feed_active,
  output logic                    feed_valid,
  output logic                    feed_bias,
  output logic [1:0]              feed_gate,
  output logic                    feed_last,
  output logic [FIELD_WIDTH-1:0]  feed_weight,
  output logic [VECTOR_WIDTH-1:0] feed_elem,
  output logic [SHIFT_WIDTH-1:0]  cfg_acc_shift,
  output logic [SHIFT_WIDTH-1:0]  cfg_h_shift,
  output logic [SLOTS-1:0]        cfg_slot_mask
);

  logic beat_clk;
  logic element_clk;
  logic config_clk;

  // feed_active rises with the step's schedule and falls with its last
  // beat at the tile port, so it spans the step from three cycles before
  // the first beat to the end of the gap.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_active <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      feed_active <= active_s1 | active_s4;
      feed_valid <= tile_valid_s4;
    end
  end

  // slice register
  lstm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (tile_enable_s4),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    feed_bias <= bias_s4;
    feed_gate <= gate_s4;
    feed_last <= last_s4;
    feed_weight <= weight_field;
  end

  lstm_clock_gate u_element_gate (
    .clk        (clk),
    .enable     (element_enable_s4),
    .test_enable(scan_en),
    .gated_clk  (element_clk)
  );

  always_ff @(posedge element_clk) begin
    if (element_zero_s4) begin
      feed_elem <= '0;
    end else if (lower_s4) begin
      feed_elem <= lower_element;
    end else begin
      feed_elem <= own_element;
    end
  end

  // layer settings
  lstm_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_acc_shift <= acc_shift;
    cfg_h_shift <= h_shift;
    cfg_slot_mask <= slot_mask;
  end

endmodule
