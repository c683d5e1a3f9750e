// ---------------------------------------------------------------
// rpu_reciprocal.sv  Pipelined restoring division of 2^32
// ---------------------------------------------------------------

module rpu_reciprocal #(
  parameter int STAGE_BITS = 2
) (
  input  logic        clk,
  input  logic [16:0] divisor,
  output logic [17:0] quotient
);

  localparam int QUOTIENT_BITS = 18;
  localparam int STAGES        = (QUOTIENT_BITS + STAGE_BITS - 1) / STAGE_BITS;

  // Quotient bits 17 down to 0, STAGE_BITS of them per stage. The partial
  // remainder stays below the divisor, so the numerator 2^32 enters as
  // the starting remainder 2^14 and no numerator bits follow.
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int KNOWN_BITS = ((s + 1) * STAGE_BITS > QUOTIENT_BITS) ? QUOTIENT_BITS : (s + 1) * STAGE_BITS;
    localparam int NEW_BITS   = KNOWN_BITS - s * STAGE_BITS;

    logic [16:0]           remainder_in;
    logic [16:0]           divisor_in;
    logic [16:0]           remainder_out;
    logic [17:0]           shifted;
    logic                  fits;
    logic [NEW_BITS-1:0]   bits;
    logic [KNOWN_BITS-1:0] quotient_q;

    if (s == 0) begin : first
      assign remainder_in = 17'd16384;
      assign divisor_in   = divisor;
    end else begin : later
      assign remainder_in = stage[s-1].carry.remainder_q;
      assign divisor_in   = stage[s-1].carry.divisor_q;
    end

    // trial subtractions
    always_comb begin
      remainder_out = remainder_in;
      shifted       = '0;
      fits          = 1'b0;
      for (int b = 0; b < NEW_BITS; b++) begin
        shifted            = {remainder_out, 1'b0};
        fits               = (shifted >= {1'b0, divisor_in});
        bits[NEW_BITS-1-b] = fits;
        remainder_out      = fits ? 17'(shifted - {1'b0, divisor_in}) : shifted[16:0];
      end
    end

    if (s == 0) begin : top
      always_ff @(posedge clk) begin
        quotient_q <= bits;
      end
    end else begin : append
      always_ff @(posedge clk) begin
        quotient_q <= {stage[s-1].quotient_q, bits};
      end
    end

    if (s < STAGES - 1) begin : carry
      logic [16:0] remainder_q;
      logic [16:0] divisor_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder_out;
        divisor_q   <= divisor_in;
      end
    end
  end

  assign quotient = stage[STAGES-1].quotient_q;

endmodule
