module activity_record;

  timeunit 1ns;
  timeprecision 1ps;

  lstm_engine_tb bench ();

  string path = "record.hex";
  int    file;

  initial begin
    void'($value$plusargs("record=%s", path));
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
  end

  // The ports are taken at each rising edge, before the edge updates any register, which is what
  // the engine samples. Line k holds the inputs and the outputs at edge k.
  always @(posedge bench.clk) begin
    $fwrite(file, "%h %h\n",
            {bench.rst_n, bench.wgt_tvalid, bench.wgt_tdata, bench.wgt_tlast, bench.emb_tvalid,
             bench.emb_tdata, bench.emb_tuser, bench.emb_tlast, bench.out_tready, bench.scan_en,
             bench.scan_in},
            {bench.wgt_tready, bench.emb_tready, bench.out_tvalid, bench.out_tdata, bench.out_tlast,
             bench.scan_out});
  end

  final $fclose(file);

endmodule
