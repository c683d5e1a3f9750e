// ---------------------------------------------------------------
// rpu_accumulator_lane.sv  One product lane with phase accumulators
// ---------------------------------------------------------------

module rpu_accumulator_lane
  import rpu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                gate_open,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0]   bus_j,
  input  logic [J_COUNT:0][OPERAND_W-1:0]     bus_right,
  input  logic                                phase_valid,
  input  logic [$clog2(INTERVAL)-1:0]         phase,
  input  logic                                drain_shift,
  input  logic                                drain_rotate,
  input  logic signed [SUM_W-1:0]             chain_in,
  output logic signed [SUM_W-1:0]             head
);

  localparam int PHASE_W = $clog2(INTERVAL);
  localparam int PART_W  = OPERAND_W + 10;

  // ---------------------------------------------------------------
  // Term table
  // ---------------------------------------------------------------

  // Term k = phase * LANES + LANE. Terms 0 to 35 are A_ij in row order
  // and 36 to 43 are b_i, whose right operand is wr (entry 8 of the
  // right bus). A slot beyond term 43 multiplies zero.
  function automatic int term_row(input int term);
    int remaining;
    remaining = term;
    term_row  = 0;
    for (int i = 0; i < J_COUNT; i++) begin
      if (remaining >= J_COUNT - i && term_row == i) begin
        remaining = remaining - (J_COUNT - i);
        term_row  = i + 1;
      end
    end
    if (term >= TERMS - J_COUNT) begin
      term_row = term - (TERMS - J_COUNT);
    end
  endfunction

  function automatic int term_column(input int term);
    int remaining;
    remaining = term;
    for (int i = 0; i < J_COUNT; i++) begin
      if (remaining >= J_COUNT - i) begin
        remaining = remaining - (J_COUNT - i);
      end else if (remaining >= 0) begin
        term_column = i + remaining;
        remaining   = -1;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic gated_clk;

  rpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------

  logic [INTERVAL-1:0][OPERAND_W-1:0] choice_left;
  logic [INTERVAL-1:0][OPERAND_W-1:0] choice_right;

  for (genvar p = 0; p < INTERVAL; p++) begin : phases
    localparam int TERM = p * LANES + LANE;
    if (TERM < TERMS - J_COUNT) begin : matrix
      assign choice_left[p]  = bus_j[term_row(TERM)];
      assign choice_right[p] = bus_right[term_column(TERM)];
    end else if (TERM < TERMS) begin : rhs
      assign choice_left[p]  = bus_j[term_row(TERM)];
      assign choice_right[p] = bus_right[J_COUNT];
    end else begin : idle
      assign choice_left[p]  = '0;
      assign choice_right[p] = '0;
    end
  end

  logic signed [OPERAND_W-1:0] left;
  logic signed [OPERAND_W-1:0] right;
  logic [2:0]                  valid_pipe;
  logic [2:0][PHASE_W-1:0]     phase_pipe;

  always_ff @(posedge gated_clk) begin
    left  <= choice_left[phase];
    right <= choice_right[phase];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], phase_valid};
    end
    phase_pipe <= {phase_pipe[1:0], phase};
  end

  // ---------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------

  // Two stages: the right operand is split into a low unsigned and a
  // high signed half of nine bits.
  logic signed [PART_W-1:0]      part_low;
  logic signed [PART_W-1:0]      part_high;
  logic signed [2*OPERAND_W-1:0] product;

  always_ff @(posedge gated_clk) begin
    part_low  <= left * $signed({1'b0, right[8:0]});
    part_high <= left * $signed(right[OPERAND_W-1:9]);
    product   <= (2*OPERAND_W)'(part_high) * 2**9 + (2*OPERAND_W)'(part_low);
  end

  // ---------------------------------------------------------------
  // Phase accumulators and drain
  // ---------------------------------------------------------------

  logic signed [INTERVAL-1:0][SUM_W-1:0] sums;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sums <= '0;
    end else if (drain_rotate) begin
      for (int p = 0; p < INTERVAL - 1; p++) begin
        sums[p] <= sums[p + 1];
      end
      sums[INTERVAL - 1] <= '0;
    end else if (drain_shift) begin
      sums[0] <= chain_in;
    end else if (valid_pipe[2]) begin
      sums[phase_pipe[2]] <= sums[phase_pipe[2]] + SUM_W'(product);
    end
  end

  assign head = sums[0];

endmodule
