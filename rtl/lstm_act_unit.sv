module lstm_act_unit
  import lstm_pkg::*;
(
  input  logic                               lookup_clock,
  input  logic                               slope_clock,
  input  logic                               tanh_select,
  input  logic signed [FIXED_WIDTH-1:0]      value,
  output logic signed [ACTIVATION_WIDTH-1:0] activation
);

  localparam int LOW_WIDTH = 5;
  localparam int HIGH_WIDTH = OFFSET_WIDTH - LOW_WIDTH;
  localparam int LOW_RISE_WIDTH = SLOPE_WIDTH + LOW_WIDTH;
  localparam int RISE_WIDTH = SLOPE_WIDTH + OFFSET_WIDTH;

  logic [SEGMENT_WIDTH-1:0]           segment;
  logic [SLOPE_WIDTH-1:0]             table_slope;
  logic [SEGMENT_WIDTH-1:0]           segment_q;
  logic                               tanh_q;
  logic [SLOPE_WIDTH-1:0]             slope_q;
  logic [HIGH_WIDTH-1:0]              offset_high_q;
  logic [LOW_RISE_WIDTH-1:0]          low_rise_q;
  logic signed [ACTIVATION_WIDTH-1:0] table_base;
  logic signed [ACTIVATION_WIDTH-1:0] base_q;
  logic [RISE_WIDTH-1:0]              high_rise;
  logic [RISE_WIDTH-1:0]              rise_q;
  logic [SLOPE_WIDTH-1:0]             rise_whole;
  logic                               rise_round;

  // slope lookup
  assign segment = {!value[FIXED_WIDTH-1], value[FIXED_WIDTH-2:OFFSET_WIDTH]};

  always_comb begin
    if (tanh_select) begin
      table_slope = SLOPE_WIDTH'(lstm_act_pkg::TANH_SLOPE[segment]);
    end else begin
      table_slope = SLOPE_WIDTH'(lstm_act_pkg::SIGMOID_SLOPE[segment]);
    end
  end

  // The slope is multiplied by the low offset bits here and by the high bits
  // in the next stage, which keeps each multiply short.
  always_ff @(posedge lookup_clock) begin
    segment_q <= segment;
    tanh_q <= tanh_select;
    slope_q <= table_slope;
    offset_high_q <= value[OFFSET_WIDTH-1:LOW_WIDTH];
    low_rise_q <= LOW_RISE_WIDTH'(table_slope) * LOW_RISE_WIDTH'(value[LOW_WIDTH-1:0]);
  end

  // high offset bits, beside the base lookup
  always_comb begin
    if (tanh_q) begin
      table_base = ACTIVATION_WIDTH'(lstm_act_pkg::TANH_BASE[segment_q]);
    end else begin
      table_base = ACTIVATION_WIDTH'(lstm_act_pkg::SIGMOID_BASE[segment_q]);
    end
  end

  assign high_rise = RISE_WIDTH'(slope_q) * RISE_WIDTH'(offset_high_q);

  always_ff @(posedge slope_clock) begin
    base_q <= table_base;
    rise_q <= (high_rise << LOW_WIDTH) + RISE_WIDTH'(low_rise_q);
  end

  // base plus the rounded rise
  assign rise_whole = rise_q[RISE_WIDTH-1:OFFSET_WIDTH];
  assign rise_round = rise_q[OFFSET_WIDTH-1] & ((|rise_q[OFFSET_WIDTH-2:0]) | rise_q[OFFSET_WIDTH]);

  assign activation = base_q + ACTIVATION_WIDTH'(rise_whole) + ACTIVATION_WIDTH'(rise_round);

endmodule
