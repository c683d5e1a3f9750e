// ---------------------------------------------------------------
// rpu_sram.sv  Frame store macro wrapper, 256 x 128
// ---------------------------------------------------------------

module rpu_sram
  import rpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [SRAM_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]      wdata,
  output logic [WORD_W-1:0]      rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
