module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.833;
  localparam int HIDDEN = 32;
  localparam int LAYERS = 2;
  localparam int STEP_BEATS = HIDDEN / 2;
  localparam int WEIGHT_BEATS = LAYERS * HIDDEN * (2 * HIDDEN + 4);

  logic         clk = 1'b0;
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

  always #(PERIOD / 2.0) clk = ~clk;

  int unsigned reset_cycles = 4;
  int unsigned idle_cycles = 3;
  longint      cycle;
  longint      checked_from;
  int          errors;
  int          samples;
  int          output_beats;
  int          output_steps;

  // control outputs of the engine and of every tile
  // scan_out is tied low in the RTL and is checked with the rest.
  localparam int CONTROLS = 4 + 16 + 8;

  logic [CONTROLS-1:0] controls;
  string               control_name [CONTROLS];
  int                  unknown_count [CONTROLS];
  longint              first_unknown [CONTROLS];
  longint              last_unknown [CONTROLS];
  int                  data_unknown;

  assign controls = {dut.res_valid, scan_out, out_tlast, out_tvalid, emb_tready, wgt_tready};

  initial begin
    control_name[0] = "wgt_tready";
    control_name[1] = "emb_tready";
    control_name[2] = "out_tvalid";
    control_name[3] = "out_tlast";
    for (int chain = 0; chain < 16; chain++) control_name[4 + chain] = $sformatf("scan_out[%0d]", chain);
    for (int layer = 0; layer < 8; layer++) control_name[20 + layer] = $sformatf("u_tile_%0d/res_valid", layer);
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // sampled once per cycle in the low phase, ahead of the edge that uses them
  // The tiles register the top's pipelined reset once more, so their res_valid is judged one
  // cycle later than the engine's own outputs.
  always @(negedge clk) begin
    if (cycle >= checked_from) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (index >= 20 && cycle < checked_from + 1) continue;
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) first_unknown[index] = cycle;
          last_unknown[index] = cycle;
          unknown_count[index]++;
        end
      end
      if (out_tvalid === 1'b1 && $isunknown(out_tdata)) data_unknown++;
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      output_beats++;
      if (out_tlast === 1'b1) output_steps++;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  // a beat is transferred at the edge after a low phase that saw tvalid and tready high
  task automatic send_embedding(input logic [63:0] data, input logic [1:0] user, input logic last);
    bit fire;
    emb_tdata = data;
    emb_tuser = user;
    emb_tlast = last;
    emb_tvalid = 1'b1;
    do begin
      @(negedge clk);
      fire = emb_tready === 1'b1;
      next_cycle();
    end while (!fire);
    emb_tvalid = 1'b0;
  endtask

  task automatic send_weight(input logic [255:0] data, input logic last);
    bit fire;
    wgt_tdata = data;
    wgt_tlast = last;
    wgt_tvalid = 1'b1;
    do begin
      @(negedge clk);
      fire = wgt_tready === 1'b1;
      next_cycle();
    end while (!fire);
    wgt_tvalid = 1'b0;
  endtask

  // one sentence step through two layers, after reset
  task automatic embedding_traffic();
    logic [63:0] beat_data;
    beat_data = '0;
    beat_data[3:0] = 4'(LAYERS);
    beat_data[7:4] = 4'b1111;
    beat_data[16:8] = 9'(HIDDEN);
    send_embedding(beat_data, 2'b01, 1'b0);
    send_embedding({8{8'h33}}, 2'b01, 1'b1);
    for (int beat = 0; beat < STEP_BEATS; beat++)
      send_embedding({$urandom, $urandom}, 2'b10, beat == STEP_BEATS - 1);
  endtask

  task automatic weight_traffic();
    logic [255:0] beat_data;
    for (int beat = 0; beat < WEIGHT_BEATS; beat++) begin
      for (int word = 0; word < 8; word++) beat_data[32*word +: 32] = $urandom;
      send_weight(beat_data, beat == WEIGHT_BEATS - 1);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    cycle = 0;
    checked_from = 1 << 30;
    rst_n = 1'b1;
    wgt_tvalid = 1'b0;
    wgt_tdata = '0;
    wgt_tlast = 1'b0;
    emb_tvalid = 1'b0;
    emb_tdata = '0;
    emb_tuser = '0;
    emb_tlast = 1'b0;
    out_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // The engine runs from its unknown start state for a few cycles before the reset.
    repeat (idle_cycles) next_cycle();
    rst_n = 1'b0;

    // the first edge that samples the pin low is cycle + 1, and reset acts two edges later
    checked_from = cycle + 3;
    $display("rst_n low for %0d cycles from cycle %0d, outputs checked from cycle %0d",
             reset_cycles, cycle + 1, checked_from);
    $display("control outputs: wgt_tready emb_tready out_tvalid out_tlast scan_out[15:0] u_tile_0 to u_tile_7 res_valid");
    repeat (reset_cycles) next_cycle();
    rst_n = 1'b1;

    repeat (16) next_cycle();
    fork
      embedding_traffic();
      weight_traffic();
    join
    for (int wait_cycles = 0; wait_cycles < 4000 && output_steps == 0; wait_cycles++) next_cycle();
    repeat (32) next_cycle();

    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] != 0)
        fail($sformatf("%s unknown in %0d of %0d samples, cycles %0d to %0d", control_name[index],
                       unknown_count[index], samples, first_unknown[index], last_unknown[index]));
    if (data_unknown != 0) fail($sformatf("out_tdata unknown on %0d valid beats", data_unknown));
    if (output_steps != 1 || output_beats != STEP_BEATS)
      fail($sformatf("%0d output beats and %0d steps seen, %0d and 1 expected", output_beats,
                     output_steps, STEP_BEATS));
    $display("%0d control outputs sampled in %0d cycles from cycle %0d, %0d output beats", CONTROLS,
             samples, checked_from, output_beats);
    if (errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL");
    $finish;
  end

endmodule
