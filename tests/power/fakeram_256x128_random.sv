// ---------------------------------------------------------------
// fakeram_256x128_random.sv  Frame macro model with a random start
// ---------------------------------------------------------------

// The module keeps the macro's name so that it stands in for the macro.
// It reads and writes as the testbench's model does, but every word and
// the read data start random, as the netlist's flops do in these runs,
// because unknown words would make the shift run's reads unknown.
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

  initial begin
    for (int address = 0; address < 256; address++)
      mem[address] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // Read-old, and the read data holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
