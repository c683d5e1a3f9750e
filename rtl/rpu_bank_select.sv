// ---------------------------------------------------------------
// rpu_bank_select.sv  Role and pixel select for one bank parity
// ---------------------------------------------------------------

module rpu_bank_select
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               current_is_b,
  input  logic [POS_W-1:0]   cur_pos,
  input  logic [POS_W-1:0]   tpl_pos,
  input  logic [WORD_W-1:0]  rdata_a,
  input  logic [WORD_W-1:0]  rdata_b,
  output logic [PIXEL_W-1:0] cur_pixel,
  output logic [PIXEL_W-1:0] tpl_pixel
);

  logic [WORD_W-1:0] cur_word;
  logic [WORD_W-1:0] tpl_word;

  // Role select
  assign cur_word = current_is_b ? rdata_b : rdata_a;
  assign tpl_word = current_is_b ? rdata_a : rdata_b;

  // Pixel select, registered in the read cycle
  always_ff @(posedge clk) begin
    cur_pixel <= cur_word[PIXEL_W*cur_pos +: PIXEL_W];
    tpl_pixel <= tpl_word[PIXEL_W*tpl_pos +: PIXEL_W];
  end

endmodule
