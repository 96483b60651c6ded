module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // a read without ce_in returns all ones, so that a design relying on a held output fails
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end else begin
      rd_out <= '1;
    end
  end

endmodule
