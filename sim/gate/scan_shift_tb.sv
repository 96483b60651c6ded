module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs are left open, since every flop takes SI in shift mode
  `SCAN_DESIGN dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  int unsigned cycles = 1000;
  int unsigned seed = 1;
  string       record = "scan_shift.txt";
  logic [31:0] state [CHAINS];
  int          file;

  // Each cycle sets scan_in in the low phase, records scan_out a quarter period later, and
  // raises the clock. Bit c of line m is scan_in[c] at edge m and scan_out[c] just before it.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("record=%s", record));
    file = $fopen(record, "w");
    if (file == 0) $fatal(1, "cannot write %s", record);
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E3779B9 * (seed * 64 + chain + 1);

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][31];
      end
      #(PERIOD / 4.0);
      $fwrite(file, "%b %b\n", scan_in, scan_out);
      #(PERIOD / 4.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
    end
    $fclose(file);
    $display("SCAN_SHIFT RECORDED %0d cycles", cycles);
    $finish;
  end

endmodule
