module lstm_engine
  import lstm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    wgt_tvalid,
  output logic                    wgt_tready,
  input  logic [WEIGHT_WIDTH-1:0] wgt_tdata,
  input  logic                    wgt_tlast,

  input  logic                    emb_tvalid,
  output logic                    emb_tready,
  input  logic [STREAM_WIDTH-1:0] emb_tdata,
  input  logic [1:0]              emb_tuser,
  input  logic                    emb_tlast,

  output logic                    out_tvalid,
  input  logic                    out_tready,
  output logic [STREAM_WIDTH-1:0] out_tdata,
  output logic                    out_tlast,

  input  logic                    scan_en,
  input  logic [2*LAYERS-1:0]     scan_in,
  output logic [2*LAYERS-1:0]     scan_out
);

  // reset regions: west, tiles 2-3, centre, tiles 4-5, east
  localparam int REGIONS = 5;
  localparam int WEST = 0;
  localparam int CENTRE = 2;
  localparam int EAST = 4;

  logic [REGIONS-1:0]                  reset_n;
  logic [REGIONS-1:0]                  gate_reset_n;

  logic [3:0]                          layers;
  logic [LAYERS-1:0]                   layer_enable;
  logic [LAYERS-1:0]                   top_select;
  logic                                top_parity;
  logic [INDEX_WIDTH-1:0]              hidden_last;
  logic [5:0]                          ring_groups;
  logic                                config_enable;
  logic [STREAM_WIDTH-1:0]             config_shifts;
  logic [SLOTS-1:0]                    config_mask;

  logic                                engine_idle;
  logic                                sequence_open;
  logic                                ring_ready;
  logic                                input_done;
  logic                                length_known;
  logic [5:0]                          step_count;
  logic                                any_step;
  logic                                realign;
  logic                                ring_consume;
  logic                                ring_release;
  logic                                ring_rotate;
  logic                                ring_fill;
  logic                                ring_load;
  logic [VECTOR_WIDTH-1:0]             ring_data;
  logic [VECTOR_WIDTH-1:0]             ring_head;

  logic                                read_available;
  logic                                read_issue;
  logic [WEIGHT_WIDTH-1:0]             weight_data;
  logic [1:0]                          buffer_chip_enable;
  logic [1:0]                          buffer_write_enable;
  logic [1:0][INDEX_WIDTH-1:0]         buffer_address;
  logic [WEIGHT_WIDTH-1:0]             buffer_write_data;
  logic [1:0][WEIGHT_WIDTH-1:0]        buffer_read_data;

  logic                                output_clear;
  logic                                reader_empty;
  logic                                step_output;
  logic                                reader_slot;
  logic                                reader_read_s1;
  logic [INDEX_WIDTH-1:0]              reader_index_s1;
  logic                                reader_parity_s1;

  logic                                issue_s1;
  logic                                input_s1;
  logic                                recur_s1;
  logic [INDEX_WIDTH-1:0]              index_s1;
  logic                                after_last_s1;
  logic [INDEX_WIDTH-1:0]              last_unit_s1;
  logic                                write_slot_s1;
  logic                                step_start_s1;
  logic [LAYERS-1:0]                   active_s1;
  logic [LAYERS-1:0]                   first_s1;
  logic                                parity_s1;
  logic [LAYERS-1:0]                   field_enable_s1;
  logic [LAYERS-1:0]                   field_enable_s2;
  logic [LAYERS-1:0]                   field_enable_s3;
  logic [LAYERS-1:0]                   tile_valid_s4;
  logic [LAYERS-1:0]                   tile_enable_s4;
  logic [LAYERS-1:0]                   element_enable_s4;
  logic [LAYERS-1:0]                   element_zero_s4;
  logic [LAYERS-1:0]                   active_s4;
  logic [1:0]                          lower_s4;
  logic [1:0]                          bias_s4;
  logic [1:0][1:0]                     gate_s4;
  logic [1:0]                          last_s4;

  logic [LAYERS-1:0]                   bank_chip_enable;
  logic [LAYERS-1:0]                   bank_write_enable;
  logic [LAYERS-1:0][INDEX_WIDTH-1:0]  bank_address;
  logic [LAYERS-1:0][ENTRY_WIDTH-1:0]  bank_write_data;
  logic [LAYERS-1:0][ENTRY_WIDTH-1:0]  bank_read_data;
  logic [LAYERS-1:0][VECTOR_WIDTH-1:0] bank_hidden;

  logic [LAYERS-1:0]                   feed_active;
  logic [LAYERS-1:0]                   feed_valid;
  logic [LAYERS-1:0]                   feed_bias;
  logic [LAYERS-1:0][1:0]              feed_gate;
  logic [LAYERS-1:0]                   feed_last;
  logic [LAYERS-1:0][FIELD_WIDTH-1:0]  feed_weight;
  logic [LAYERS-1:0][VECTOR_WIDTH-1:0] feed_elem;
  logic [LAYERS-1:0]                   feed_cprev_valid;
  logic [LAYERS-1:0][CELL_WIDTH-1:0]   feed_cprev;
  logic [LAYERS-1:0][SHIFT_WIDTH-1:0]  cfg_acc_shift;
  logic [LAYERS-1:0][SHIFT_WIDTH-1:0]  cfg_h_shift;
  logic [LAYERS-1:0][SLOTS-1:0]        cfg_slot_mask;
  logic [LAYERS-1:0]                   res_valid;
  logic [LAYERS-1:0][VECTOR_WIDTH-1:0] res_h;
  logic [LAYERS-1:0][CELL_WIDTH-1:0]   res_c;

  // reset
  lstm_reset_pipe #(
    .COPIES(REGIONS)
  ) u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .gate_reset_n(gate_reset_n)
  );

  // embedding input and configuration
  lstm_embed_input u_embed_input (
    .clk          (clk),
    .reset_n      (reset_n[WEST]),
    .gate_reset_n (gate_reset_n[WEST]),
    .scan_en      (scan_en),
    .emb_tvalid   (emb_tvalid),
    .emb_tready   (emb_tready),
    .emb_tdata    (emb_tdata),
    .emb_tuser    (emb_tuser),
    .emb_tlast    (emb_tlast),
    .engine_idle  (engine_idle),
    .ring_consume (ring_consume),
    .ring_release (ring_release),
    .sequence_open(sequence_open),
    .ring_ready   (ring_ready),
    .input_done   (input_done),
    .length_known (length_known),
    .step_count   (step_count),
    .any_step     (any_step),
    .realign      (realign),
    .ring_shift   (ring_fill),
    .ring_load    (ring_load),
    .ring_data    (ring_data),
    .layers       (layers),
    .layer_enable (layer_enable),
    .top_select   (top_select),
    .top_parity   (top_parity),
    .hidden_last  (hidden_last),
    .ring_groups  (ring_groups),
    .config_enable(config_enable),
    .config_shifts(config_shifts),
    .config_mask  (config_mask)
  );

  lstm_embed_ring u_embed_ring (
    .clk          (clk),
    .gate_reset_n (gate_reset_n[WEST]),
    .scan_en      (scan_en),
    .groups       (ring_groups),
    .shift_request(ring_fill | ring_rotate),
    .load_select  (ring_load),
    .load_data    (ring_data),
    .head         (ring_head)
  );

  // weights
  lstm_weight_feeder u_weight_feeder (
    .clk                (clk),
    .reset_n            (reset_n[CENTRE]),
    .gate_reset_n       (gate_reset_n[CENTRE]),
    .scan_en            (scan_en),
    .wgt_tvalid         (wgt_tvalid),
    .wgt_tready         (wgt_tready),
    .wgt_tdata          (wgt_tdata),
    .wgt_tlast          (wgt_tlast),
    .layers             (layers),
    .layer_enable       (layer_enable),
    .hidden_last        (hidden_last),
    .realign            (realign),
    .sequence_open      (sequence_open),
    .length_known       (length_known),
    .step_count         (step_count),
    .any_step           (any_step),
    .read_available     (read_available),
    .read_issue         (read_issue),
    .field_enable_s1    (field_enable_s1),
    .field_enable_s2    (field_enable_s2),
    .field_enable_s3    (field_enable_s3),
    .weight_data        (weight_data),
    .buffer_chip_enable (buffer_chip_enable),
    .buffer_write_enable(buffer_write_enable),
    .buffer_address     (buffer_address),
    .buffer_write_data  (buffer_write_data),
    .buffer_read_data   (buffer_read_data)
  );

  lstm_sram_wbuf u_wbuf_0 (
    .clk         (clk),
    .chip_enable (buffer_chip_enable[0]),
    .write_enable(buffer_write_enable[0]),
    .address     (buffer_address[0]),
    .write_data  (buffer_write_data),
    .read_data   (buffer_read_data[0])
  );

  lstm_sram_wbuf u_wbuf_1 (
    .clk         (clk),
    .chip_enable (buffer_chip_enable[1]),
    .write_enable(buffer_write_enable[1]),
    .address     (buffer_address[1]),
    .write_data  (buffer_write_data),
    .read_data   (buffer_read_data[1])
  );

  // schedule
  lstm_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n[CENTRE]),
    .gate_reset_n     (gate_reset_n[CENTRE]),
    .layer_enable     (layer_enable),
    .top_select       (top_select),
    .hidden_last      (hidden_last),
    .sequence_open    (sequence_open),
    .ring_ready       (ring_ready),
    .input_done       (input_done),
    .ring_consume     (ring_consume),
    .ring_release     (ring_release),
    .ring_rotate      (ring_rotate),
    .read_available   (read_available),
    .read_issue       (read_issue),
    .output_clear     (output_clear),
    .reader_empty     (reader_empty),
    .step_output      (step_output),
    .reader_slot      (reader_slot),
    .engine_idle      (engine_idle),
    .issue_s1         (issue_s1),
    .input_s1         (input_s1),
    .recur_s1         (recur_s1),
    .index_s1         (index_s1),
    .after_last_s1    (after_last_s1),
    .last_unit_s1     (last_unit_s1),
    .write_slot_s1    (write_slot_s1),
    .step_start_s1    (step_start_s1),
    .active_s1        (active_s1),
    .first_s1         (first_s1),
    .parity_s1        (parity_s1),
    .field_enable_s1  (field_enable_s1),
    .field_enable_s2  (field_enable_s2),
    .field_enable_s3  (field_enable_s3),
    .tile_valid_s4    (tile_valid_s4),
    .tile_enable_s4   (tile_enable_s4),
    .element_enable_s4(element_enable_s4),
    .element_zero_s4  (element_zero_s4),
    .active_s4        (active_s4),
    .lower_s4         (lower_s4),
    .bias_s4          (bias_s4),
    .gate_s4          (gate_s4),
    .last_s4          (last_s4)
  );

  // output
  lstm_output_reader u_output_reader (
    .clk             (clk),
    .reset_n         (reset_n[EAST]),
    .gate_reset_n    (gate_reset_n[EAST]),
    .scan_en         (scan_en),
    .sequence_open   (sequence_open),
    .top_parity      (top_parity),
    .hidden_last     (hidden_last),
    .top_select      (top_select),
    .reader_slot     (reader_slot),
    .step_output     (step_output),
    .reader_read_s1  (reader_read_s1),
    .reader_index_s1 (reader_index_s1),
    .reader_parity_s1(reader_parity_s1),
    .output_clear    (output_clear),
    .reader_empty    (reader_empty),
    .bank_hidden     (bank_hidden),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tlast       (out_tlast)
  );

  // feeders under each tile and beside each bank
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_column
    localparam int SIDE = layer / (LAYERS / 2);
    localparam int REGION = layer < 4 ? layer / 2 : layer / 2 + 1;

    logic active_above_s1;
    logic [VECTOR_WIDTH-1:0] lower_element;

    if (layer == LAYERS - 1) begin : g_last
      assign active_above_s1 = 1'b0;
    end else begin : g_inner
      assign active_above_s1 = active_s1[layer+1];
    end

    if (layer == 0) begin : g_first
      assign lower_element = ring_head;
    end else begin : g_upper
      assign lower_element = bank_hidden[layer-1];
    end

    lstm_bank_feeder u_bank_feeder (
      .clk             (clk),
      .reset_n         (reset_n[REGION]),
      .gate_reset_n    (gate_reset_n[REGION]),
      .scan_en         (scan_en),
      .top             (top_select[layer]),
      .hidden_last     (hidden_last),
      .issue_s1        (issue_s1),
      .input_s1        (input_s1),
      .recur_s1        (recur_s1),
      .index_s1        (index_s1),
      .after_last_s1   (after_last_s1),
      .last_unit_s1    (last_unit_s1),
      .write_slot_s1   (write_slot_s1),
      .step_start_s1   (step_start_s1),
      .active_s1       (active_s1[layer]),
      .active_above_s1 (active_above_s1),
      .first_s1        (first_s1[layer]),
      .parity_s1       (parity_s1),
      .reader_read_s1  (reader_read_s1),
      .reader_index_s1 (reader_index_s1),
      .reader_parity_s1(reader_parity_s1),
      .res_valid       (res_valid[layer]),
      .res_h           (res_h[layer]),
      .res_c           (res_c[layer]),
      .chip_enable     (bank_chip_enable[layer]),
      .write_enable    (bank_write_enable[layer]),
      .address         (bank_address[layer]),
      .write_data      (bank_write_data[layer]),
      .read_data       (bank_read_data[layer]),
      .cprev           (feed_cprev[layer]),
      .cprev_valid     (feed_cprev_valid[layer]),
      .hidden          (bank_hidden[layer])
    );

    lstm_operand_feeder u_operand_feeder (
      .clk              (clk),
      .reset_n          (reset_n[REGION]),
      .scan_en          (scan_en),
      .active_s1        (active_s1[layer]),
      .active_s4        (active_s4[layer]),
      .tile_valid_s4    (tile_valid_s4[layer]),
      .tile_enable_s4   (tile_enable_s4[layer]),
      .element_enable_s4(element_enable_s4[layer]),
      .element_zero_s4  (element_zero_s4[layer]),
      .lower_s4         (lower_s4[SIDE]),
      .bias_s4          (bias_s4[SIDE]),
      .gate_s4          (gate_s4[SIDE]),
      .last_s4          (last_s4[SIDE]),
      .weight_field     (weight_data[FIELD_WIDTH*layer +: FIELD_WIDTH]),
      .lower_element    (lower_element),
      .own_element      (bank_hidden[layer]),
      .config_enable    (config_enable),
      .acc_shift        (config_shifts[SHIFT_WIDTH*layer +: SHIFT_WIDTH]),
      .h_shift          (config_shifts[STREAM_WIDTH/2 + SHIFT_WIDTH*layer +: SHIFT_WIDTH]),
      .slot_mask        (config_mask),
      .feed_active      (feed_active[layer]),
      .feed_valid       (feed_valid[layer]),
      .feed_bias        (feed_bias[layer]),
      .feed_gate        (feed_gate[layer]),
      .feed_last        (feed_last[layer]),
      .feed_weight      (feed_weight[layer]),
      .feed_elem        (feed_elem[layer]),
      .cfg_acc_shift    (cfg_acc_shift[layer]),
      .cfg_h_shift      (cfg_h_shift[layer]),
      .cfg_slot_mask    (cfg_slot_mask[layer])
    );
  end

  // state banks
  lstm_sram_bank u_bank_0 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[0]),
    .write_enable(bank_write_enable[0]),
    .address     (bank_address[0]),
    .write_data  (bank_write_data[0]),
    .read_data   (bank_read_data[0])
  );

  lstm_sram_bank u_bank_1 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[1]),
    .write_enable(bank_write_enable[1]),
    .address     (bank_address[1]),
    .write_data  (bank_write_data[1]),
    .read_data   (bank_read_data[1])
  );

  lstm_sram_bank u_bank_2 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[2]),
    .write_enable(bank_write_enable[2]),
    .address     (bank_address[2]),
    .write_data  (bank_write_data[2]),
    .read_data   (bank_read_data[2])
  );

  lstm_sram_bank u_bank_3 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[3]),
    .write_enable(bank_write_enable[3]),
    .address     (bank_address[3]),
    .write_data  (bank_write_data[3]),
    .read_data   (bank_read_data[3])
  );

  lstm_sram_bank u_bank_4 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[4]),
    .write_enable(bank_write_enable[4]),
    .address     (bank_address[4]),
    .write_data  (bank_write_data[4]),
    .read_data   (bank_read_data[4])
  );

  lstm_sram_bank u_bank_5 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[5]),
    .write_enable(bank_write_enable[5]),
    .address     (bank_address[5]),
    .write_data  (bank_write_data[5]),
    .read_data   (bank_read_data[5])
  );

  lstm_sram_bank u_bank_6 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[6]),
    .write_enable(bank_write_enable[6]),
    .address     (bank_address[6]),
    .write_data  (bank_write_data[6]),
    .read_data   (bank_read_data[6])
  );

  lstm_sram_bank u_bank_7 (
    .clk         (clk),
    .chip_enable (bank_chip_enable[7]),
    .write_enable(bank_write_enable[7]),
    .address     (bank_address[7]),
    .write_data  (bank_write_data[7]),
    .read_data   (bank_read_data[7])
  );

  // tiles
  lstm_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .feed_active     (feed_active[0]),
    .feed_valid      (feed_valid[0]),
    .feed_bias       (feed_bias[0]),
    .feed_gate       (feed_gate[0]),
    .feed_last       (feed_last[0]),
    .feed_weight     (feed_weight[0]),
    .feed_elem       (feed_elem[0]),
    .feed_cprev_valid(feed_cprev_valid[0]),
    .feed_cprev      (feed_cprev[0]),
    .cfg_acc_shift   (cfg_acc_shift[0]),
    .cfg_h_shift     (cfg_h_shift[0]),
    .cfg_slot_mask   (cfg_slot_mask[0]),
    .res_valid       (res_valid[0]),
    .res_h           (res_h[0]),
    .res_c           (res_c[0])
  );

  lstm_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .feed_active     (feed_active[1]),
    .feed_valid      (feed_valid[1]),
    .feed_bias       (feed_bias[1]),
    .feed_gate       (feed_gate[1]),
    .feed_last       (feed_last[1]),
    .feed_weight     (feed_weight[1]),
    .feed_elem       (feed_elem[1]),
    .feed_cprev_valid(feed_cprev_valid[1]),
    .feed_cprev      (feed_cprev[1]),
    .cfg_acc_shift   (cfg_acc_shift[1]),
    .cfg_h_shift     (cfg_h_shift[1]),
    .cfg_slot_mask   (cfg_slot_mask[1]),
    .res_valid       (res_valid[1]),
    .res_h           (res_h[1]),
    .res_c           (res_c[1])
  );

  lstm_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .feed_active     (feed_active[2]),
    .feed_valid      (feed_valid[2]),
    .feed_bias       (feed_bias[2]),
    .feed_gate       (feed_gate[2]),
    .feed_last       (feed_last[2]),
    .feed_weight     (feed_weight[2]),
    .feed_elem       (feed_elem[2]),
    .feed_cprev_valid(feed_cprev_valid[2]),
    .feed_cprev      (feed_cprev[2]),
    .cfg_acc_shift   (cfg_acc_shift[2]),
    .cfg_h_shift     (cfg_h_shift[2]),
    .cfg_slot_mask   (cfg_slot_mask[2]),
    .res_valid       (res_valid[2]),
    .res_h           (res_h[2]),
    .res_c           (res_c[2])
  );

  lstm_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .feed_active     (feed_active[3]),
    .feed_valid      (feed_valid[3]),
    .feed_bias       (feed_bias[3]),
    .feed_gate       (feed_gate[3]),
    .feed_last       (feed_last[3]),
    .feed_weight     (feed_weight[3]),
    .feed_elem       (feed_elem[3]),
    .feed_cprev_valid(feed_cprev_valid[3]),
    .feed_cprev      (feed_cprev[3]),
    .cfg_acc_shift   (cfg_acc_shift[3]),
    .cfg_h_shift     (cfg_h_shift[3]),
    .cfg_slot_mask   (cfg_slot_mask[3]),
    .res_valid       (res_valid[3]),
    .res_h           (res_h[3]),
    .res_c           (res_c[3])
  );

  lstm_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .feed_active     (feed_active[4]),
    .feed_valid      (feed_valid[4]),
    .feed_bias       (feed_bias[4]),
    .feed_gate       (feed_gate[4]),
    .feed_last       (feed_last[4]),
    .feed_weight     (feed_weight[4]),
    .feed_elem       (feed_elem[4]),
    .feed_cprev_valid(feed_cprev_valid[4]),
    .feed_cprev      (feed_cprev[4]),
    .cfg_acc_shift   (cfg_acc_shift[4]),
    .cfg_h_shift     (cfg_h_shift[4]),
    .cfg_slot_mask   (cfg_slot_mask[4]),
    .res_valid       (res_valid[4]),
    .res_h           (res_h[4]),
    .res_c           (res_c[4])
  );

  lstm_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .feed_active     (feed_active[5]),
    .feed_valid      (feed_valid[5]),
    .feed_bias       (feed_bias[5]),
    .feed_gate       (feed_gate[5]),
    .feed_last       (feed_last[5]),
    .feed_weight     (feed_weight[5]),
    .feed_elem       (feed_elem[5]),
    .feed_cprev_valid(feed_cprev_valid[5]),
    .feed_cprev      (feed_cprev[5]),
    .cfg_acc_shift   (cfg_acc_shift[5]),
    .cfg_h_shift     (cfg_h_shift[5]),
    .cfg_slot_mask   (cfg_slot_mask[5]),
    .res_valid       (res_valid[5]),
    .res_h           (res_h[5]),
    .res_c           (res_c[5])
  );

  lstm_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .feed_active     (feed_active[6]),
    .feed_valid      (feed_valid[6]),
    .feed_bias       (feed_bias[6]),
    .feed_gate       (feed_gate[6]),
    .feed_last       (feed_last[6]),
    .feed_weight     (feed_weight[6]),
    .feed_elem       (feed_elem[6]),
    .feed_cprev_valid(feed_cprev_valid[6]),
    .feed_cprev      (feed_cprev[6]),
    .cfg_acc_shift   (cfg_acc_shift[6]),
    .cfg_h_shift     (cfg_h_shift[6]),
    .cfg_slot_mask   (cfg_slot_mask[6]),
    .res_valid       (res_valid[6]),
    .res_h           (res_h[6]),
    .res_c           (res_c[6])
  );

  lstm_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .feed_active     (feed_active[7]),
    .feed_valid      (feed_valid[7]),
    .feed_bias       (feed_bias[7]),
    .feed_gate       (feed_gate[7]),
    .feed_last       (feed_last[7]),
    .feed_weight     (feed_weight[7]),
    .feed_elem       (feed_elem[7]),
    .feed_cprev_valid(feed_cprev_valid[7]),
    .feed_cprev      (feed_cprev[7]),
    .cfg_acc_shift   (cfg_acc_shift[7]),
    .cfg_h_shift     (cfg_h_shift[7]),
    .cfg_slot_mask   (cfg_slot_mask[7]),
    .res_valid       (res_valid[7]),
    .res_h           (res_h[7]),
    .res_c           (res_c[7])
  );

  // drain checks
  // The drain ends only when the outputs of all the sequence's steps have
  // been accepted, counted by out_tlast, and several may be pending at its start.
  logic [5:0] steps_sent_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n[CENTRE] || sequence_open) begin
      steps_sent_q <= '0;
    end else if (out_tvalid && out_tready && out_tlast) begin
      steps_sent_q <= steps_sent_q + 6'd1;
    end
    idle_q <= engine_idle;
  end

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
    reset_run <= {reset_run[1:0], !reset_n[CENTRE]};
    reset_seen <= reset_seen | (&reset_run & !reset_n[CENTRE]);
    checks_on <= reset_seen;
  end

  drain_complete : assert property (@(posedge clk) disable iff (!reset_n[CENTRE] || !checks_on)
    !(engine_idle && !idle_q) || steps_sent_q == step_count);

  idle_without_output : assert property (@(posedge clk) disable iff (!reset_n[CENTRE] || !checks_on)
    !engine_idle || !out_tvalid);

endmodule
