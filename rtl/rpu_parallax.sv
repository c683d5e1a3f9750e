// ---------------------------------------------------------------
// rpu_parallax.sv  Height along the FOE line
// ---------------------------------------------------------------

module rpu_parallax
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               gate_open,

  // working configuration
  input  logic [15:0]        foe_x,
  input  logic [15:0]        foe_y,
  input  logic [15:0]        camera_height,

  // final pass operands
  input  logic               px_valid,
  input  logic               px_ok,
  input  logic signed [16:0] px_residual,
  input  logic signed [13:0] px_grad_x,
  input  logic signed [13:0] px_grad_y,
  input  logic [7:0]         px_u,
  input  logic [5:0]         px_v,
  input  logic               px_last,

  // heights to the egress
  output logic               height_valid,
  output logic [15:0]        height,
  output logic               height_last
);

  // Each divider takes 16 steps and a load, so UNITS of them in turn
  // accept one pixel every INTERVAL cycles.
  localparam int UNITS   = (17 + INTERVAL - 1) / INTERVAL;
  localparam int POINTER = (UNITS > 4) ? 3 : 2;

  logic gated_clk;

  rpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===============================================================
  // Stage 1: distances from the FOE, numerator partial products
  // ===============================================================

  logic               offset_valid;
  logic               offset_ok;
  logic               offset_last;
  logic signed [13:0] offset_grad_x;
  logic signed [13:0] offset_grad_y;
  logic signed [16:0] delta_u;
  logic signed [16:0] delta_v;
  logic signed [24:0] numerator_low;
  logic signed [24:0] numerator_high;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= px_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    offset_ok      <= px_ok;
    offset_last    <= px_last;
    offset_grad_x  <= px_grad_x;
    offset_grad_y  <= px_grad_y;
    delta_u        <= 17'($signed({1'b0, px_u, 4'd0}) - $signed(foe_x));
    delta_v        <= 17'($signed({1'b0, px_v, 4'd0}) - $signed(foe_y));
    numerator_low  <= 25'(px_residual * $signed({1'b0, camera_height[7:0]}));
    numerator_high <= 25'(px_residual * $signed({1'b0, camera_height[15:8]}));
  end

  // ===============================================================
  // Stage 2: numerator, gradient partial products
  // ===============================================================

  logic               product_valid;
  logic               product_ok;
  logic               product_last;
  logic signed [32:0] numerator;
  logic signed [22:0] ge_x_low;
  logic signed [21:0] ge_x_high;
  logic signed [22:0] ge_y_low;
  logic signed [21:0] ge_y_high;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= offset_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_ok   <= offset_ok;
    product_last <= offset_last;
    numerator    <= 33'(numerator_low) + (33'(numerator_high) <<< 8);
    ge_x_low     <= 23'(offset_grad_x * $signed({1'b0, delta_u[8:0]}));
    ge_x_high    <= 22'(offset_grad_x * $signed(delta_u[16:9]));
    ge_y_low     <= 23'(offset_grad_y * $signed({1'b0, delta_v[8:0]}));
    ge_y_high    <= 22'(offset_grad_y * $signed(delta_v[16:9]));
  end

  // ===============================================================
  // Stage 3: gradient along the line, magnitudes
  // ===============================================================

  logic               operand_valid;
  logic               operand_ok;
  logic               operand_last;
  logic               operand_negative;
  logic [31:0]        numerator_magnitude;
  logic signed [30:0] ge;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_ok          <= product_ok;
    operand_last        <= product_last;
    operand_negative    <= numerator[32];
    numerator_magnitude <= 32'(numerator[32] ? -numerator : numerator);
    ge                  <= 31'(ge_x_low) + (31'(ge_x_high) <<< 9) + 31'(ge_y_low) + (31'(ge_y_high) <<< 9);
  end

  // ===============================================================
  // Dividers
  // ===============================================================

  logic [29:0]        ge_magnitude;
  logic               flat;
  logic [POINTER-1:0] next_unit;

  assign ge_magnitude = 30'(ge[30] ? -ge : ge);
  assign flat         = (ge_magnitude[29:16] == '0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_unit <= '0;
    end else if (operand_valid) begin
      next_unit <= (next_unit == POINTER'(UNITS - 1)) ? '0 : next_unit + 1'b1;
    end
  end

  logic [UNITS-1:0] done;
  logic [15:0]      quotient [UNITS];
  logic [UNITS-1:0] negative;
  logic [UNITS-1:0] invalid;
  logic [UNITS-1:0] last;

  for (genvar i = 0; i < UNITS; i++) begin : unit
    logic [29:0] remainder;
    logic [29:0] divisor;
    logic [15:0] work;
    logic [4:0]  count;
    logic [30:0] shifted;
    logic        fits;
    logic        load;

    assign load  = operand_valid && (next_unit == POINTER'(i));
    assign shifted = {remainder, work[15]};
    assign fits    = (shifted >= {1'b0, divisor});

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        count   <= '0;
        done[i] <= 1'b0;
      end else begin
        done[i] <= (count == 5'd1);
        if (load) begin
          count <= 5'd16;
        end else if (count != '0) begin
          count <= count - 5'd1;
        end
      end
    end

    // restoring step
    always_ff @(posedge gated_clk) begin
      if (load) begin
        remainder   <= {14'd0, numerator_magnitude[31:16]};
        work        <= numerator_magnitude[15:0];
        divisor     <= ge_magnitude;
        negative[i] <= operand_negative ^ ge[30];
        invalid[i]  <= !operand_ok || flat;
        last[i]     <= operand_last;
      end else if (count != '0) begin
        remainder <= fits ? 30'(shifted - {1'b0, divisor}) : shifted[29:0];
        work      <= {work[14:0], fits};
      end
    end

    assign quotient[i] = work;
  end

  // ===============================================================
  // Sign, saturation and output
  // ===============================================================

  logic [15:0] result_quotient;
  logic        result_negative;
  logic        result_invalid;
  logic        result_last;
  logic [15:0] magnitude;

  always_comb begin
    result_quotient = '0;
    result_negative = 1'b0;
    result_invalid  = 1'b0;
    result_last     = 1'b0;
    for (int i = 0; i < UNITS; i++) begin
      result_quotient = result_quotient | (quotient[i] & {16{done[i]}});
      result_negative = result_negative | (negative[i] & done[i]);
      result_invalid  = result_invalid | (invalid[i] & done[i]);
      result_last     = result_last | (last[i] & done[i]);
    end
  end

  assign magnitude = result_quotient[15] ? 16'd32767 : result_quotient;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      height_valid <= 1'b0;
    end else begin
      height_valid <= (done != '0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done != '0) begin
      height_last <= result_last;
      if (result_invalid) begin
        height <= 16'h8000;
      end else if (result_negative) begin
        height <= -magnitude;
      end else begin
        height <= magnitude;
      end
    end
  end

endmodule
