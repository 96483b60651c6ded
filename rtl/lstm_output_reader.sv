module lstm_output_reader
  import lstm_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                gate_reset_n,
  input  logic                                scan_en,

  input  logic                                sequence_open,
  input  logic                                top_parity,
  input  logic [INDEX_WIDTH-1:0]              hidden_last,
  input  logic [LAYERS-1:0]                   top_select,

  input  logic                                reader_slot,
  input  logic                                step_output,
  output logic                                reader_read_s1,
  output logic [INDEX_WIDTH-1:0]              reader_index_s1,
  output logic                                reader_parity_s1,
  output logic                                output_clear,
  output logic                                reader_empty,

  input  logic [LAYERS-1:0][VECTOR_WIDTH-1:0] bank_hidden,

  output logic                                out_tvalid,
  input  logic                                out_tready,
  output logic [STREAM_WIDTH-1:0]             out_tdata,
  output logic                                out_tlast
);

  localparam int HALF = LAYERS / 2;
  localparam int FIFO_DEPTH = 4;

  // elements that the FIFO and the output register can hold
  localparam logic [3:0] CAPACITY = 4'(2 * (FIFO_DEPTH + 1));

  logic [1:0]                     pending_q;
  logic [INDEX_WIDTH-1:0]         index_q;
  logic                           parity_q;
  logic [3:0]                     outstanding_q;
  logic                           departed_q;

  logic                           read_s2;
  logic                           read_s3;
  logic                           read_s4;
  logic                           last_s1;
  logic                           last_s2;
  logic                           last_s3;
  logic                           last_s4;
  logic                           last_s5;
  logic                           last_s6;
  logic                           odd_s1;
  logic                           odd_s2;
  logic                           odd_s3;
  logic                           odd_s4;
  logic                           odd_s5;
  logic                           read_s5;
  logic                           push_s6;
  logic                           pick_enable_s4;
  logic                           element_enable_s5;
  logic                           low_enable_s6;
  logic                           push_enable_s6;
  logic [VECTOR_WIDTH-1:0]        west_q;
  logic [VECTOR_WIDTH-1:0]        east_q;
  logic [VECTOR_WIDTH-1:0]        element_q;
  logic [VECTOR_WIDTH-1:0]        low_q;

  logic [2:0]                     count_q;
  logic [1:0]                     write_pointer_q;
  logic [1:0]                     read_pointer_q;
  logic [STREAM_WIDTH:0]          fifo_q [FIFO_DEPTH];
  logic                           out_valid_q;
  logic [STREAM_WIDTH-1:0]        out_data_q;
  logic                           out_last_q;
  logic                           out_enable_q;

  logic                           read;
  logic                           step_read;
  logic                           pop;
  logic [2:0]                     count_next;
  logic [VECTOR_WIDTH-1:0]        west_pick;
  logic [VECTOR_WIDTH-1:0]        east_pick;
  logic                           pick_clk;
  logic                           element_clk;
  logic                           low_clk;
  logic                           push_clk;
  logic                           out_clk;

  // read issue
  // Elements are counted from issue to departure, so a read is only issued
  // when its beat is sure of a place in the FIFO.
  assign read = reader_slot & pending_q != 2'd0 & outstanding_q != CAPACITY;
  assign step_read = read & index_q == hidden_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 2'd0;
      index_q <= '0;
      parity_q <= 1'b0;
      outstanding_q <= '0;
      departed_q <= 1'b0;
      reader_read_s1 <= 1'b0;
      read_s2 <= 1'b0;
      read_s3 <= 1'b0;
      read_s4 <= 1'b0;
      read_s5 <= 1'b0;
      push_s6 <= 1'b0;
    end else begin
      pending_q <= pending_q + 2'(step_output) - 2'(step_read);
      outstanding_q <= outstanding_q + 4'(read) - {2'd0, departed_q, 1'b0};
      departed_q <= out_valid_q & out_tready;
      if (step_read) begin
        index_q <= '0;
        parity_q <= !parity_q;
      end else if (read) begin
        index_q <= index_q + 8'd1;
      end
      if (sequence_open) begin
        parity_q <= top_parity;
      end
      reader_read_s1 <= read;
      read_s2 <= reader_read_s1;
      read_s3 <= read_s2;
      read_s4 <= read_s3;
      read_s5 <= read_s4;
      push_s6 <= read_s5 & odd_s5;
    end
  end

  always_ff @(posedge clk) begin
    reader_index_s1 <= index_q;
    reader_parity_s1 <= parity_q;
    last_s1 <= index_q == hidden_last;
    odd_s1 <= index_q[0];
    last_s2 <= last_s1;
    odd_s2 <= odd_s1;
    last_s3 <= last_s2;
    odd_s3 <= odd_s2;
    last_s4 <= last_s3;
    odd_s4 <= odd_s3;
    last_s5 <= last_s4;
    odd_s5 <= odd_s4;
    last_s6 <= last_s5;
  end

  assign output_clear = pending_q <= 2'd1;
  assign reader_empty = pending_q == 2'd0 && outstanding_q == '0;

  // gate enables, open during reset
  always_ff @(posedge clk) begin
    pick_enable_s4 <= !gate_reset_n | read_s3;
    element_enable_s5 <= !gate_reset_n | read_s4;
    low_enable_s6 <= !gate_reset_n | (read_s5 & !odd_s5);
    push_enable_s6 <= !gate_reset_n | (read_s5 & odd_s5);
    out_enable_q <= !gate_reset_n | count_next != 3'd0;
  end

  // top bank select
  // The banks span the die, so each half is picked and registered near its
  // banks before the two halves meet.
  always_comb begin
    west_pick = '0;
    east_pick = '0;
    for (int layer = 0; layer < HALF; layer++) begin
      west_pick = west_pick | ({VECTOR_WIDTH{top_select[layer]}} & bank_hidden[layer]);
      east_pick = east_pick | ({VECTOR_WIDTH{top_select[layer+HALF]}} & bank_hidden[layer+HALF]);
    end
  end

  lstm_clock_gate u_pick_gate (
    .clk        (clk),
    .enable     (pick_enable_s4),
    .test_enable(scan_en),
    .gated_clk  (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    west_q <= west_pick;
    east_q <= east_pick;
  end

  lstm_clock_gate u_element_gate (
    .clk        (clk),
    .enable     (element_enable_s5),
    .test_enable(scan_en),
    .gated_clk  (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_q <= west_q | east_q;
  end

  // beat assembly, element 2b in the low half
  lstm_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (low_enable_s6),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= element_q;
  end

  lstm_clock_gate u_push_gate (
    .clk        (clk),
    .enable     (push_enable_s6),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge push_clk) begin
    fifo_q[write_pointer_q] <= {last_s6, element_q, low_q};
  end

  // output FIFO
  assign pop = count_q != 3'd0 & (!out_valid_q | out_tready);
  assign count_next = count_q + 3'(push_s6) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push_s6) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
        out_valid_q <= 1'b1;
      end else if (out_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  lstm_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_enable_q),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_last_q <= 1'b0;
    end else if (pop) begin
      out_last_q <= fifo_q[read_pointer_q][STREAM_WIDTH];
    end
    if (pop) begin
      out_data_q <= fifo_q[read_pointer_q][STREAM_WIDTH-1:0];
    end
  end

  assign out_tvalid = out_valid_q;
  assign out_tdata = out_data_q;
  assign out_tlast = out_last_q;

  // Assertions are judged only from the cycle after reset has been seen,
  // since every register holds an arbitrary value before it. These two
  // registers feed only the assertions, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !reset_n;
    checks_on <= reset_seen;
  end

  pending_limit : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !step_output || pending_q != 2'd2 || step_read);

  fifo_room : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !push_s6 || count_q != 3'(FIFO_DEPTH) || pop);

endmodule
