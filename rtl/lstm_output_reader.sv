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
  localparam int FIFO_DEPTH = 3;
  localparam int BYTES = STREAM_WIDTH / 8;

  // elements that the FIFO and the two output registers can hold
  localparam logic [3:0] CAPACITY = 4'(2 * (FIFO_DEPTH + 2));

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
  logic [1:0]                     stage_full_q;
  logic [1:0][STREAM_WIDTH-1:0]   stage_data_q;
  logic [1:0]                     stage_last_q;
  logic                           stage_write_q;
  logic [BYTES-1:0]               stage_read_q;
  logic                           stage_read;
  logic                           out_valid_q;
  logic                           out_enable_q;

  logic                           read;
  logic                           step_read;
  logic                           pop;
  logic [1:0]                     stage_load;
  logic [1:0]                     full_sent;
  logic [1:0]                     full_held;
  logic                           valid_sent;
  logic                           valid_held;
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
      reader_read_s1 <= 1'b0;
      read_s2 <= 1'b0;
      read_s3 <= 1'b0;
      read_s4 <= 1'b0;
      read_s5 <= 1'b0;
      push_s6 <= 1'b0;
    end else begin
      pending_q <= pending_q + 2'(step_output) - 2'(step_read);
      outstanding_q <= outstanding_q + 4'(read) - {2'd0, departed_q, 1'b0};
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
  assign pop = count_q != 3'd0 & !stage_full_q[stage_write_q];
  assign count_next = count_q + 3'(push_s6) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      count_q <= count_next;
      if (push_s6) begin
        write_pointer_q <= write_pointer_q == 2'(FIFO_DEPTH - 1) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q == 2'(FIFO_DEPTH - 1) ? 2'd0 : read_pointer_q + 2'd1;
      end
    end
  end

  // output registers
  // Two registers alternate at the port, and out_tdata is picked between them
  // by a flip-flop. A register is refilled only once it has been sent, so
  // out_tready reaches a few control flip-flops and none of the data enables.
  for (genvar entry = 0; entry < 2; entry++) begin : g_stage
    assign stage_load[entry] = pop & stage_write_q == entry[0];
    assign full_sent[entry] = reset_n & ((stage_full_q[entry] & stage_read != entry[0]) | stage_load[entry]);
    assign full_held[entry] = reset_n & (stage_full_q[entry] | stage_load[entry]);
  end

  assign stage_read = stage_read_q[0];
  assign valid_sent = reset_n & (stage_full_q[!stage_read] | stage_load[!stage_read]);
  assign valid_held = reset_n & (out_valid_q | stage_load[stage_read]);

  // Kept as a module of its own, so that out_tready passes two gates at most.
  // Each byte of out_tdata has its own copy of the register select, and
  // each copy toggles from its own value, so that synthesis cannot merge
  // them into one flip-flop that drives all 65 multiplexers.
  lstm_select_register #(
    .TERMS(2),
    .WIDTH(4 + BYTES)
  ) u_send (
    .clk         (clk),
    .select_terms({out_tready, out_valid_q}),
    .selected    ({valid_sent, full_sent, {BYTES{reset_n}} & ~stage_read_q, reset_n}),
    .otherwise   ({valid_held, full_held, {BYTES{reset_n}} & stage_read_q, 1'b0}),
    .q           ({out_valid_q, stage_full_q, stage_read_q, departed_q})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_write_q <= 1'b0;
    end else if (pop) begin
      stage_write_q <= !stage_write_q;
    end
  end

  lstm_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_enable_q),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        stage_last_q[entry] <= 1'b0;
      end else if (stage_load[entry]) begin
        stage_last_q[entry] <= fifo_q[read_pointer_q][STREAM_WIDTH];
      end
      if (stage_load[entry]) begin
        stage_data_q[entry] <= fifo_q[read_pointer_q][STREAM_WIDTH-1:0];
      end
    end
  end

  assign out_tvalid = out_valid_q;
  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
    assign out_tdata[8*byte_index +: 8] = stage_read_q[byte_index] ? stage_data_q[1][8*byte_index +: 8] : stage_data_q[0][8*byte_index +: 8];
  end

  assign out_tlast = stage_read ? stage_last_q[1] : stage_last_q[0];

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
    reset_run <= {reset_run[1:0], !reset_n};
    reset_seen <= reset_seen | (&reset_run & !reset_n);
    checks_on <= reset_seen;
  end

  pending_limit : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !step_output || pending_q != 2'd2 || step_read);

  fifo_room : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !push_s6 || count_q != 3'(FIFO_DEPTH) || pop);

  // the register at the port is the one that holds the oldest beat
  port_register : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    out_valid_q == stage_full_q[stage_read]);

endmodule
