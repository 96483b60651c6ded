module lstm_sequencer
  import lstm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        gate_reset_n,

  input  logic [LAYERS-1:0]           layer_enable,
  input  logic [LAYERS-1:0]           top_select,
  input  logic [INDEX_WIDTH-1:0]      hidden_last,

  input  logic                        sequence_open,
  input  logic                        ring_ready,
  input  logic                        input_done,
  output logic                        ring_consume,
  output logic                        ring_release,
  output logic                        ring_rotate,

  input  logic                        read_available,
  output logic                        read_issue,

  input  logic                        output_clear,
  input  logic                        reader_empty,
  output logic                        step_output,
  output logic                        reader_slot,
  output logic                        engine_idle,

  output logic                        issue_s1,
  output logic                        input_s1,
  output logic                        recur_s1,
  output logic [INDEX_WIDTH-1:0]      index_s1,
  output logic                        after_last_s1,
  output logic [INDEX_WIDTH-1:0]      last_unit_s1,
  output logic                        write_slot_s1,
  output logic                        step_start_s1,
  output logic [LAYERS-1:0]           active_s1,
  output logic [LAYERS-1:0]           first_s1,
  output logic                        parity_s1,

  output logic [LAYERS-1:0]           field_enable_s1,
  output logic [LAYERS-1:0]           field_enable_s2,
  output logic [LAYERS-1:0]           field_enable_s3,

  output logic [LAYERS-1:0]           tile_valid_s4,
  output logic [LAYERS-1:0]           tile_enable_s4,
  output logic [LAYERS-1:0]           element_enable_s4,
  output logic [LAYERS-1:0]           element_zero_s4,
  output logic [LAYERS-1:0]           active_s4,
  output logic [1:0]                  lower_s4,
  output logic [1:0]                  bias_s4,
  output logic [1:0][1:0]             gate_s4,
  output logic [1:0]                  last_s4
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] GAP = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  localparam logic [1:0] BIAS = 2'd0;
  localparam logic [1:0] INPUT = 2'd1;
  localparam logic [1:0] RECUR = 2'd2;

  // the last gap cycle that may write a bank; the output reader follows
  localparam logic [5:0] WRITE_END = 6'd31;
  localparam logic [5:0] GAP_LAST = 6'(STEP_GAP - 1);

  logic [2:0]             state_q;
  logic [1:0]             phase_q;
  logic [INDEX_WIDTH-1:0] unit_q;
  logic [INDEX_WIDTH-1:0] column_q;
  logic [5:0]             gap_q;
  logic [LAYERS-1:0]      wave_q;
  logic [LAYERS-1:0]      previous_q;
  logic                   parity_q;
  logic                   after_last_q;
  logic [INDEX_WIDTH-1:0] last_unit_q;

  logic                   bias_s1;
  logic [1:0]             gate_s1;
  logic                   last_s1;
  logic                   final_input_s1;
  logic                   issue_s2;
  logic                   bias_s2;
  logic [1:0]             gate_s2;
  logic                   last_s2;
  logic                   input_s2;
  logic                   recur_s2;
  logic [LAYERS-1:0]      active_s2;
  logic [LAYERS-1:0]      first_s2;
  logic                   final_input_s2;
  logic [LAYERS-1:0]      valid_s3;
  logic [LAYERS-1:0]      element_s3;
  logic [LAYERS-1:0]      zero_s3;
  logic [LAYERS-1:0]      active_s3;
  logic                   bias_s3;
  logic [1:0]             gate_s3;
  logic                   last_s3;
  logic                   lower_s3;
  logic                   ring_rotate_s3;
  logic                   ring_release_s3;

  logic [1:0]             lower_s4_q;
  logic [1:0]             bias_s4_q;
  logic [1:0][1:0]        gate_s4_q;
  logic [1:0]             last_s4_q;

  logic                   run;
  logic                   gap;
  logic                   issue;
  logic                   column_last;
  logic                   beat_last;
  logic                   step_last;
  logic                   try_start;
  logic [LAYERS-1:0]      next_wave;
  logic                   finished;
  logic                   start;
  logic [LAYERS-1:0]      active;
  logic                   write_slot;

  // beat issue
  assign run = state_q == RUN;
  assign gap = state_q == GAP;
  assign issue = run & read_available;
  assign column_last = column_q == hidden_last;
  assign beat_last = phase_q == RECUR & column_last;
  assign step_last = beat_last & unit_q == hidden_last;

  // step start
  // Layer 0 works in the next step exactly when its embedding is in the
  // ring, and the other layers follow the wavefront one step behind.
  assign try_start = state_q == WAIT | (gap & gap_q == GAP_LAST);
  assign next_wave = {wave_q[LAYERS-2:0], ring_ready} & layer_enable;
  assign finished = try_start & input_done & next_wave == '0;
  assign start = try_start & (ring_ready | input_done) & output_clear & next_wave != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      phase_q <= BIAS;
      unit_q <= '0;
      column_q <= '0;
      gap_q <= '0;
      wave_q <= '0;
      previous_q <= '0;
      parity_q <= 1'b1;
      after_last_q <= 1'b0;
      last_unit_q <= '0;
    end else begin
      after_last_q <= issue & beat_last;
      if (issue && beat_last) begin
        last_unit_q <= unit_q;
      end

      case (state_q)
        IDLE: begin
          if (sequence_open) begin
            state_q <= WAIT;
            wave_q <= '0;
            previous_q <= '0;
            parity_q <= 1'b1;
          end
        end
        RUN: begin
          if (issue && step_last) begin
            state_q <= GAP;
            gap_q <= '0;
          end
        end
        GAP: begin
          gap_q <= gap_q + 6'd1;
          if (gap_q == GAP_LAST) begin
            state_q <= WAIT;
          end
        end
        DRAIN: begin
          if (reader_empty) begin
            state_q <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (finished) begin
        state_q <= DRAIN;
      end
      if (start) begin
        state_q <= RUN;
        wave_q <= next_wave;
        previous_q <= wave_q;
        parity_q <= !parity_q;
        unit_q <= '0;
        phase_q <= BIAS;
        column_q <= '0;
      end

      if (issue) begin
        case (phase_q)
          BIAS: begin
            if (column_q[1:0] == 2'd3) begin
              phase_q <= INPUT;
              column_q <= '0;
            end else begin
              column_q <= column_q + 8'd1;
            end
          end
          INPUT: begin
            if (column_last) begin
              phase_q <= RECUR;
              column_q <= '0;
            end else begin
              column_q <= column_q + 8'd1;
            end
          end
          default: begin
            if (column_last) begin
              phase_q <= BIAS;
              column_q <= '0;
              unit_q <= unit_q + 8'd1;
            end else begin
              column_q <= column_q + 8'd1;
            end
          end
        endcase
      end
    end
  end

  assign read_issue = issue;
  assign engine_idle = state_q == IDLE;
  assign ring_consume = start & ring_ready;
  assign active = (run | gap) ? wave_q : '0;

  // bank slots
  // Writes use bias beat 1 and the first half of the gap, where the last
  // unit's result arrives at a fixed cycle, and the output reader takes
  // every cycle that no tile and no write needs.
  assign write_slot = (issue & phase_q == BIAS & column_q[1:0] == 2'd1) | (gap & gap_q != '0 & gap_q <= WRITE_END);
  assign step_output = gap & gap_q == WRITE_END + 6'd1 & (wave_q & top_select) != '0;

  always_comb begin
    case (state_q)
      RUN: reader_slot = !after_last_q & !(issue & (phase_q == RECUR | (phase_q == BIAS & column_q[1:0] == 2'd1)));
      GAP: reader_slot = gap_q > WRITE_END;
      WAIT: reader_slot = 1'b1;
      DRAIN: reader_slot = 1'b1;
      default: reader_slot = 1'b0;
    endcase
  end

  // schedule pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_s1 <= 1'b0;
      after_last_s1 <= 1'b0;
      write_slot_s1 <= 1'b0;
      step_start_s1 <= 1'b0;
      active_s1 <= '0;
      issue_s2 <= 1'b0;
      active_s2 <= '0;
      valid_s3 <= '0;
      element_s3 <= '0;
      active_s3 <= '0;
      ring_rotate_s3 <= 1'b0;
      ring_release_s3 <= 1'b0;
      tile_valid_s4 <= '0;
      active_s4 <= '0;
    end else begin
      issue_s1 <= issue;
      after_last_s1 <= after_last_q;
      write_slot_s1 <= write_slot;
      step_start_s1 <= start;
      active_s1 <= active;
      issue_s2 <= issue_s1;
      active_s2 <= active_s1;
      valid_s3 <= {LAYERS{issue_s2}} & active_s2;
      element_s3 <= {LAYERS{issue_s2 & !bias_s2}} & active_s2;
      active_s3 <= active_s2;
      ring_rotate_s3 <= issue_s2 & input_s2 & active_s2[0];
      ring_release_s3 <= issue_s2 & final_input_s2 & active_s2[0];
      tile_valid_s4 <= valid_s3;
      active_s4 <= active_s3;
    end
  end

  always_ff @(posedge clk) begin
    input_s1 <= phase_q == INPUT;
    recur_s1 <= phase_q == RECUR;
    bias_s1 <= phase_q == BIAS;
    gate_s1 <= column_q[1:0];
    last_s1 <= beat_last;
    index_s1 <= column_q;
    last_unit_s1 <= last_unit_q;
    first_s1 <= wave_q & ~previous_q;
    parity_s1 <= parity_q;
    final_input_s1 <= phase_q == INPUT & column_last & unit_q == hidden_last;

    bias_s2 <= bias_s1;
    gate_s2 <= gate_s1;
    last_s2 <= last_s1;
    input_s2 <= input_s1;
    recur_s2 <= recur_s1;
    first_s2 <= first_s1;
    final_input_s2 <= final_input_s1;

    zero_s3 <= {LAYERS{recur_s2}} & first_s2;
    bias_s3 <= bias_s2;
    gate_s3 <= gate_s2;
    last_s3 <= last_s2;
    lower_s3 <= input_s2;

    element_zero_s4 <= zero_s3;
    lower_s4_q <= {2{lower_s3}};
    bias_s4_q <= {2{bias_s3}};
    gate_s4_q <= {2{gate_s3}};
    last_s4_q <= {2{last_s3}};
  end

  // gate enables, open during reset
  assign field_enable_s1 = {LAYERS{!gate_reset_n}} | ({LAYERS{issue_s1}} & active_s1);

  always_ff @(posedge clk) begin
    field_enable_s2 <= field_enable_s1;
    field_enable_s3 <= {LAYERS{!gate_reset_n}} | ({LAYERS{issue_s2}} & active_s2);
    tile_enable_s4 <= {LAYERS{!gate_reset_n}} | valid_s3;
    element_enable_s4 <= {LAYERS{!gate_reset_n}} | element_s3;
  end

  assign lower_s4 = lower_s4_q;
  assign bias_s4 = bias_s4_q;
  assign gate_s4 = gate_s4_q;
  assign last_s4 = last_s4_q;
  assign ring_rotate = ring_rotate_s3;
  assign ring_release = ring_release_s3;

endmodule
