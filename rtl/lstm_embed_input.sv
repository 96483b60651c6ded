module lstm_embed_input
  import lstm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    gate_reset_n,
  input  logic                    scan_en,

  input  logic                    emb_tvalid,
  output logic                    emb_tready,
  input  logic [STREAM_WIDTH-1:0] emb_tdata,
  input  logic [1:0]              emb_tuser,
  input  logic                    emb_tlast,

  input  logic                    engine_idle,
  input  logic                    ring_consume,
  input  logic                    ring_release,
  output logic                    sequence_open,
  output logic                    ring_ready,
  output logic                    input_done,
  output logic                    length_known,
  output logic [5:0]              step_count,
  output logic                    any_step,
  output logic                    realign,

  output logic                    ring_shift,
  output logic                    ring_load,
  output logic [VECTOR_WIDTH-1:0] ring_data,

  output logic [3:0]              layers,
  output logic [LAYERS-1:0]       layer_enable,
  output logic [LAYERS-1:0]       top_select,
  output logic                    top_parity,
  output logic [INDEX_WIDTH-1:0]  hidden_last,
  output logic [5:0]              ring_groups,
  output logic                    config_enable,
  output logic [STREAM_WIDTH-1:0] config_shifts,
  output logic [SLOTS-1:0]        config_mask
);

  logic                    tready_q;
  logic                    tready_next;
  logic                    accepted_q;
  logic                    config_beat_q;
  logic                    last_q;
  logic                    final_step_q;
  logic                    waiting_q;
  logic                    waiting_config_q;
  logic [STREAM_WIDTH-1:0] data_q;
  logic [VECTOR_WIDTH-1:0] upper_q;

  logic                    configured_q;
  logic [1:0]              packet_beat_q;
  logic [3:0]              staged_layers_q;
  logic [SLOTS-1:0]        staged_mask_q;
  logic [8:0]              staged_hidden_q;
  logic [STREAM_WIDTH-1:0] staged_shifts_q;
  logic                    apply_q;
  logic                    apply_next;
  logic                    config_enable_q;
  logic                    staged_legal;

  logic [3:0]              layers_q;
  logic [LAYERS-1:0]       layer_enable_q;
  logic [LAYERS-1:0]       top_select_q;
  logic [INDEX_WIDTH-1:0]  hidden_last_q;
  logic [5:0]              ring_groups_q;
  logic [6:0]              step_beats_last_q;
  logic [SLOTS-1:0]        slot_mask_q;

  logic [6:0]              load_count_q;
  logic                    first_half_q;
  logic                    second_half_q;
  logic                    finishing_q;
  logic                    finishing_last_q;
  logic                    ring_ready_q;
  logic                    in_use_q;
  logic                    closed_q;
  logic [5:0]              step_count_q;
  logic                    any_step_q;

  logic                    config_beat;
  logic                    step_beat;
  logic                    load_beat;
  logic                    opening;
  logic                    step_complete;
  logic                    close_request;
  logic                    want_config;
  logic                    want_step;
  logic                    idle_ready;
  logic                    taking;
  logic                    waiting_ready;
  logic                    data_clk;
  logic                    upper_clk;
  logic                    staged_clk;
  logic                    data_enable_q;
  logic                    staged_enable_q;
  logic                    upper_enable_q;
  logic [VECTOR_WIDTH-1:0] slot_bytes;

  // port register
  // While idle, tready stays high, except after a beat that opens a
  // sequence or ends a packet, because those change what the next beat
  // means. Inside a sequence a beat is accepted only after it has been seen
  // waiting for a cycle, so tready never rises for a configuration beat.
  // The sequencer still reads idle in the cycle that registers the opening
  // step beat, so a configuration beat waiting then is not made ready: it
  // closes the new sequence instead.
  // The gate reset is released one cycle after the reset, which keeps tready
  // low until three cycles after the pin is sampled high.
  assign want_config = engine_idle & !load_beat;
  assign want_step = !configured_q | engine_idle | (!closed_q & !ring_ready_q & !in_use_q & !finishing_q & !(load_beat & step_complete));
  assign idle_ready = engine_idle & !load_beat & !(config_beat & last_q);
  assign taking = emb_tvalid & tready_q & (!emb_tuser[0] | emb_tlast);
  assign waiting_ready = emb_tvalid & !tready_q & (emb_tuser[0] ? want_config : want_step);
  assign tready_next = gate_reset_n & !taking & (idle_ready | waiting_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_q <= 1'b0;
      accepted_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      accepted_q <= emb_tvalid & tready_q;
      waiting_q <= emb_tvalid & !tready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_enable_q <= !gate_reset_n | tready_next;
    staged_enable_q <= !gate_reset_n | (emb_tvalid & tready_q & emb_tuser[0]);
    upper_enable_q <= !gate_reset_n | load_beat;
    config_enable_q <= !gate_reset_n | apply_next;
    waiting_config_q <= emb_tuser[0];
  end

  lstm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable_q),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= emb_tdata;
    config_beat_q <= emb_tuser[0];
    final_step_q <= emb_tuser[1];
    last_q <= emb_tlast;
  end

  assign emb_tready = tready_q;

  assign config_beat = accepted_q & config_beat_q;
  assign step_beat = accepted_q & !config_beat_q;
  assign load_beat = step_beat & configured_q;
  assign opening = load_beat & engine_idle;
  assign step_complete = load_count_q == step_beats_last_q;
  assign close_request = !engine_idle & !closed_q & waiting_q & waiting_config_q;

  // configuration packet
  assign apply_next = config_beat & last_q & packet_beat_q != 2'd0 & staged_legal;
  assign staged_legal = staged_layers_q >= 4'd1 && staged_layers_q <= 4'd8 && staged_hidden_q >= 9'd32 && staged_hidden_q <= 9'd256 && staged_hidden_q[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_beat_q <= 2'd0;
      apply_q <= 1'b0;
    end else begin
      apply_q <= apply_next;
      if (config_beat) begin
        if (last_q) begin
          packet_beat_q <= 2'd0;
        end else if (packet_beat_q != 2'd2) begin
          packet_beat_q <= packet_beat_q + 2'd1;
        end
      end else if (step_beat) begin
        packet_beat_q <= 2'd0;
      end
    end
  end

  lstm_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (staged_enable_q),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (config_beat && packet_beat_q == 2'd0) begin
      staged_layers_q <= data_q[3:0];
      staged_mask_q <= data_q[7:4];
      staged_hidden_q <= data_q[16:8];
    end
    if (config_beat && packet_beat_q == 2'd1) begin
      staged_shifts_q <= data_q;
    end
  end

  // applied configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configured_q <= 1'b0;
      layers_q <= 4'd1;
      layer_enable_q <= 8'h01;
      top_select_q <= 8'h01;
      hidden_last_q <= 8'd31;
      ring_groups_q <= 6'd4;
      step_beats_last_q <= 7'd15;
      slot_mask_q <= '0;
    end else if (apply_q) begin
      configured_q <= 1'b1;
      layers_q <= staged_layers_q;
      for (int layer = 0; layer < LAYERS; layer++) begin
        layer_enable_q[layer] <= 4'(layer) < staged_layers_q;
        top_select_q[layer] <= 4'(layer + 1) == staged_layers_q;
      end
      hidden_last_q <= 8'(staged_hidden_q - 9'd1);
      ring_groups_q <= staged_hidden_q[8:3];
      step_beats_last_q <= 7'(staged_hidden_q[8:1] - 8'd1);
      slot_mask_q <= staged_mask_q;
    end
  end

  // step loading
  // Each beat shifts two elements into the ring, element 2b on the first
  // edge and element 2b+1 on the next one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_count_q <= '0;
      first_half_q <= 1'b0;
      second_half_q <= 1'b0;
      finishing_q <= 1'b0;
      finishing_last_q <= 1'b0;
      ring_ready_q <= 1'b0;
      in_use_q <= 1'b0;
      closed_q <= 1'b0;
      step_count_q <= '0;
      any_step_q <= 1'b0;
    end else begin
      first_half_q <= load_beat;
      second_half_q <= first_half_q;

      if (opening) begin
        closed_q <= 1'b0;
        step_count_q <= '0;
        any_step_q <= 1'b0;
      end

      if (load_beat) begin
        if (step_complete) begin
          load_count_q <= '0;
          finishing_q <= 1'b1;
          finishing_last_q <= final_step_q;
        end else begin
          load_count_q <= load_count_q + 7'd1;
        end
      end else if (close_request) begin
        load_count_q <= '0;
      end

      if (close_request) begin
        closed_q <= 1'b1;
      end

      if (finishing_q && second_half_q) begin
        finishing_q <= 1'b0;
        ring_ready_q <= 1'b1;
        step_count_q <= step_count_q + 6'd1;
        any_step_q <= 1'b1;
        if (finishing_last_q) begin
          closed_q <= 1'b1;
        end
      end

      if (ring_consume) begin
        ring_ready_q <= 1'b0;
        in_use_q <= 1'b1;
      end

      if (ring_release) begin
        in_use_q <= 1'b0;
      end
    end
  end

  lstm_clock_gate u_upper_gate (
    .clk        (clk),
    .enable     (upper_enable_q),
    .test_enable(scan_en),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_q <= data_q[STREAM_WIDTH-1:VECTOR_WIDTH];
  end

  // inactive slots enter the ring as zero
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_bytes[ELEMENT_WIDTH*slot +: ELEMENT_WIDTH] = {ELEMENT_WIDTH{slot_mask_q[slot]}};
  end

  assign ring_shift = load_beat | first_half_q;
  assign ring_load = first_half_q | second_half_q;
  assign ring_data = (first_half_q ? data_q[VECTOR_WIDTH-1:0] : upper_q) & slot_bytes;

  // Weight beats are discarded from reset until a packet is applied. A packet
  // in progress pauses the discarding, so that beats of the next sequence,
  // which the weight source may offer once the packet is accepted, are kept.
  assign realign = !configured_q & !config_beat & packet_beat_q == 2'd0 & !apply_q;

  assign sequence_open = opening;
  assign ring_ready = ring_ready_q;
  assign input_done = closed_q & !ring_ready_q & !finishing_q;
  assign length_known = closed_q & !finishing_q;
  assign step_count = step_count_q;
  assign any_step = any_step_q;

  assign layers = layers_q;
  assign layer_enable = layer_enable_q;
  assign top_select = top_select_q;
  assign top_parity = !layers_q[0];
  assign hidden_last = hidden_last_q;
  assign ring_groups = ring_groups_q;
  assign config_enable = config_enable_q;
  assign config_shifts = staged_shifts_q;
  assign config_mask = staged_mask_q;

endmodule
