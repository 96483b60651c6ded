module lstm_weight_feeder
  import lstm_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               gate_reset_n,
  input  logic                               scan_en,

  input  logic                               wgt_tvalid,
  output logic                               wgt_tready,
  input  logic [WEIGHT_WIDTH-1:0]            wgt_tdata,
  input  logic                               wgt_tlast,

  input  logic [3:0]                         layers,
  input  logic [LAYERS-1:0]                  layer_enable,
  input  logic [INDEX_WIDTH-1:0]             hidden_last,
  input  logic                               realign,
  input  logic                               sequence_open,
  input  logic                               length_known,
  input  logic [5:0]                         step_count,
  input  logic                               any_step,

  output logic                               read_available,
  input  logic                               read_issue,
  input  logic [LAYERS-1:0]                  field_enable_s1,
  input  logic [LAYERS-1:0]                  field_enable_s2,
  input  logic [LAYERS-1:0]                  field_enable_s3,
  output logic [WEIGHT_WIDTH-1:0]            weight_data,

  output logic [1:0]                         buffer_chip_enable,
  output logic [1:0]                         buffer_write_enable,
  output logic [1:0][INDEX_WIDTH-1:0]        buffer_address,
  output logic [WEIGHT_WIDTH-1:0]            buffer_write_data,
  input  logic [1:0][WEIGHT_WIDTH-1:0]       buffer_read_data
);

  localparam int CHUNK_LAST = 255;

  logic                               port_ready_q;
  logic                               port_ready_base;
  logic                               tlast_hold_q;
  logic                               realign_q;
  logic [1:0]                         entry_valid_q;
  logic [1:0]                         entry_last_q;
  logic                               entry_write_q;
  logic                               entry_read_q;
  logic [1:0][LAYERS-1:0]             entry_enable_q;
  logic                               write_pick_q;
  logic [1:0]                         entry_fill;
  logic [1:0]                         entry_keep;
  logic [1:0]                         valid_taken;
  logic [1:0]                         valid_held;
  logic [1:0][LAYERS-1:0]             enable_taken;
  logic [1:0][LAYERS-1:0]             enable_held;
  logic                               head_valid;
  logic                               head_last;
  logic                               entries_empty;
  logic                               entry_room;
  logic                               hold_release;
  logic                               hold_keep;
  logic                               length_block;
  logic                               admit;
  logic                               load_next;
  logic                               want_next;
  logic [WEIGHT_WIDTH-1:0]            input_data;

  logic                               take_q;
  logic                               take_ready_next;
  logic                               room_next;
  logic                               pad_q;
  logic                               take_next;

  logic                               fill_q;
  logic                               discard_q;
  logic                               accepted_any_q;
  logic                               stop_q;
  logic                               stop_next;
  logic [5:0]                         step_q;
  logic [INDEX_WIDTH-1:0]             unit_q;
  logic [9:0]                         beat_q;
  logic                               write_select_q;
  logic [INDEX_WIDTH-1:0]             write_address_q;
  logic [1:0]                         ready_q;
  logic [1:0][8:0]                    length_q;
  logic [8:0]                         blank_address_q;
  logic [1:0][8:0]                    blank_start_q;
  logic                               read_select_q;
  logic [INDEX_WIDTH-1:0]             read_address_q;

  logic                               read_select_s1;
  logic                               blank_s1;
  logic [1:0]                         chip_enable_q;
  logic [1:0]                         write_enable_q;
  logic [1:0][INDEX_WIDTH-1:0]        address_q;

  logic                               accept;
  logic [9:0]                         unit_beats_last;
  logic                               unit_end;
  logic                               step_end;
  logic [5:0]                         final_step;
  logic [5:0]                         step_offset;
  logic                               at_start;
  logic                               exact;
  logic                               beyond;
  logic                               empty;
  logic                               settle;
  logic                               start_discard;
  logic                               discard_active;
  logic                               end_discard;
  logic                               discard_next;
  logic                               fill_next;
  logic                               writing;
  logic                               write_now;
  logic                               tlast_written;
  logic                               pad_now;
  logic                               advance;
  logic                               last_counted;
  logic                               chunk_full;
  logic                               close_now;
  logic                               close_settled;
  logic                               next_select;
  logic                               read_end;
  logic                               read_blank;
  logic [8:0]                         blank_here;
  logic [1:0]                         write_request;
  logic [1:0]                         read_request;
  logic [1:0]                         ready_next;
  logic                               sealed_q;

  // port buffer
  // The port writes a free entry of a two-entry buffer, and the framing
  // logic below works from the buffer's head. wgt_tready is set one cycle
  // ahead as if the beat in flight were taken.
  assign head_valid = entry_valid_q[entry_read_q];
  assign head_last = entry_last_q[entry_read_q];
  assign accept = head_valid & take_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_state
    assign entry_fill[entry] = port_ready_q & entry_write_q == entry[0];
    assign entry_keep[entry] = entry_valid_q[entry] & !(accept & entry_read_q == entry[0]);
  end

  assign entries_empty = entry_keep == 2'b00;
  assign entry_room = entries_empty | (!port_ready_q & entry_keep != 2'b11);

  // After a beat with wgt_tlast the port stops until the framing logic has
  // taken that beat and wants more, because the beats behind it may belong
  // to a sequence that has not opened yet.
  assign hold_release = entries_empty & want_next;
  assign hold_keep = tlast_hold_q & !hold_release;

  // Once a sequence's length is known with no step and no beat written, the
  // port stops until the sequence settles, so that a beat taken just before
  // still counts as written.
  assign length_block = fill_q & length_known & !any_step & !accepted_any_q;

  assign admit = entry_room & !hold_keep & !length_block;
  assign want_next = discard_next | take_next;
  assign load_next = take_next & admit;
  assign port_ready_base = gate_reset_n & (realign | (want_next & admit));

  // next state with and without a beat taken at the port
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_next
    assign valid_taken[entry] = reset_n & (entry_keep[entry] | entry_write_q == entry[0]);
    assign valid_held[entry] = reset_n & entry_keep[entry];
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_field
      assign enable_taken[entry][layer] = !gate_reset_n | (layer_enable[layer] & load_next & entry_write_q != entry[0]);
      assign enable_held[entry][layer] = !gate_reset_n | (layer_enable[layer] & load_next & entry_write_q == entry[0]);
    end
  end

  // The flip-flops that follow the port handshake are kept in modules of
  // their own, so that synthesis cannot fold a port input into the logic
  // in front of them. Each port input then passes two gates at most.
  lstm_select_register #(
    .TERMS(2),
    .WIDTH(3 + 2 * LAYERS)
  ) u_accept (
    .clk         (clk),
    .select_terms({wgt_tvalid, port_ready_q}),
    .selected    ({valid_taken, reset_n & !entry_write_q, enable_taken}),
    .otherwise   ({valid_held, reset_n & entry_write_q, enable_held}),
    .q           ({entry_valid_q, entry_write_q, entry_enable_q})
  );

  lstm_select_register #(
    .TERMS(4),
    .WIDTH(2)
  ) u_tlast (
    .clk         (clk),
    .select_terms({wgt_tvalid, wgt_tlast, port_ready_q, !realign_q}),
    .selected    ({1'b0, reset_n}),
    .otherwise   ({port_ready_base, reset_n & hold_keep}),
    .q           ({port_ready_q, tlast_hold_q})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_read_q <= 1'b0;
    end else if (accept) begin
      entry_read_q <= !entry_read_q;
    end
  end

  always_ff @(posedge clk) begin
    realign_q <= realign;
    write_pick_q <= entry_read_q;
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_fill[entry]) begin
        entry_last_q[entry] <= wgt_tlast;
      end
    end
  end

  // entry registers, gated by entry and field
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_input_field
    logic [1:0][FIELD_WIDTH-1:0] entry_q;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      lstm_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_enable_q[entry][layer]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q[entry] <= wgt_tdata[FIELD_WIDTH*layer +: FIELD_WIDTH];
      end
    end

    // The entry taken in one cycle is written to the buffer in the next, and
    // it cannot be refilled before the edge that ends that write.
    assign input_data[FIELD_WIDTH*layer +: FIELD_WIDTH] = write_pick_q ? entry_q[1] : entry_q[0];
  end

  // framing by count
  // Steps are counted modulo 64 from the start of the sequence. That is
  // enough because the count is only compared once the sequence length is
  // known, and the writer is then within eight steps of its last one.
  assign unit_beats_last = {1'b0, hidden_last, 1'b0} + 10'd5;
  assign unit_end = beat_q == unit_beats_last;
  assign step_end = unit_end & unit_q == hidden_last;
  assign final_step = step_count + 6'(layers) - 6'd2;
  assign step_offset = step_q - final_step;
  assign at_start = unit_q == '0 && beat_q == '0;

  // A sequence closed by a configuration beat can find the writer already
  // past its new last counted beat. Those beats are dropped with the chunk,
  // and unless the sequence's wgt_tlast has been written, discarding runs up
  // to the next beat with wgt_tlast.
  assign exact = length_known & any_step & step_offset == 6'd1 & at_start;
  assign beyond = length_known & (any_step ? ((step_offset == 6'd1 & !at_start) | (step_offset >= 6'd2 & step_offset < 6'd32)) : accepted_any_q);
  assign empty = length_block & entry_valid_q == 2'b00 & !port_ready_q;
  assign settle = fill_q & (exact | beyond | empty);

  assign start_discard = settle & !stop_q & (exact | beyond);
  assign discard_active = discard_q | start_discard;
  assign end_discard = discard_active & accept & head_last;
  assign discard_next = discard_active & !end_discard;
  assign fill_next = sequence_open | (fill_q & !settle);

  // After the sequence's wgt_tlast the writer takes no more beats and pads
  // the remaining counted beats, which the read side turns into zeros.
  assign writing = fill_q & !settle & !discard_q;
  assign write_now = accept & writing;
  assign tlast_written = write_now & head_last;
  assign pad_now = pad_q & writing;
  assign advance = write_now | pad_now;
  assign last_counted = advance & length_known & any_step & step_q == final_step & step_end;

  // chunks
  assign chunk_full = advance & write_address_q == 8'(CHUNK_LAST);
  assign close_now = chunk_full | last_counted;
  assign close_settled = settle & write_address_q != '0;
  assign next_select = write_select_q ^ (close_now | close_settled);
  assign read_end = read_address_q == 8'(length_q[read_select_q] - 9'd1);

  // The reader gives a buffer back in the cycle that issues its last read,
  // and the first write to it reaches the macro one edge after that read.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ready
    assign ready_next[buffer] = (ready_q[buffer] & !(read_issue & read_end & read_select_q == buffer[0])) | ((close_now | close_settled) & write_select_q == buffer[0]);
  end

  // beats are taken only while the write side has room
  assign stop_next = !sequence_open & (stop_q | tlast_written);
  assign room_next = fill_next & !settle & !last_counted & !ready_next[next_select];
  assign take_next = room_next & !stop_next;
  // The discard after reset reaches the framing logic one cycle late, so
  // that a beat that the port took in the last cycle of it is still dropped.
  assign take_ready_next = gate_reset_n & (want_next | realign_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q <= 1'b0;
      pad_q <= 1'b0;
      stop_q <= 1'b0;
      fill_q <= 1'b0;
      discard_q <= 1'b0;
      accepted_any_q <= 1'b0;
      blank_address_q <= 9'h100;
      step_q <= '0;
      unit_q <= '0;
      beat_q <= '0;
      write_select_q <= 1'b0;
      write_address_q <= '0;
      ready_q <= '0;
      read_select_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      take_q <= take_ready_next;
      pad_q <= room_next & stop_next;
      stop_q <= stop_next;
      fill_q <= fill_next;
      discard_q <= discard_next;

      if (advance) begin
        accepted_any_q <= 1'b1;
        if (!unit_end) begin
          beat_q <= beat_q + 10'd1;
        end else begin
          beat_q <= '0;
          if (step_end) begin
            unit_q <= '0;
            step_q <= step_q + 6'd1;
          end else begin
            unit_q <= unit_q + 8'd1;
          end
        end
      end

      if (advance) begin
        write_address_q <= write_address_q + 8'd1;
      end
      if (tlast_written) begin
        blank_address_q <= {1'b0, write_address_q} + 9'd1;
      end
      if (close_now || close_settled) begin
        write_address_q <= '0;
        write_select_q <= next_select;
        blank_address_q <= stop_next ? 9'h000 : 9'h100;
      end

      ready_q <= ready_next;

      if (read_issue) begin
        read_address_q <= read_address_q + 8'd1;
        if (read_end) begin
          read_address_q <= '0;
          read_select_q <= !read_select_q;
        end
      end

      if (sequence_open) begin
        accepted_any_q <= 1'b0;
        step_q <= '0;
        unit_q <= '0;
        beat_q <= '0;
        write_select_q <= 1'b0;
        write_address_q <= '0;
        blank_address_q <= 9'h100;
        ready_q <= '0;
        read_select_q <= 1'b0;
        read_address_q <= '0;
      end
    end
  end

  // a chunk reads as zero from its blank start on
  assign blank_here = tlast_written ? {1'b0, write_address_q} + 9'd1 : blank_address_q;

  always_ff @(posedge clk) begin
    if (close_now) begin
      length_q[write_select_q] <= {1'b0, write_address_q} + 9'd1;
    end else if (close_settled) begin
      length_q[write_select_q] <= {1'b0, write_address_q};
    end
    if (close_now || close_settled) begin
      blank_start_q[write_select_q] <= blank_here;
    end
  end

  assign read_available = ready_q[read_select_q];
  assign read_blank = {1'b0, read_address_q} >= blank_start_q[read_select_q];

  // buffer ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= '0;
      write_enable_q <= '0;
    end else begin
      chip_enable_q <= write_request | read_request;
      write_enable_q <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    read_select_s1 <= read_select_q;
    blank_s1 <= read_blank;
    for (int buffer = 0; buffer < 2; buffer++) begin
      address_q[buffer] <= write_request[buffer] ? write_address_q : read_address_q;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign write_request[buffer] = write_now & write_select_q == buffer[0];
    assign read_request[buffer] = read_issue & read_select_q == buffer[0];
  end

  assign buffer_chip_enable = chip_enable_q;
  assign buffer_write_enable = write_enable_q;
  assign buffer_address = address_q;
  assign buffer_write_data = input_data;

  // read data, gated by field
  // The data is registered beside the buffers and once more on its way
  // west or east to the tiles.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_read_field
    logic                   read_clk;
    logic                   transport_clk;
    logic [FIELD_WIDTH-1:0] field_q;
    logic [FIELD_WIDTH-1:0] transport_q;
    logic                   select_q;
    logic                   blank_q;
    logic [1:0]             pick;

    lstm_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (field_enable_s2[layer]),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    lstm_clock_gate u_transport_gate (
      .clk        (clk),
      .enable     (field_enable_s3[layer]),
      .test_enable(scan_en),
      .gated_clk  (transport_clk)
    );

    // Each field keeps its own copy of the buffer select, loaded only in the
    // cycles that load the field, so that synthesis cannot merge the copies
    // into one register driving all 256 multiplexers across the channel.
    always_ff @(posedge clk) begin
      if (field_enable_s1[layer]) begin
        select_q <= read_select_s1;
        blank_q <= blank_s1;
      end
    end

    // A blank beat clears both select terms, so the read data still passes
    // a single AND-OR level on its way into field_q.
    assign pick[1] = select_q & !blank_q;
    assign pick[0] = !select_q & !blank_q;

    always_ff @(posedge read_clk) begin
      field_q <= ({FIELD_WIDTH{pick[1]}} & buffer_read_data[1][FIELD_WIDTH*layer +: FIELD_WIDTH])
               | ({FIELD_WIDTH{pick[0]}} & buffer_read_data[0][FIELD_WIDTH*layer +: FIELD_WIDTH]);
    end

    always_ff @(posedge transport_clk) begin
      transport_q <= field_q;
    end

    assign weight_data[FIELD_WIDTH*layer +: FIELD_WIDTH] = transport_q;
  end

  assign wgt_tready = port_ready_q;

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
  // A chunk is written only while the read side is done with its buffer.
  buffer_collision : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    (write_request & read_request) == 2'b00);

  chunk_overrun : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !read_issue || read_available);

  // the port only writes a free entry
  entry_overrun : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !port_ready_q || !entry_valid_q[entry_write_q]);

  // no weight beat is taken after the sequence's wgt_tlast until the next one opens
  always_ff @(posedge clk) begin
    if (!reset_n || sequence_open) begin
      sealed_q <= 1'b0;
    end else if (tlast_written) begin
      sealed_q <= 1'b1;
    end
  end

  tlast_ends_weights : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !sealed_q || !(wgt_tvalid && wgt_tready));

endmodule
