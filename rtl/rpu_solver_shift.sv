// ---------------------------------------------------------------
// rpu_solver_shift.sv  Saturating power-of-two scale of a word
// ---------------------------------------------------------------

module rpu_solver_shift (
  input  logic signed [32:0] value,
  input  logic signed [7:0]  amount,
  output logic signed [31:0] result,
  output logic               overflow
);

  // Leading bit that differs from the sign
  logic [32:0]       magnitude;
  logic signed [7:0] lead;

  assign magnitude = value ^ {33{value[32]}};

  always_comb begin
    lead = -8'sd1;
    for (int b = 0; b < 33; b++) begin
      if (magnitude[b]) begin
        lead = 8'(b);
      end
    end
  end

  // Left shift saturates once the leading bit passes bit 30
  logic               value_zero;
  logic signed [8:0]  reach;
  logic [4:0]         left;
  logic [5:0]         right;
  logic signed [31:0] shifted_right;

  assign value_zero    = value == '0;
  assign reach         = 9'(lead) + 9'(amount);
  assign left          = amount[4:0];
  assign right         = amount < -8'sd32 ? 6'd33 : 6'(-amount);
  assign shifted_right = 32'(value >>> right);

  always_comb begin
    overflow = 1'b0;
    if (amount < 0) begin
      result = shifted_right;
    end else begin
      overflow = !value_zero && reach >= 9'sd31;
      result   = value[31:0] << left;
      if (overflow) begin
        result = {value[32], {31{!value[32]}}};
      end
    end
  end

endmodule
