module lstm_sram_bank
  import lstm_pkg::*;
(
  input  logic                   clk,
  input  logic                   chip_enable,
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] address,
  input  logic [ENTRY_WIDTH-1:0] write_data,
  output logic [ENTRY_WIDTH-1:0] read_data
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
