// ---------------------------------------------------------------
// rpu_sampler.sv  Bilinear sample and gradients from one 2x2
// ---------------------------------------------------------------

module rpu_sampler
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // side band from the warp
  input  logic               side_valid,
  input  logic               side_ok,
  input  logic [3:0]         side_frac_x,
  input  logic [3:0]         side_frac_y,
  input  logic               side_parity_x0,
  input  logic               side_parity_y0,
  input  logic [15:0]        side_xr,
  input  logic [15:0]        side_yr,
  input  logic [15:0]        side_rr,
  input  logic [15:0]        side_xp,
  input  logic [15:0]        side_yp,
  input  logic [7:0]         side_u,
  input  logic [5:0]         side_v,
  input  logic               side_last,

  // pixels from the frame store
  input  logic [7:0]         cur_pixel [4],
  input  logic [7:0]         tpl_pixel [4],

  // sample to the Jacobian stage
  output logic               sample_valid,
  output logic               sample_ok,
  output logic signed [13:0] sample_grad_x,
  output logic signed [13:0] sample_grad_y,
  output logic signed [16:0] sample_residual,
  output logic [15:0]        sample_xr,
  output logic [15:0]        sample_yr,
  output logic [15:0]        sample_rr,
  output logic [15:0]        sample_xp,
  output logic [15:0]        sample_yp,
  output logic [7:0]         sample_u,
  output logic [5:0]         sample_v,
  output logic               sample_last
);

  // ===============================================================
  // Side band delay to the pixel read
  // ===============================================================

  typedef struct packed {
    logic        ok;
    logic [15:0] xr;
    logic [15:0] yr;
    logic [15:0] rr;
    logic [15:0] xp;
    logic [15:0] yp;
    logic [7:0]  u;
    logic [5:0]  v;
    logic        last;
  } carry_t;

  typedef struct packed {
    carry_t     carry;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic       parity_x0;
    logic       parity_y0;
  } side_t;

  side_t                 side_in;
  side_t                 side_delay [FS_LATENCY];
  logic [FS_LATENCY-1:0] valid_delay;
  side_t                 side;

  assign side_in = '{
    carry: '{
      ok:   side_ok,
      xr:   side_xr,
      yr:   side_yr,
      rr:   side_rr,
      xp:   side_xp,
      yp:   side_yp,
      u:    side_u,
      v:    side_v,
      last: side_last
    },
    frac_x:    side_frac_x,
    frac_y:    side_frac_y,
    parity_x0: side_parity_x0,
    parity_y0: side_parity_y0
  };

  always_ff @(posedge clk) begin
    side_delay[0] <= side_in;
    for (int i = 1; i < FS_LATENCY; i++) begin
      side_delay[i] <= side_delay[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FS_LATENCY-2:0], side_valid};
    end
  end

  assign side = side_delay[FS_LATENCY-1];

  // ===============================================================
  // Corner permutation
  // ===============================================================

  logic       corner_valid;
  carry_t     corner_carry;
  logic [3:0] corner_frac_x;
  logic [3:0] corner_frac_y;
  logic [7:0] p00;
  logic [7:0] p10;
  logic [7:0] p01;
  logic [7:0] p11;
  logic [7:0] corner_template;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= valid_delay[FS_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    corner_carry    <= side.carry;
    corner_frac_x   <= side.frac_x;
    corner_frac_y   <= side.frac_y;
    p00             <= cur_pixel[{ side.parity_y0,  side.parity_x0}];
    p10             <= cur_pixel[{ side.parity_y0, ~side.parity_x0}];
    p01             <= cur_pixel[{~side.parity_y0,  side.parity_x0}];
    p11             <= cur_pixel[{~side.parity_y0, ~side.parity_x0}];
    corner_template <= tpl_pixel[{side.carry.v[0], side.carry.u[0]}];
  end

  // ===============================================================
  // Horizontal interpolation and gradients
  // ===============================================================

  logic [4:0]        weight_x;
  logic [4:0]        weight_y;
  logic signed [8:0] step_x_top;
  logic signed [8:0] step_x_bottom;
  logic signed [8:0] step_y_left;
  logic signed [8:0] step_y_right;

  assign weight_x      = 5'd16 - 5'(corner_frac_x);
  assign weight_y      = 5'd16 - 5'(corner_frac_y);
  assign step_x_top    = $signed({1'b0, p10}) - $signed({1'b0, p00});
  assign step_x_bottom = $signed({1'b0, p11}) - $signed({1'b0, p01});
  assign step_y_left   = $signed({1'b0, p01}) - $signed({1'b0, p00});
  assign step_y_right  = $signed({1'b0, p11}) - $signed({1'b0, p10});

  logic               blend_valid;
  carry_t             blend_carry;
  logic [3:0]         blend_frac_y;
  logic [7:0]         blend_template;
  logic [11:0]        top;
  logic [11:0]        bottom;
  logic signed [13:0] grad_x;
  logic signed [13:0] grad_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_carry    <= corner_carry;
    blend_frac_y   <= corner_frac_y;
    blend_template <= corner_template;
    top            <= 12'(p00 * weight_x + p10 * corner_frac_x);
    bottom         <= 12'(p01 * weight_x + p11 * corner_frac_x);
    grad_x         <= 14'(step_x_top) * 14'($signed({1'b0, weight_y}))
                      + 14'(step_x_bottom) * 14'($signed({1'b0, corner_frac_y}));
    grad_y         <= 14'(step_y_left) * 14'($signed({1'b0, weight_x}))
                      + 14'(step_y_right) * 14'($signed({1'b0, corner_frac_x}));
  end

  // ===============================================================
  // Vertical interpolation and residual
  // ===============================================================

  logic [4:0] blend_weight_y;

  assign blend_weight_y = 5'd16 - 5'(blend_frac_y);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_ok       <= blend_carry.ok;
    sample_residual <= 17'($signed({1'b0, top}) * $signed({1'b0, blend_weight_y})
                           + $signed({1'b0, bottom}) * $signed({1'b0, blend_frac_y})
                           - $signed({1'b0, blend_template, 8'd0}));
    sample_grad_x   <= grad_x;
    sample_grad_y   <= grad_y;
    sample_xr       <= blend_carry.xr;
    sample_yr       <= blend_carry.yr;
    sample_rr       <= blend_carry.rr;
    sample_xp       <= blend_carry.xp;
    sample_yp       <= blend_carry.yp;
    sample_u        <= blend_carry.u;
    sample_v        <= blend_carry.v;
    sample_last     <= blend_carry.last;
  end

endmodule
