--- a/rtl/lstm_cell_pipe.sv
+++ b/rtl/lstm_cell_pipe.sv
@@ -33,6 +33,8 @@
   localparam int PARTIAL_WIDTH = FIXED_WIDTH + HALF_WIDTH;
   localparam int CELL_SUM_WIDTH = FIXED_WIDTH + SIGMOID_WIDTH + 1;
   localparam logic signed [CELL_SUM_WIDTH-1:0] ROUND_HALF = CELL_SUM_WIDTH'(2 ** (FRACTION_BITS - 1));
+  localparam logic signed [ELEMENT_WIDTH-1:0] HIDDEN_MOST_NEGATIVE = {1'b1, {(ELEMENT_WIDTH - 1){1'b0}}};
+  localparam logic signed [ELEMENT_WIDTH-1:0] HIDDEN_FLOOR = HIDDEN_MOST_NEGATIVE + 1'b1;
 
   logic [GATES-1:0][ACCUMULATOR_WIDTH-1:0] gate_sum_q;
   logic signed [ACCUMULATOR_WIDTH-1:0]     scale_input;
@@ -74,6 +76,7 @@
   logic                                    hidden_above_q;
   logic                                    hidden_below_q;
   logic signed [ELEMENT_WIDTH-1:0]         hidden;
+  logic signed [ELEMENT_WIDTH-1:0]         hidden_symmetric;
   logic [ELEMENT_WIDTH-1:0]                result_h_q;
   logic [FIXED_WIDTH-1:0]                  result_c_q;
 
@@ -238,9 +241,13 @@
     .result   (hidden)
   );
 
+  // An h of -128, saturated or rounded there, is raised to -127, so that every consumer can
+  // negate h without overflow. The other saturators keep the full two's-complement range.
+  assign hidden_symmetric = (hidden == HIDDEN_MOST_NEGATIVE) ? HIDDEN_FLOOR : hidden;
+
   // result register, zero for an inactive slot
   always_ff @(posedge result_clock) begin
-    result_h_q <= slot_active ? hidden : '0;
+    result_h_q <= slot_active ? hidden_symmetric : '0;
     result_c_q <= slot_active ? cell_q : '0;
   end
 
