module lstm_tile_input
  import lstm_pkg::*;
(
  input  logic                               root_clock,
  input  logic [FIELD_WIDTH-1:0]             feed_weight,
  input  logic [SLOTS*ELEMENT_WIDTH-1:0]     feed_elem,
  input  logic [SLOTS*FIXED_WIDTH-1:0]       feed_cprev,
  input  logic [SHIFT_WIDTH-1:0]             cfg_acc_shift,
  input  logic [SHIFT_WIDTH-1:0]             cfg_h_shift,
  input  logic [SLOTS-1:0]                   cfg_slot_mask,
  output logic [FIELD_WIDTH-1:0]             weight,
  output logic [SLOTS-1:0][ELEMENT_WIDTH-1:0] element,
  output logic [SLOTS-1:0][FIXED_WIDTH-1:0]  previous,
  output logic [SHIFT_WIDTH-1:0]             acc_shift,
  output logic [SHIFT_WIDTH-1:0]             h_shift,
  output logic [SLOTS-1:0]                   slot_mask
);

  logic [FIELD_WIDTH-1:0]              weight_q;
  logic [SLOTS-1:0][ELEMENT_WIDTH-1:0] element_q;
  logic [SLOTS-1:0][FIXED_WIDTH-1:0]   previous_q;
  logic [SHIFT_WIDTH-1:0]              acc_shift_q;
  logic [SHIFT_WIDTH-1:0]              h_shift_q;
  logic [SLOTS-1:0]                    slot_mask_q;

  // settings
  always_ff @(posedge root_clock) begin
    acc_shift_q <= cfg_acc_shift;
    h_shift_q <= cfg_h_shift;
    slot_mask_q <= cfg_slot_mask;
  end

  // operands, with inactive slots isolated
  always_ff @(posedge root_clock) begin
    weight_q <= feed_weight;
    previous_q <= feed_cprev;
    for (int slot = 0; slot < SLOTS; slot++) begin
      element_q[slot] <= slot_mask_q[slot] ? feed_elem[slot*ELEMENT_WIDTH +: ELEMENT_WIDTH] : '0;
    end
  end

  assign weight = weight_q;
  assign element = element_q;
  assign previous = previous_q;
  assign acc_shift = acc_shift_q;
  assign h_shift = h_shift_q;
  assign slot_mask = slot_mask_q;

endmodule
