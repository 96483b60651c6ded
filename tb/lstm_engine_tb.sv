module lstm_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int COMMAND_DEPTH = 256;
  localparam int SEGMENT_DEPTH = 64;
  localparam int STEP_DEPTH = 64;
  localparam int LAYERS = 8;
  localparam int ERROR_LIMIT = 10;
  localparam int UNITS = 256;
  localparam int GATES = 4;
  localparam int PAUSE_DEPTH = 8;
  localparam int STALL_LIMIT = 20000;

  // script opcodes and sequence flags
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_SEQUENCE = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_MARK = 8'h06;
  localparam logic [7:0] OP_STEP_BEATS = 8'h07;
  localparam logic [7:0] OP_POLICY = 8'h08;
  localparam logic [7:0] OP_MEASURE = 8'h09;
  localparam logic [7:0] OP_CRAFT = 8'h0A;
  localparam logic [7:0] OP_PAUSE = 8'h0B;

  localparam int FLAG_EXTREME_WEIGHTS = 0;
  localparam int FLAG_EXTREME_EMBEDDING = 1;
  localparam int FLAG_MARK_LAST = 2;
  localparam int FLAG_SHORT_STREAM = 3;
  localparam int FLAG_NO_WEIGHTS = 4;

  localparam int MARK_IDLE_START = 1;
  localparam int MARK_IDLE_END = 2;

  // stimulus generator
  localparam logic [31:0] GOLDEN = 32'h9E3779B9;
  localparam int EMBEDDING_LANE = 8;
  localparam int JUNK_LANE = 9;
  localparam int LOOSE_LANE = 10;
  localparam logic [31:0] EXTREME_WEIGHT = 32'h80808080;
  localparam logic [7:0] EXTREME_ELEMENT = 8'h80;

  logic         clk;
  logic         rst_n;
  logic         wgt_tvalid;
  logic         wgt_tready;
  logic [255:0] wgt_tdata;
  logic         wgt_tlast;
  logic         emb_tvalid;
  logic         emb_tready;
  logic [63:0]  emb_tdata;
  logic [1:0]   emb_tuser;
  logic         emb_tlast;
  logic         out_tvalid;
  logic         out_tready;
  logic [63:0]  out_tdata;
  logic         out_tlast;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lstm_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tdata (wgt_tdata),
    .wgt_tlast (wgt_tlast),
    .emb_tvalid(emb_tvalid),
    .emb_tready(emb_tready),
    .emb_tdata (emb_tdata),
    .emb_tuser (emb_tuser),
    .emb_tlast (emb_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata (out_tdata),
    .out_tlast (out_tlast),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // valids move an eighth of a cycle after every other input
  logic        emb_valid_next;
  logic        wgt_valid_next;
  longint      valid_edge = -1;

  // run settings
  real         period_ns = 0.833;
  string       test = "workload";
  int unsigned seed = 1;
  string       cases = "tests/cases";

  // script tables
  logic [63:0] script [SCRIPT_DEPTH];
  logic [67:0] expected [EXPECTED_DEPTH];
  int          command_address [COMMAND_DEPTH];
  int          command_segment [COMMAND_DEPTH];
  int          command_total;
  int          segment_base [SEGMENT_DEPTH];
  int          segment_count [SEGMENT_DEPTH];
  int          segment_total;
  int          reset_command [COMMAND_DEPTH];
  int          reset_total;
  int          hold_at [COMMAND_DEPTH];
  int          hold_cycles [COMMAND_DEPTH];
  int          hold_total;
  int          measure_segment = -1;
  int          measure_period;
  longint      watchdog_cycles;

  // shared state
  longint      edges;
  int          errors;
  int          reset_started;
  int          reset_released;
  int          jump_segment;
  bit          source_kept;
  int          embedding_command;
  int          released;
  bit          weights_finished;
  int unsigned embedding_gap;
  int unsigned output_stall;
  bit          idle_window;
  int          hold_left;
  int          weight_command;
  int          weight_segment;
  int          embedding_segment;
  bit          segment_opened [SEGMENT_DEPTH];
  int          config_limit;
  int          config_waited;
  longint      quiet_cycles;

  // transfers at the coming edge, sampled late in the cycle
  bit          embedding_fire;
  bit          weight_fire;
  bit          output_fire;
  bit          embedding_opens;

  // output checker
  int          segment;
  int          segment_beat;
  int          total_beats;
  longint      step_edge [STEP_DEPTH];
  real         step_time [STEP_DEPTH];
  int          step_total;

  // generator

  function automatic logic [31:0] fmix32(input logic [31:0] value);
    logic [31:0] hash;
    hash = value;
    hash ^= hash >> 16;
    hash = hash * 32'h85EBCA6B;
    hash ^= hash >> 13;
    hash = hash * 32'hC2B2AE35;
    hash ^= hash >> 16;
    return hash;
  endfunction

  function automatic logic [31:0] seed_state(input logic [31:0] value, input int lane);
    logic [31:0] lane_offset;
    logic [31:0] state;
    lane_offset = GOLDEN * 32'(lane);
    state = fmix32(value + lane_offset);
    return (state == 0) ? 32'd1 : state;
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout logic [31:0] state, input int unsigned probability);
    logic [31:0] draw;
    if (probability == 0) return 1'b0;
    draw = xorshift(state);
    return 32'(draw[7:0]) < probability;
  endfunction

  function automatic int unsigned gap_length(inout logic [31:0] state, input int unsigned longest);
    logic [31:0] draw;
    draw = xorshift(state);
    return 1 + (draw % ((longest == 0) ? 1 : longest));
  endfunction

  // reporting

  function automatic void error(input string message);
    errors++;
    $display("error at cycle %0d: %s", edges + 1, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("run %s: %0d output beats checked in %0d cycles", test, total_beats, edges);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic tick();
    @(negedge clk);
  endtask

  // A missing file would leave the script empty, which reads as a run that ends at once.
  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "%s not found", path);
    $fclose(handle);
  endfunction

  // script scan

  task automatic scan_script();
    int address;
    int base;
    logic [7:0] opcode;
    address = 0;
    base = 0;
    command_total = 0;
    segment_total = 0;
    reset_total = 0;
    hold_total = 0;
    forever begin
      opcode = script[address][63:56];
      command_address[command_total] = address;
      command_segment[command_total] = segment_total;
      case (opcode)
        OP_CONFIG, OP_CRAFT: address += 1 + int'(script[address][15:0]);
        OP_SEQUENCE: begin
          segment_base[segment_total] = base;
          segment_count[segment_total] = int'(script[address][55:32]);
          base += segment_count[segment_total];
          segment_total++;
          address += 6;
        end
        OP_RESET: begin
          reset_command[reset_total] = command_total;
          reset_total++;
          address += 2;
        end
        OP_HOLD: begin
          hold_at[hold_total] = int'(script[address][55:32]);
          hold_cycles[hold_total] = int'(script[address][31:0]);
          hold_total++;
          address += 1;
        end
        OP_MEASURE: begin
          measure_segment = segment_total;
          measure_period = int'(script[address][31:0]);
          address += 1;
        end
        OP_END: begin
          watchdog_cycles = longint'(script[address][55:0]);
          command_total++;
          break;
        end
        default: address += 1;
      endcase
      command_total++;
    end
    if (base > EXPECTED_DEPTH) $fatal(1, "expected beats exceed the table");
  endtask

  // embedding source

  logic [31:0] embedding_random;
  int          embedding_epoch;
  bit          embedding_aborted;

  task automatic embedding_send(input logic [63:0] data, input logic [1:0] user, input logic last,
                                input bit opens);
    while (!embedding_aborted && chance(embedding_random, embedding_gap)) begin
      emb_valid_next = 1'b0;
      tick();
      embedding_aborted = reset_started != embedding_epoch;
    end
    if (embedding_aborted) begin
      emb_valid_next = 1'b0;
      return;
    end
    emb_tdata = data;
    emb_tuser = user;
    emb_tlast = last;
    embedding_opens = opens;
    emb_valid_next = 1'b1;
    do begin
      tick();
      if (reset_started != embedding_epoch) begin
        embedding_aborted = 1'b1;
        emb_valid_next = 1'b0;
        return;
      end
    end while (!embedding_fire);
    embedding_opens = 1'b0;
  endtask

  task automatic embedding_pause();
    emb_valid_next = 1'b0;
  endtask

  task automatic embedding_sequence(input int address);
    logic [63:0] head;
    logic [31:0] state;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] data;
    int hidden;
    int sent;
    int partial;
    int beats;
    bit extreme;
    bit mark_last;
    head = script[address];
    extreme = head[FLAG_EXTREME_EMBEDDING];
    mark_last = head[FLAG_MARK_LAST];
    state = seed_state(script[address + 1][63:32], EMBEDDING_LANE);
    hidden = int'(script[address + 2][15:0]);
    sent = int'(script[address + 3][15:0]);
    partial = int'(script[address + 3][31:16]);
    beats = sent * hidden / 2 + partial;
    for (int index = 0; index < beats && !embedding_aborted; index++) begin
      int step;
      int position;
      logic [1:0] user;
      logic last;
      step = index / (hidden / 2);
      position = index % (hidden / 2);
      user = 2'b00;
      last = 1'b0;
      if (step < sent) begin
        user[1] = mark_last && step == sent - 1;
        last = position == hidden / 2 - 1;
      end
      low = xorshift(state);
      high = xorshift(state);
      data = {high, low};
      if (extreme) begin
        data[7:0] = EXTREME_ELEMENT;
        data[39:32] = EXTREME_ELEMENT;
      end
      embedding_send(data, user, last, index == 0);
    end
    embedding_pause();
  endtask

  // A packet with a limit must be accepted within that many cycles once all
  // output sent before it has been accepted, because the engine is then idle.
  task automatic embedding_config(input int address);
    int count;
    count = int'(script[address][15:0]);
    config_waited = 0;
    config_limit = int'(script[address][47:32]);
    for (int index = 0; index < count && !embedding_aborted; index++)
      embedding_send(script[address + 1 + index], 2'b01, index == count - 1, 1'b0);
    config_limit = 0;
    embedding_pause();
  endtask

  task automatic embedding_loose(input int address);
    logic [31:0] state;
    logic [31:0] low;
    logic [31:0] high;
    int count;
    count = int'(script[address][15:0]);
    state = seed_state(script[address][47:16], LOOSE_LANE);
    for (int index = 0; index < count && !embedding_aborted; index++) begin
      low = xorshift(state);
      high = xorshift(state);
      embedding_send({high, low}, 2'b00, 1'b0, 1'b0);
    end
    embedding_pause();
  endtask

  task automatic embedding_source();
    int ordinal;
    int address;
    logic [7:0] opcode;
    embedding_random = seed_state(seed, 1);
    embedding_epoch = 1;
    while (reset_released < 1) tick();
    ordinal = 0;
    forever begin
      address = command_address[ordinal];
      opcode = script[address][63:56];
      embedding_command = ordinal;
      embedding_aborted = 1'b0;
      case (opcode)
        OP_CONFIG: embedding_config(address);
        OP_SEQUENCE: begin
          released = command_segment[ordinal] + 1;
          embedding_segment = command_segment[ordinal];
          embedding_sequence(address);
        end
        OP_STEP_BEATS: embedding_loose(address);
        OP_WAIT: begin
          if (script[address][32]) begin
            while (segment < released) tick();
          end
          repeat (int'(script[address][31:0])) tick();
        end
        OP_RESET: begin
          int pulse;
          pulse = 0;
          while (reset_command[pulse] != ordinal) pulse++;
          embedding_after_reset(pulse);
        end
        OP_MARK: begin
          if (int'(script[address][7:0]) == MARK_IDLE_START) begin
            idle_window = 1'b1;
            $display("FIGURE idle_start_ns %0d", longint'($realtime));
          end else begin
            idle_window = 1'b0;
            $display("FIGURE idle_end_ns %0d", longint'($realtime));
          end
        end
        OP_POLICY: begin
          embedding_gap = int'(script[address][39:32]);
          output_stall = int'(script[address][47:40]);
        end
        OP_END: begin
          finish_after_end();
        end
        default: ;
      endcase
      if (embedding_aborted) begin
        int pulse;
        pulse = reset_started - 2;
        ordinal = reset_command[pulse];
        embedding_after_reset(pulse);
      end
      ordinal++;
    end
  endtask

  // A weight source that was not reset must finish its sequence, through
  // wgt_tlast, before the next configuration packet, because the engine
  // discards weight beats only until a packet has been applied.
  task automatic embedding_after_reset(input int pulse);
    int address;
    address = command_address[reset_command[pulse]];
    while (reset_released < pulse + 2) tick();
    embedding_epoch = pulse + 2;
    if (script[address][40]) begin
      while (weight_command < reset_command[pulse]) tick();
    end
  endtask

  task automatic finish_after_end();
    while (segment < segment_total) tick();
    for (int cycle = 0; cycle < 1000 && !weights_finished; cycle++) tick();
    if (!weights_finished) error("weight stream not consumed by the end of the run");
    repeat (200) tick();
    finish_run();
  endtask

  // weight source

  logic [31:0] weight_random;
  int          weight_epoch;
  int unsigned weight_gap;
  int unsigned unit_gap;
  int unsigned step_gap;
  int unsigned longest_gap;
  bit          crafted [LAYERS][UNITS];
  logic [31:0] crafted_bias [LAYERS][UNITS][GATES];
  int          pause_beat [PAUSE_DEPTH];
  int          pause_cycles [PAUSE_DEPTH];
  int          pause_total;

  task automatic weight_plan_clear();
    for (int layer = 0; layer < LAYERS; layer++)
      for (int unit = 0; unit < UNITS; unit++) crafted[layer][unit] = 1'b0;
    pause_total = 0;
  endtask

  // crafted units: the given biases and zero weights
  task automatic weight_craft(input int address);
    logic [63:0] entry;
    int layer;
    int unit;
    for (int index = 0; index < int'(script[address][15:0]); index++) begin
      entry = script[address + 1 + index];
      layer = int'(entry[44:42]);
      unit = int'(entry[41:34]);
      crafted[layer][unit] = 1'b1;
      crafted_bias[layer][unit][int'(entry[33:32])] = entry[31:0];
    end
  endtask

  function automatic bit weight_aborted();
    return reset_started != weight_epoch && !source_kept;
  endfunction

  task automatic weight_idle(input int unsigned cycles);
    wgt_valid_next = 1'b0;
    repeat (cycles) begin
      tick();
      if (weight_aborted()) return;
    end
  endtask

  task automatic weight_send(input logic [255:0] data, input logic last);
    wgt_tdata = data;
    wgt_tlast = last;
    wgt_valid_next = 1'b1;
    do begin
      tick();
      if (weight_aborted()) begin
        wgt_valid_next = 1'b0;
        return;
      end
    end while (!weight_fire);
  endtask

  task automatic weight_sequence(input int address);
    logic [63:0] head;
    logic [31:0] weight_seed;
    logic [31:0] state [LAYERS];
    logic [31:0] junk_state;
    logic [31:0] draw;
    logic [255:0] beat;
    int hidden;
    int layers;
    int steps;
    int unit_length;
    int step_length;
    int total;
    int early;
    int junk;
    int bias_shift;
    int opening_delay;
    bit extreme;
    head = script[address];
    extreme = head[FLAG_EXTREME_WEIGHTS];
    bias_shift = int'(head[31:24]);
    opening_delay = int'(script[address + 5][63:32]);
    weight_seed = script[address + 1][31:0];
    hidden = int'(script[address + 2][15:0]);
    layers = int'(script[address + 2][23:16]);
    steps = int'(script[address + 2][47:32]);
    early = int'(script[address + 4][31:0]);
    junk = int'(script[address + 4][63:32]);
    unit_length = 2 * hidden + 4;
    step_length = hidden * unit_length;
    total = (steps + layers - 1) * step_length;
    if (head[FLAG_SHORT_STREAM]) total = early + 1;

    // first beat held until the given cycle after the opening step beat
    if (opening_delay != 0) begin
      while (!segment_opened[weight_segment] && !weight_aborted()) tick();
      weight_idle(opening_delay - 1);
    end

    for (int index = 0; index < total; index++) begin
      int offset;
      int column;
      int unit;
      offset = index % step_length;
      column = offset % unit_length;
      unit = offset / unit_length;
      for (int pause = 0; pause < pause_total; pause++)
        if (pause_beat[pause] == index) weight_idle(pause_cycles[pause]);
      if (offset == 0) begin
        for (int layer = 0; layer < LAYERS; layer++) state[layer] = seed_state(weight_seed, layer);
        if (chance(weight_random, step_gap)) weight_idle(gap_length(weight_random, longest_gap));
      end
      if (column == 0 && chance(weight_random, unit_gap))
        weight_idle(gap_length(weight_random, longest_gap));
      if (chance(weight_random, weight_gap)) weight_idle(gap_length(weight_random, 4));
      if (weight_aborted()) return;
      for (int layer = 0; layer < LAYERS; layer++) begin
        draw = xorshift(state[layer]);
        if (extreme && unit % 2 == 0) begin
          if (column < 4) draw = (column == 2) ? 32'h80000000 : 32'h7FFFFFFF;
          else draw = EXTREME_WEIGHT;
        end else if (crafted[layer][unit]) begin
          draw = (column < 4) ? crafted_bias[layer][unit][column] : 32'h0;
        end else if (column < 4) begin
          draw = $signed(draw) >>> bias_shift;
        end
        beat[32*layer +: 32] = draw;
      end
      weight_send(beat, index == early || (junk == 0 && index == total - 1));
      if (weight_aborted()) return;
    end

    junk_state = seed_state(weight_seed, JUNK_LANE);
    for (int index = 0; index < junk; index++) begin
      for (int layer = 0; layer < LAYERS; layer++) beat[32*layer +: 32] = xorshift(junk_state);
      weight_send(beat, index == junk - 1);
      if (weight_aborted()) return;
    end
    wgt_valid_next = 1'b0;
  endtask

  // A source reset with the engine offers one stray beat in the first cycle
  // after the reset, which the engine must discard.
  task automatic weight_after_reset(input int pulse);
    logic [31:0] state;
    logic [255:0] beat;
    while (reset_released < pulse + 2) tick();
    weight_epoch = pulse + 2;
    if (source_kept) return;
    state = seed_state(32'(pulse), JUNK_LANE);
    for (int layer = 0; layer < LAYERS; layer++) beat[32*layer +: 32] = xorshift(state);
    weight_segment = -1;
    weight_send(beat, 1'b0);
    wgt_valid_next = 1'b0;
  endtask

  task automatic weight_source();
    int ordinal;
    int address;
    logic [7:0] opcode;
    weight_random = seed_state(seed, 2);
    weight_epoch = 1;
    weight_plan_clear();
    while (reset_released < 1) tick();
    ordinal = 0;
    forever begin
      address = command_address[ordinal];
      opcode = script[address][63:56];
      weight_command = ordinal;
      case (opcode)
        OP_SEQUENCE: begin
          if (!script[address][FLAG_NO_WEIGHTS]) begin
            while (embedding_command < int'(script[address + 5][31:0]) && !weight_aborted()) tick();
            weight_segment = command_segment[ordinal];
            if (!weight_aborted()) weight_sequence(address);
          end
          weight_plan_clear();
        end
        OP_CRAFT: weight_craft(address);
        OP_PAUSE: begin
          if (pause_total < PAUSE_DEPTH) begin
            pause_beat[pause_total] = int'(script[address][31:0]);
            pause_cycles[pause_total] = int'(script[address][55:32]);
            pause_total++;
          end
        end
        OP_RESET: begin
          int pulse;
          pulse = 0;
          while (reset_command[pulse] != ordinal) pulse++;
          weight_after_reset(pulse);
        end
        OP_POLICY: begin
          weight_gap = int'(script[address][7:0]);
          unit_gap = int'(script[address][15:8]);
          step_gap = int'(script[address][23:16]);
          longest_gap = int'(script[address][31:24]);
        end
        OP_END: begin
          weights_finished = 1'b1;
          wgt_valid_next = 1'b0;
          return;
        end
        default: ;
      endcase
      if (weight_aborted()) begin
        int pulse;
        wgt_valid_next = 1'b0;
        weight_plan_clear();
        pulse = reset_started - 2;
        ordinal = reset_command[pulse];
        weight_after_reset(pulse);
      end
      ordinal++;
    end
  endtask

  // reset driver

  task automatic reset_driver();
    logic [31:0] state;
    state = seed_state(seed, 3);
    rst_n = 1'b0;
    reset_started = 1;
    repeat (8) @(posedge clk);
    #(period_ns / 16.0);
    rst_n = 1'b1;
    reset_released = 1;
    for (int pulse = 0; pulse < reset_total; pulse++) begin
      int address;
      int unsigned delay;
      int unsigned jitter;
      address = command_address[reset_command[pulse]];
      while (embedding_command < int'(script[address + 1][31:0])) tick();
      delay = int'(script[address][31:0]);
      jitter = int'(script[address + 1][63:48]);
      if (jitter != 0) delay += xorshift(state) % (jitter + 1);
      repeat (delay) tick();
      @(posedge clk);
      #(period_ns / 16.0);
      jump_segment = int'(script[address + 1][47:32]);
      source_kept = script[address][40];
      rst_n = 1'b0;
      reset_started = pulse + 2;
      repeat (int'(script[address][39:32])) @(posedge clk);
      #(period_ns / 16.0);
      rst_n = 1'b1;
      reset_released = pulse + 2;
    end
  endtask

  // output sink

  task automatic output_sink();
    logic [31:0] state;
    int hold_index;
    state = seed_state(seed, 4);
    hold_index = 0;
    hold_left = 0;
    out_tready = 1'b0;
    while (reset_released < 1) tick();
    forever begin
      if (hold_left > 0) begin
        out_tready = 1'b0;
        hold_left--;
      end else if (hold_index < hold_total && total_beats >= hold_at[hold_index] && out_tvalid) begin
        out_tready = 1'b0;
        hold_left = hold_cycles[hold_index] - 1;
        hold_index++;
      end else begin
        out_tready = !chance(state, output_stall);
      end
      tick();
    end
  endtask

  // checker

  longint low_start = 1;
  longint high_edge = 0;
  bit     reset_low = 1'b1;
  bit     early_emb_tready;
  bit     early_wgt_tready;
  bit     early_emb_tvalid;
  bit     early_wgt_tvalid;
  bit     output_waiting;
  bit     packet_taken;
  bit     block_open;
  bit     block_kept;
  logic [63:0] waiting_data;
  logic   waiting_last;

  function automatic void complete_segment();
    if (segment_count[segment] != 0)
      $display("sequence %0d: %0d of %0d output beats seen by cycle %0d", segment, segment_beat,
               segment_count[segment], edges);
    if (segment == measure_segment) measure_steps();
    segment++;
    segment_beat = 0;
  endfunction

  function automatic void measure_steps();
    longint spacing;
    longint longest;
    longest = 0;
    if (step_total < 4) begin
      error($sformatf("step period needs four output steps, %0d seen", step_total));
      return;
    end
    for (int step = 1; step < step_total - 2; step++) begin
      spacing = step_edge[step + 1] - step_edge[step];
      if (spacing > longest) longest = spacing;
      if (spacing != longint'(measure_period))
        error($sformatf("output steps %0d and %0d are %0d cycles apart, %0d expected",
                        step, step + 1, spacing, measure_period));
    end
    $display("FIGURE step_cycles %0d", longest);
    $display("FIGURE steady_start_ns %0d", longint'(step_time[1]));
    $display("FIGURE steady_end_ns %0d", longint'(step_time[step_total - 2]));
  endfunction

  function automatic void report_stall();
    if (wgt_tvalid && !wgt_tready)
      $display("stalled: weight beat of sequence %0d offered, wgt_tready low", weight_segment);
    if (emb_tvalid && !emb_tready)
      $display("stalled: embedding beat of command %0d offered, emb_tready low", embedding_command);
    if (segment < released)
      $display("stalled: sequence %0d has sent %0d of %0d output beats, out_tvalid %0d",
               segment, segment_beat, segment_count[segment], out_tvalid);
    error($sformatf("no transfer on any stream for %0d cycles", STALL_LIMIT));
    finish_run();
  endfunction

  function automatic void check_output(input longint coming_edge);
    logic [67:0] entry;
    if (segment >= released) begin
      error($sformatf("unexpected output beat %016x", out_tdata));
      return;
    end
    entry = expected[segment_base[segment] + segment_beat];
    if (out_tlast !== entry[64] || out_tdata !== entry[63:0])
      error($sformatf("sequence %0d beat %0d: expected %016x last %0d, seen %016x last %0d",
                      segment, segment_beat, entry[63:0], entry[64], out_tdata, out_tlast));
    if (segment == measure_segment && out_tlast && step_total < STEP_DEPTH) begin
      step_edge[step_total] = coming_edge;
      step_time[step_total] = $realtime;
      step_total++;
    end
    total_beats++;
    segment_beat++;
    if (segment_beat == segment_count[segment]) complete_segment();
  endfunction

  function automatic void check_cycle();
    longint coming;
    bit judged;
    bit window;
    bit exempt;
    coming = edges + 1;

    // reset window of the coming edge
    if (!rst_n && !reset_low) begin
      reset_low = 1'b1;
      low_start = coming;
    end else if (rst_n && reset_low) begin
      reset_low = 1'b0;
      high_edge = coming;
    end
    judged = coming >= 4;
    window = coming >= low_start + 3 && (reset_low || coming <= high_edge + 2);
    exempt = coming >= low_start && (reset_low || coming <= high_edge + 3);

    embedding_fire = emb_tvalid && emb_tready;
    weight_fire = wgt_tvalid && wgt_tready;
    output_fire = out_tvalid && out_tready;

    if (coming > watchdog_cycles) begin
      error($sformatf("watchdog: sequence %0d beat %0d of %0d, %0d sequences released",
                      segment, segment_beat, segment_count[segment], released));
      finish_run();
    end

    if (window) begin
      if (coming == low_start + 3) begin
        if (segment < segment_total && segment_beat != 0)
          $display("sequence %0d: %0d of %0d output beats seen before the reset at cycle %0d",
                   segment, segment_beat, segment_count[segment], low_start);
        segment = jump_segment;
        segment_beat = 0;
        output_waiting = 1'b0;
      end
      packet_taken = 1'b0;
      block_open = 1'b0;
      block_kept = 1'b0;
      quiet_cycles = 0;
      if (emb_tready || wgt_tready) error("tready high while the engine is in reset");
      if (out_tvalid) error("out_tvalid high while the engine is in reset");
    end else if (judged) begin
      if (valid_edge == edges
          && (emb_tvalid != early_emb_tvalid || wgt_tvalid != early_wgt_tvalid)
          && (emb_tready != early_emb_tready || wgt_tready != early_wgt_tready))
        error("tready changed in the cycle after tvalid changed");

      if (output_waiting && !exempt
          && (!out_tvalid || out_tdata !== waiting_data || out_tlast !== waiting_last))
        error("out_ changed while out_tvalid was high and out_tready low");

      while (segment < released && segment_count[segment] == 0) complete_segment();
      if (output_fire) check_output(coming);
      if (embedding_fire && emb_tuser[0] && segment < released)
        error($sformatf("configuration beat accepted with sequence %0d at output beat %0d of %0d",
                        segment, segment_beat, segment_count[segment]));

      if (weight_fire && weight_segment >= 0 && !segment_opened[weight_segment])
        error($sformatf("weight beat of sequence %0d accepted before the sequence opened",
                        weight_segment));
      if (embedding_fire && embedding_opens) segment_opened[embedding_segment] = 1'b1;

      // Once a configuration beat has been accepted, the engine may take weight beats only to
      // discard the rest of a block that it had started before that beat, until a sequence opens.
      if (weight_fire && packet_taken && !block_kept)
        error($sformatf("weight beat of sequence %0d accepted after a configuration beat, before the next sequence opened",
                        weight_segment));
      if (weight_fire) begin
        block_open = !wgt_tlast;
        if (wgt_tlast) block_kept = 1'b0;
      end
      if (embedding_fire && emb_tuser[0] && !packet_taken) begin
        packet_taken = 1'b1;
        block_kept = block_open;
      end
      if (embedding_fire && embedding_opens) begin
        packet_taken = 1'b0;
        block_kept = 1'b0;
      end

      if (config_limit != 0 && emb_tvalid && !embedding_fire && segment >= released) begin
        config_waited++;
        if (config_waited == config_limit)
          error($sformatf("configuration packet waited %0d cycles with all output sent, engine not idle",
                          config_limit));
      end

      if (embedding_fire || weight_fire || output_fire || hold_left > 0
          || !(emb_tvalid || wgt_tvalid || segment < released))
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (quiet_cycles == STALL_LIMIT) report_stall();

      if (idle_window) begin
        if (out_tvalid) error("out_tvalid high while idle");
        if (!emb_tready) error("emb_tready low while idle");
      end
    end
    if (!judged) begin
      embedding_fire = 1'b0;
      weight_fire = 1'b0;
      output_fire = 1'b0;
    end

    output_waiting = out_tvalid && !out_tready && !window;
    waiting_data = out_tdata;
    waiting_last = out_tlast;
  endfunction

  initial begin
    string path;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    $display("run %s, seed %0d, clock period %0.3f ns, cases in %s", test, seed, period_ns, cases);

    path = $sformatf("%s/%s/script.hex", cases, test);
    require_file(path);
    $readmemh(path, script);
    path = $sformatf("%s/%s/expected.hex", cases, test);
    require_file(path);
    $readmemh(path, expected);
    scan_script();

    clk = 1'b0;
    wgt_tvalid = 1'b0;
    wgt_tdata = '0;
    wgt_tlast = 1'b0;
    emb_tvalid = 1'b0;
    emb_tdata = '0;
    emb_tuser = '0;
    emb_tlast = 1'b0;
    out_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    emb_valid_next = 1'b0;
    wgt_valid_next = 1'b0;

    fork
      // The checker runs just before each rising edge, when every input has
      // settled, so that it needs no time step of its own.
      forever begin
        #(period_ns / 2.0);
        check_cycle();
        clk = 1'b1;
        edges++;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      // Sources set the next valids at the falling edge only, so the delay ends
      // at 5T/8. The driver sleeps through cycles in which no valid changes,
      // because every time step with activity costs a full evaluation of the
      // design.
      forever begin
        wait (emb_valid_next != emb_tvalid || wgt_valid_next != wgt_tvalid);
        #(period_ns / 8.0);
        early_emb_tready = emb_tready;
        early_wgt_tready = wgt_tready;
        early_emb_tvalid = emb_tvalid;
        early_wgt_tvalid = wgt_tvalid;
        emb_tvalid = emb_valid_next;
        wgt_tvalid = wgt_valid_next;
        valid_edge = edges;
      end
      reset_driver();
      embedding_source();
      weight_source();
      output_sink();
    join_none
  end

endmodule
