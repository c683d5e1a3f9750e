// ---------------------------------------------------------------
// rpu_accumulator.sv  Product lanes and drain of the 44 sums
// ---------------------------------------------------------------

module rpu_accumulator
  import rpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                gate_open,
  input  logic                                accumulate_enable,
  input  logic                                op_valid,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0]   op_j,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0]   op_wj,
  input  logic [OPERAND_W-1:0]                op_wr,
  input  logic                                op_last,
  output logic                                sums_ready,
  input  logic                                drain_start,
  output logic                                sum_valid,
  output logic signed [SUM_W-1:0]             sum_data
);

  localparam int PHASE_W = $clog2(INTERVAL);
  localparam int LANE_W  = $clog2(LANES);

  // Products reach the sums four cycles after their phase is issued.
  localparam int READY_DELAY = 4;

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
  // Operand bus
  // ---------------------------------------------------------------

  logic                                capture;
  logic [J_COUNT-1:0][OPERAND_W-1:0]   bus_j;
  logic [J_COUNT:0][OPERAND_W-1:0]     bus_right;
  logic                                bus_last;

  assign capture = op_valid && accumulate_enable;

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      bus_j     <= op_j;
      bus_right <= {op_wr, op_wj};
      bus_last  <= op_last;
    end
  end

  // ---------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------

  logic                   phase_valid;
  logic [PHASE_W-1:0]     phase;
  logic [READY_DELAY-1:0] ready_pipe;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      phase       <= '0;
      ready_pipe  <= '0;
    end else begin
      ready_pipe <= {ready_pipe[READY_DELAY-2:0],
                     phase_valid && bus_last && phase == PHASE_W'(INTERVAL - 1)};
      if (capture) begin
        phase_valid <= 1'b1;
        phase       <= '0;
      end else if (phase == PHASE_W'(INTERVAL - 1)) begin
        phase_valid <= 1'b0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  assign sums_ready = ready_pipe[READY_DELAY-1];

  // ---------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------

  // Term k leaves in drain cycle k. The heads of all lanes shift toward
  // lane 0, and after every LANES cycles the lanes rotate their next
  // phase into the head while zeros enter behind.
  logic [5:0]        drain_count;
  logic [LANE_W-1:0] drain_lane;
  logic              drain_rotate;
  logic              drain_shift;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_valid   <= 1'b0;
      drain_count <= '0;
      drain_lane  <= '0;
    end else if (drain_start) begin
      sum_valid   <= 1'b1;
      drain_count <= '0;
      drain_lane  <= '0;
    end else if (sum_valid) begin
      drain_count <= drain_count + 1'b1;
      drain_lane  <= drain_lane + 1'b1;
      if (drain_rotate) begin
        drain_lane <= '0;
      end
      if (drain_count == 6'(TERMS - 1)) begin
        sum_valid <= 1'b0;
      end
    end
  end

  assign drain_rotate = sum_valid && drain_lane == LANE_W'(LANES - 1);
  assign drain_shift  = sum_valid && !drain_rotate;

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  logic signed [LANES:0][SUM_W-1:0] chain;

  assign chain[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    rpu_accumulator_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .gate_open    (gate_open),
      .bus_j        (bus_j),
      .bus_right    (bus_right),
      .phase_valid  (phase_valid),
      .phase        (phase),
      .drain_shift  (drain_shift),
      .drain_rotate (drain_rotate),
      .chain_in     (chain[l + 1]),
      .head         (chain[l])
    );
  end

  assign sum_data = chain[0];

endmodule
