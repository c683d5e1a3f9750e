// ---------------------------------------------------------------
// rpu_jacobian.sv  Robust weight, Jacobian and operand bus
// ---------------------------------------------------------------

module rpu_jacobian (
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0]        threshold,

  // sample from the sampler
  input  logic               sample_valid,
  input  logic               sample_ok,
  input  logic signed [13:0] sample_grad_x,
  input  logic signed [13:0] sample_grad_y,
  input  logic signed [16:0] sample_residual,
  input  logic signed [15:0] sample_xr,
  input  logic signed [15:0] sample_yr,
  input  logic signed [15:0] sample_rr,
  input  logic signed [15:0] sample_xp,
  input  logic signed [15:0] sample_yp,
  input  logic [7:0]         sample_u,
  input  logic [5:0]         sample_v,
  input  logic               sample_last,

  // operand bus to the accumulator
  output logic               op_valid,
  output logic [16:0]        op_j [8],
  output logic [16:0]        op_wj [8],
  output logic [16:0]        op_wr,
  output logic               op_last,
  output logic               op_saturated,

  // final pass operands to the parallax unit
  output logic               px_valid,
  output logic               px_ok,
  output logic signed [16:0] px_residual,
  output logic signed [13:0] px_grad_x,
  output logic signed [13:0] px_grad_y,
  output logic [7:0]         px_u,
  output logic [5:0]         px_v,
  output logic               px_last
);

  // ===============================================================
  // Stage 1: robust weight, projective partial products
  // ===============================================================

  logic [16:0] magnitude;
  logic [17:0] limit_1;
  logic [17:0] limit_2;
  logic [17:0] limit_4;

  assign magnitude = sample_residual[16] ? 17'(-sample_residual) : 17'(sample_residual);
  assign limit_1   = {2'b00, threshold};
  assign limit_2   = {1'b0, threshold, 1'b0};
  assign limit_4   = {threshold, 2'b00};

  logic               first_valid;
  logic               first_ok;
  logic               first_last;
  logic               first_zero;
  logic [1:0]         first_shift;
  logic signed [16:0] first_residual;
  logic signed [13:0] first_grad_x;
  logic signed [13:0] first_grad_y;
  logic signed [15:0] first_xr;
  logic signed [15:0] first_yr;
  logic signed [15:0] first_rr;
  logic signed [16:0] first_xr_negated;
  logic signed [16:0] first_yr_negated;
  logic signed [21:0] gxp_low;
  logic signed [21:0] gxp_high;
  logic signed [21:0] gyp_low;
  logic signed [21:0] gyp_high;
  logic [7:0]         first_u;
  logic [5:0]         first_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= sample_valid;
    end
  end

  // A threshold of 0 disables the robust weight.
  always_ff @(posedge clk) begin
    first_ok         <= sample_ok;
    first_last       <= sample_last;
    first_zero       <= !sample_ok || ((threshold != '0) && ({1'b0, magnitude} > limit_4));
    first_shift      <= ((threshold == '0) || ({1'b0, magnitude} <= limit_1)) ? 2'd0 :
                        ({1'b0, magnitude} <= limit_2) ? 2'd1 : 2'd2;
    first_residual   <= sample_residual;
    first_grad_x     <= sample_grad_x;
    first_grad_y     <= sample_grad_y;
    first_xr         <= sample_xr;
    first_yr         <= sample_yr;
    first_rr         <= sample_rr;
    first_xr_negated <= -17'(sample_xr);
    first_yr_negated <= -17'(sample_yr);
    gxp_low          <= 22'(sample_grad_x * $signed({1'b0, sample_xp[7:0]}));
    gxp_high         <= 22'(sample_grad_x * $signed(sample_xp[15:8]));
    gyp_low          <= 22'(sample_grad_y * $signed({1'b0, sample_yp[7:0]}));
    gyp_high         <= 22'(sample_grad_y * $signed(sample_yp[15:8]));
    first_u          <= sample_u;
    first_v          <= sample_v;
  end

  assign px_valid    = first_valid;
  assign px_ok       = first_ok;
  assign px_residual = first_residual;
  assign px_grad_x   = first_grad_x;
  assign px_grad_y   = first_grad_y;
  assign px_u        = first_u;
  assign px_v        = first_v;
  assign px_last     = first_last;

  // ===============================================================
  // Stage 2: projection q
  // ===============================================================

  logic               second_valid;
  logic               second_ok;
  logic               second_last;
  logic               second_zero;
  logic [1:0]         second_shift;
  logic signed [16:0] second_residual;
  logic signed [13:0] second_grad_x;
  logic signed [13:0] second_grad_y;
  logic signed [15:0] second_xr;
  logic signed [15:0] second_yr;
  logic signed [15:0] second_rr;
  logic signed [16:0] second_xr_negated;
  logic signed [16:0] second_yr_negated;
  logic signed [30:0] projection;
  logic signed [22:0] second_q;

  assign projection = 31'(gxp_low) + (31'(gxp_high) <<< 8) + 31'(gyp_low) + (31'(gyp_high) <<< 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_ok         <= first_ok;
    second_last       <= first_last;
    second_zero       <= first_zero;
    second_shift      <= first_shift;
    second_residual   <= first_residual;
    second_grad_x     <= first_grad_x;
    second_grad_y     <= first_grad_y;
    second_xr         <= first_xr;
    second_yr         <= first_yr;
    second_rr         <= first_rr;
    second_xr_negated <= first_xr_negated;
    second_yr_negated <= first_yr_negated;
    second_q          <= 23'(projection >>> 8);
  end

  // ===============================================================
  // Stage 3: partial products of J
  // ===============================================================

  logic signed [13:0] gradient [6];
  logic signed [15:0] factor [6];

  assign gradient = '{second_grad_x, second_grad_x, second_grad_x, second_grad_y, second_grad_y, second_grad_y};
  assign factor   = '{second_xr, second_yr, second_rr, second_xr, second_yr, second_rr};

  logic               third_valid;
  logic               third_ok;
  logic               third_last;
  logic               third_zero;
  logic [1:0]         third_shift;
  logic signed [16:0] third_residual;
  logic signed [21:0] affine_low [6];
  logic signed [21:0] affine_high [6];
  logic signed [31:0] projective_low [2];
  logic signed [30:0] projective_high [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_ok       <= second_ok;
    third_last     <= second_last;
    third_zero     <= second_zero;
    third_shift    <= second_shift;
    third_residual <= second_residual;
    for (int i = 0; i < 6; i++) begin
      affine_low[i]  <= 22'(gradient[i] * $signed({1'b0, factor[i][7:0]}));
      affine_high[i] <= 22'(gradient[i] * $signed(factor[i][15:8]));
    end
    projective_low[0]  <= 32'(second_q * $signed({1'b0, second_xr_negated[8:0]}));
    projective_high[0] <= 31'(second_q * $signed(second_xr_negated[16:9]));
    projective_low[1]  <= 32'(second_q * $signed({1'b0, second_yr_negated[8:0]}));
    projective_high[1] <= 31'(second_q * $signed(second_yr_negated[16:9]));
  end

  // ===============================================================
  // Stage 4: J with saturation of the projective terms
  // ===============================================================

  // The affine terms stay within 8,160 by the operand widths and need no clamp.
  logic signed [29:0] affine [6];
  logic signed [39:0] projective [2];
  logic signed [22:0] projective_shifted [2];
  logic [1:0]         projective_clamp;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      affine[i] = 30'(affine_low[i]) + (30'(affine_high[i]) <<< 8);
    end
    for (int i = 0; i < 2; i++) begin
      projective[i]         = 40'(projective_low[i]) + (40'(projective_high[i]) <<< 9);
      projective_shifted[i] = 23'(projective[i] >>> 17);
      projective_clamp[i]   = (projective_shifted[i][22:16] != {7{projective_shifted[i][16]}});
    end
  end

  logic               fourth_valid;
  logic               fourth_last;
  logic               fourth_zero;
  logic               fourth_saturated;
  logic [1:0]         fourth_shift;
  logic signed [16:0] fourth_residual;
  logic signed [16:0] fourth_j [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      fourth_valid <= 1'b0;
    end else begin
      fourth_valid <= third_valid;
    end
  end

  always_ff @(posedge clk) begin
    fourth_last      <= third_last;
    fourth_zero      <= third_zero;
    fourth_shift     <= third_shift;
    fourth_residual  <= third_residual;
    fourth_saturated <= third_ok && (projective_clamp != 2'b00);
    for (int i = 0; i < 6; i++) begin
      fourth_j[i] <= 17'(affine[i] >>> 13);
    end
    for (int i = 0; i < 2; i++) begin
      if (projective_clamp[i]) begin
        fourth_j[6+i] <= projective_shifted[i][22] ? -17'sd65536 : 17'sd65535;
      end else begin
        fourth_j[6+i] <= projective_shifted[i][16:0];
      end
    end
  end

  // ===============================================================
  // Operand bus
  // ===============================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= fourth_valid;
    end
  end

  // The bus holds each pixel for the whole interval, because the lanes
  // read their operands in every phase after op_valid.
  always_ff @(posedge clk) begin
    if (fourth_valid) begin
      op_last      <= fourth_last;
      op_saturated <= fourth_saturated;
      op_wr        <= fourth_zero ? 17'd0 : 17'(fourth_residual >>> fourth_shift);
      for (int i = 0; i < 8; i++) begin
        op_j[i]  <= fourth_j[i];
        op_wj[i] <= fourth_zero ? 17'd0 : 17'(fourth_j[i] >>> fourth_shift);
      end
    end
  end

endmodule
