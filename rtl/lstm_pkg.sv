package lstm_pkg;

  localparam int SLOTS = 4;
  localparam int GATES = 4;

  // gate order on the weight stream
  localparam int GATE_I = 0;
  localparam int GATE_F = 1;
  localparam int GATE_G = 2;
  localparam int GATE_O = 3;

  // operands
  localparam int ELEMENT_WIDTH = 8;
  localparam int FIELD_WIDTH = 32;
  localparam int PRODUCT_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 26;
  localparam int BIAS_LIMIT = 2 ** 24;

  // Q4.12 values
  localparam int FIXED_WIDTH = 16;
  localparam int FRACTION_BITS = 12;
  localparam int SHIFT_WIDTH = 4;

  // piecewise-linear activations
  // Both functions rise monotonically within [-1, 1], so table values lie in
  // [-4096, 4096], sigmoid values in [0, 4095] and slopes in [0, 2047], and
  // only those bits are kept.
  localparam int SEGMENT_WIDTH = 5;
  localparam int OFFSET_WIDTH = FIXED_WIDTH - SEGMENT_WIDTH;
  localparam int ACTIVATION_WIDTH = 14;
  localparam int SIGMOID_WIDTH = 12;
  localparam int SLOPE_WIDTH = 11;

  // engine top
  localparam int LAYERS = 8;
  localparam int INDEX_WIDTH = 8;
  localparam int VECTOR_WIDTH = SLOTS * ELEMENT_WIDTH;
  localparam int CELL_WIDTH = SLOTS * FIXED_WIDTH;
  localparam int ENTRY_WIDTH = CELL_WIDTH + 2 * VECTOR_WIDTH;
  localparam int WEIGHT_WIDTH = LAYERS * FIELD_WIDTH;
  localparam int STREAM_WIDTH = 64;
  localparam int STEP_GAP = 64;

endpackage
