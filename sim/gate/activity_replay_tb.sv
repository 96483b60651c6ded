module activity_replay_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BITS = 345;
  localparam int OUTPUT_BITS = 84;
  localparam int SETTLE_CYCLES = 16;
  localparam int ERROR_LIMIT = 10;

  real                    period_ns = 0.833;
  string                  path = "record.hex";
  logic [INPUT_BITS-1:0]  inputs;
  logic [OUTPUT_BITS-1:0] expected;
  logic [OUTPUT_BITS-1:0] seen;
  logic                   clk = 1'b0;
  int                     file;
  int                     cycles;
  int                     errors;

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

  assign {rst_n, wgt_tvalid, wgt_tdata, wgt_tlast, emb_tvalid, emb_tdata, emb_tuser, emb_tlast, out_tready,
          scan_en, scan_in} = inputs;
  assign seen = {wgt_tready, emb_tready, out_tvalid, out_tdata, out_tlast, scan_out};

  // The clock matches the testbench's, so that times in the two runs agree. The inputs of edge k
  // are applied at the falling edge before it, and the outputs are compared just before edge k.
  // Data and last count only with out_tvalid, since datapath registers are not reset.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("record=%s", path));
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%h %h\n", inputs, expected) == 2) begin
      #(period_ns / 2.0);
      if (cycles >= SETTLE_CYCLES
          && (seen[83:81] !== expected[83:81]
              || (expected[81] && seen[80:16] !== expected[80:16]))) begin
        errors++;
        if (errors <= ERROR_LIMIT)
          $display("mismatch at edge %0d: outputs %h, %h in the RTL run", cycles, seen, expected);
      end
      clk = 1'b1;
      cycles++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    $display("replayed %0d edges, %0d mismatches", cycles, errors);
    if (errors == 0 && cycles > SETTLE_CYCLES) $display("REPLAY PASS");
    else $display("REPLAY FAIL");
    $finish;
  end

endmodule
