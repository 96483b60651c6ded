module lstm_act_unit
  import lstm_pkg::*;
(
  input  logic                               lookup_clock,
  input  logic                               slope_clock,
  input  logic                               rise_clock,
  input  logic                               tanh_select,
  input  logic signed [FIXED_WIDTH-1:0]      value,
  output logic signed [ACTIVATION_WIDTH-1:0] activation
);

  localparam int LOW_WIDTH = 6;
  localparam int HIGH_WIDTH = OFFSET_WIDTH - LOW_WIDTH;
  localparam int LOW_RISE_WIDTH = SLOPE_WIDTH + LOW_WIDTH;
  localparam int HIGH_RISE_WIDTH = SLOPE_WIDTH + HIGH_WIDTH;
  localparam int RISE_WIDTH = SLOPE_WIDTH + OFFSET_WIDTH;

  logic [SEGMENT_WIDTH-1:0]           segment;
  logic [SLOPE_WIDTH-1:0]             table_slope;
  logic [SEGMENT_WIDTH-1:0]           lookup_segment_q;
  logic                               lookup_tanh_q;
  logic [SLOPE_WIDTH-1:0]             slope_q;
  logic [OFFSET_WIDTH-1:0]            offset_q;
  logic [SEGMENT_WIDTH-1:0]           slope_segment_q;
  logic                               slope_tanh_q;
  logic [LOW_RISE_WIDTH-1:0]          low_rise_q;
  logic [HIGH_RISE_WIDTH-1:0]         high_rise_q;
  logic signed [ACTIVATION_WIDTH-1:0] table_base;
  logic signed [ACTIVATION_WIDTH-1:0] base_q;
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

  always_ff @(posedge lookup_clock) begin
    lookup_segment_q <= segment;
    lookup_tanh_q <= tanh_select;
    slope_q <= table_slope;
    offset_q <= value[OFFSET_WIDTH-1:0];
  end

  // slope times the two halves of the offset
  always_ff @(posedge slope_clock) begin
    slope_segment_q <= lookup_segment_q;
    slope_tanh_q <= lookup_tanh_q;
    low_rise_q <= LOW_RISE_WIDTH'(slope_q) * LOW_RISE_WIDTH'(offset_q[LOW_WIDTH-1:0]);
    high_rise_q <= HIGH_RISE_WIDTH'(slope_q) * HIGH_RISE_WIDTH'(offset_q[OFFSET_WIDTH-1:LOW_WIDTH]);
  end

  // rise and base lookup
  always_comb begin
    if (slope_tanh_q) begin
      table_base = ACTIVATION_WIDTH'(lstm_act_pkg::TANH_BASE[slope_segment_q]);
    end else begin
      table_base = ACTIVATION_WIDTH'(lstm_act_pkg::SIGMOID_BASE[slope_segment_q]);
    end
  end

  always_ff @(posedge rise_clock) begin
    base_q <= table_base;
    rise_q <= (RISE_WIDTH'(high_rise_q) << LOW_WIDTH) + RISE_WIDTH'(low_rise_q);
  end

  // base plus the rounded rise
  assign rise_whole = rise_q[RISE_WIDTH-1:OFFSET_WIDTH];
  assign rise_round = rise_q[OFFSET_WIDTH-1] & ((|rise_q[OFFSET_WIDTH-2:0]) | rise_q[OFFSET_WIDTH]);
  assign activation = base_q + ACTIVATION_WIDTH'(rise_whole) + ACTIVATION_WIDTH'(rise_round);

endmodule
