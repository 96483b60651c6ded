module lstm_embed_ring
  import lstm_pkg::*;
#(
  parameter int GROUPS = 32,
  parameter int GROUP_SIZE = 8
) (
  input  logic                    clk,
  input  logic                    gate_reset_n,
  input  logic                    scan_en,
  input  logic [5:0]              groups,
  input  logic                    shift_request,
  input  logic                    load_select,
  input  logic [VECTOR_WIDTH-1:0] load_data,
  output logic [VECTOR_WIDTH-1:0] head
);

  // the shortest legal ring is four groups
  localparam int FIRST_CLOSE = 3;

  logic [VECTOR_WIDTH-1:0] wrap_data;
  logic [VECTOR_WIDTH-1:0] group_head [GROUPS+1];

  assign wrap_data = load_select ? load_data : head;
  assign head = group_head[0];
  assign group_head[GROUPS] = wrap_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                    enable_q;
    logic                    group_clk;
    logic                    closes;
    logic [VECTOR_WIDTH-1:0] entry_q [GROUP_SIZE];

    // A group moves only while it lies inside the ring of length H, and
    // the request comes one cycle ahead of the shift.
    always_ff @(posedge clk) begin
      enable_q <= !gate_reset_n | (shift_request & (6'(group) < groups));
    end

    lstm_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable_q),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    if (group >= FIRST_CLOSE && group < GROUPS - 1) begin : g_close
      assign closes = 6'(group + 1) == groups;
    end else begin : g_fixed
      assign closes = group == GROUPS - 1;
    end

    always_ff @(posedge group_clk) begin
      for (int position = 0; position < GROUP_SIZE - 1; position++) begin
        entry_q[position] <= entry_q[position + 1];
      end
      entry_q[GROUP_SIZE-1] <= closes ? wrap_data : group_head[group+1];
    end

    assign group_head[group] = entry_q[0];
  end

endmodule
