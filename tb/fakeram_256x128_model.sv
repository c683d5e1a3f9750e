// ---------------------------------------------------------------
// fakeram_256x128_model.sv  Behavioural model of the frame macro
// ---------------------------------------------------------------

// The module keeps the macro's name so that it stands in for the macro
/* verilator lint_off DECLFILENAME */
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Read-old: a write cycle returns the word as it was before the write.
  // The read data holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
