// ---------------------------------------------------------------
// rpu_warp.sv  Projective warp and frame store read request
// ---------------------------------------------------------------

module rpu_warp
  import rpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // pass control
  input  logic        pass_start,
  input  logic        issue_enable,
  output logic        pass_issued_last,

  // working configuration
  input  logic [8:0]  roi_width,
  input  logic [6:0]  roi_height,
  input  logic [2:0]  scale_log2,
  input  logic [6:0]  origin_dx,
  input  logic [6:0]  origin_dy,
  input  logic [23:0] homography [8],

  // read request
  output logic        read_valid,
  output logic [7:0]  cur_addr [4],
  output logic [3:0]  cur_pos [4],
  output logic [1:0]  tpl_bank,
  output logic [7:0]  tpl_addr,
  output logic [3:0]  tpl_pos,

  // side band
  output logic        side_valid,
  output logic        side_ok,
  output logic [3:0]  side_frac_x,
  output logic [3:0]  side_frac_y,
  output logic        side_parity_x0,
  output logic        side_parity_y0,
  output logic [15:0] side_xr,
  output logic [15:0] side_yr,
  output logic [15:0] side_rr,
  output logic [15:0] side_xp,
  output logic [15:0] side_yp,
  output logic [7:0]  side_u,
  output logic [5:0]  side_v,
  output logic        side_last
);

  localparam int RECIPROCAL_BITS   = 2;
  localparam int RECIPROCAL_STAGES = (18 + RECIPROCAL_BITS - 1) / RECIPROCAL_BITS;
  localparam int GAP_BITS          = (INTERVAL > 4) ? 3 : 2;
  localparam int ACC_BITS          = 33;

  // ===============================================================
  // Scale and raster geometry
  // ===============================================================

  logic [1:0]  shift;
  logic [8:0]  half_width;
  logic [6:0]  half_height;
  logic [8:0]  x_span;
  logic [8:0]  y_span;
  logic [7:0]  x_step;
  logic [8:0]  last_column;
  logic [6:0]  last_row;

  assign shift       = 2'(3'd7 - scale_log2);
  assign half_width  = roi_width >> 1;
  assign half_height = roi_height >> 1;
  assign x_span      = half_width << shift;
  assign y_span      = 9'(half_height) << shift;
  assign x_step      = 8'd1 << shift;
  assign last_column = roi_width - 9'd1;
  assign last_row    = roi_height - 7'd1;

  // ===============================================================
  // Pass sequence
  // ===============================================================

  // The accumulators start at the first pixel by a Horner product over
  // the bits of the spans (init steps 0 to 8), then two steps add the
  // x part and the constant term into the row accumulator.
  typedef enum logic [1:0] {IDLE, INIT, RUN} pass_state_t;

  pass_state_t         state;
  logic [3:0]          init_count;
  logic [GAP_BITS-1:0] gap;
  logic [7:0]          issue_u;
  logic [5:0]          issue_v;
  logic                issue;
  logic                issue_row_end;
  logic                issue_last;
  logic                horner;
  logic                combine_first;
  logic                combine_second;
  logic [3:0]          horner_bit;
  logic [15:0]         x_digits;
  logic [15:0]         y_digits;

  assign horner         = (state == INIT) && (init_count <= 4'd8);
  assign combine_first  = (state == INIT) && (init_count == 4'd9);
  assign combine_second = (state == INIT) && (init_count == 4'd10);
  assign horner_bit     = 4'd8 - init_count;
  assign x_digits       = 16'(x_span);
  assign y_digits       = 16'(y_span);

  assign issue_row_end = ({1'b0, issue_u} == last_column);
  assign issue_last    = issue_row_end && ({1'b0, issue_v} == last_row);
  assign issue         = (state == RUN) && (gap == '0) && issue_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      init_count       <= '0;
      gap              <= '0;
      pass_issued_last <= 1'b0;
    end else begin
      pass_issued_last <= issue && issue_last;
      if (pass_start) begin
        state      <= INIT;
        init_count <= '0;
        gap        <= '0;
      end else if (state == INIT) begin
        init_count <= init_count + 4'd1;
        if (combine_second) begin
          state <= RUN;
        end
      end else if (issue) begin
        gap <= GAP_BITS'(INTERVAL - 1);
        if (issue_last) begin
          state <= IDLE;
        end
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_u <= '0;
      issue_v <= '0;
    end else if (issue) begin
      if (issue_row_end) begin
        issue_u <= '0;
        issue_v <= issue_v + 6'd1;
      end else begin
        issue_u <= issue_u + 8'd1;
      end
    end
  end

  // ===============================================================
  // Delayed raster for the numerators
  // ===============================================================

  // Nx and Ny are needed only after the reciprocal, so their
  // accumulators and this second raster step when a pixel leaves it.
  logic                         late_step;
  logic [7:0]                   late_u;
  logic [5:0]                   late_v;
  logic signed [7:0]            late_xq;
  logic signed [8:0]            late_yq;
  logic                         late_row_end;
  logic                         late_last;
  logic [RECIPROCAL_STAGES-1:0] reciprocal_valid;
  logic [RECIPROCAL_STAGES-1:0] reciprocal_ok;

  assign late_step    = reciprocal_valid[RECIPROCAL_STAGES-1];
  assign late_row_end = ({1'b0, late_u} == last_column);
  assign late_last    = late_row_end && ({1'b0, late_v} == last_row);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      late_u  <= '0;
      late_v  <= '0;
      late_xq <= 8'(-x_span);
      late_yq <= -y_span;
    end else if (late_step) begin
      if (late_row_end) begin
        late_u  <= '0;
        late_v  <= late_v + 6'd1;
        late_xq <= 8'(-x_span);
        late_yq <= late_yq + $signed({1'b0, x_step});
      end else begin
        late_u  <= late_u + 8'd1;
        late_xq <= late_xq + $signed(x_step);
      end
    end
  end

  // ===============================================================
  // Numerator and denominator accumulators
  // ===============================================================

  for (genvar i = 0; i < 3; i++) begin : term
    logic signed [ACC_BITS-1:0] pixel_acc;
    logic signed [ACC_BITS-1:0] row_acc;
    logic signed [ACC_BITS-1:0] x_coef;
    logic signed [ACC_BITS-1:0] y_coef;
    logic signed [ACC_BITS-1:0] constant;
    logic signed [ACC_BITS-1:0] column_step;
    logic signed [ACC_BITS-1:0] row_step;
    logic signed [ACC_BITS-1:0] pixel_a;
    logic signed [ACC_BITS-1:0] pixel_b;
    logic signed [ACC_BITS-1:0] row_a;
    logic signed [ACC_BITS-1:0] row_b;
    logic signed [ACC_BITS-1:0] pixel_sum;
    logic signed [ACC_BITS-1:0] row_sum;
    logic                       step;
    logic                       row_end;

    assign x_coef      = ACC_BITS'($signed(homography[3*i]));
    assign y_coef      = ACC_BITS'($signed(homography[3*i+1]));
    assign column_step = x_coef <<< shift;
    assign row_step    = y_coef <<< shift;

    if (i == 2) begin : denominator
      assign constant = ACC_BITS'(1) <<< 27;
      assign step     = issue;
      assign row_end  = issue_row_end;
    end else begin : numerator
      assign constant = ACC_BITS'($signed(homography[3*i+2])) <<< 7;
      assign step     = late_step;
      assign row_end  = late_row_end;
    end

    // adders
    always_comb begin
      if (horner) begin
        pixel_a = pixel_acc <<< 1;
        pixel_b = x_digits[horner_bit] ? -x_coef : '0;
        row_a   = row_acc <<< 1;
        row_b   = y_digits[horner_bit] ? -y_coef : '0;
      end else begin
        pixel_a = pixel_acc;
        pixel_b = column_step;
        row_a   = row_acc;
        row_b   = (combine_first || combine_second) ? pixel_acc : row_step;
      end
    end

    assign pixel_sum = pixel_a + pixel_b;
    assign row_sum   = row_a + row_b;

    always_ff @(posedge clk) begin
      if (pass_start) begin
        pixel_acc <= '0;
        row_acc   <= '0;
      end else if (horner) begin
        pixel_acc <= pixel_sum;
        row_acc   <= row_sum;
      end else if (combine_first) begin
        pixel_acc <= constant;
        row_acc   <= row_sum;
      end else if (combine_second) begin
        pixel_acc <= row_sum;
        row_acc   <= row_sum;
      end else if (step && row_end) begin
        pixel_acc <= row_sum;
        row_acc   <= row_sum;
      end else if (step) begin
        pixel_acc <= pixel_sum;
      end
    end
  end

  // ===============================================================
  // Denominator range and reciprocal
  // ===============================================================

  logic [21:0] denominator;
  logic        denominator_ok;
  logic        divisor_valid;
  logic        divisor_ok;
  logic [16:0] divisor;
  logic [17:0] reciprocal;

  assign denominator    = term[2].pixel_acc[32:11];
  assign denominator_ok = (denominator[21:17] == '0) && (denominator[16:15] != 2'b00);

  always_ff @(posedge clk) begin
    divisor    <= denominator[16:0];
    divisor_ok <= denominator_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divisor_valid <= 1'b0;
    end else begin
      divisor_valid <= issue;
    end
  end

  rpu_reciprocal #(
    .STAGE_BITS (RECIPROCAL_BITS)
  ) u_reciprocal (
    .clk      (clk),
    .divisor  (divisor),
    .quotient (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reciprocal_valid <= '0;
    end else begin
      reciprocal_valid <= {reciprocal_valid[RECIPROCAL_STAGES-2:0], divisor_valid};
    end
  end

  always_ff @(posedge clk) begin
    reciprocal_ok <= {reciprocal_ok[RECIPROCAL_STAGES-2:0], divisor_ok};
  end

  // ===============================================================
  // Products, first half
  // ===============================================================

  logic signed [21:0] nxq;
  logic signed [21:0] nyq;
  logic signed [9:0]  reciprocal_low;
  logic signed [9:0]  reciprocal_high;

  logic                product_valid;
  logic                product_ok;
  logic                product_last;
  logic [7:0]          product_u;
  logic [5:0]          product_v;
  logic [17:0]         product_reciprocal;
  logic signed [30:0]  xp_low;
  logic signed [30:0]  xp_high;
  logic signed [30:0]  yp_low;
  logic signed [30:0]  yp_high;
  logic signed [16:0]  xr_low;
  logic signed [16:0]  xr_high;
  logic signed [17:0]  yr_low;
  logic signed [17:0]  yr_high;

  assign nxq             = term[0].pixel_acc[32:11];
  assign nyq             = term[1].pixel_acc[32:11];
  assign reciprocal_low  = $signed({1'b0, reciprocal[8:0]});
  assign reciprocal_high = $signed({1'b0, reciprocal[17:9]});

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= late_step;
    end
  end

  always_ff @(posedge clk) begin
    product_ok         <= reciprocal_ok[RECIPROCAL_STAGES-1];
    product_last       <= late_last;
    product_u          <= late_u;
    product_v          <= late_v;
    product_reciprocal <= reciprocal;
    xp_low             <= 31'(nxq * reciprocal_low);
    xp_high            <= 31'(nxq * reciprocal_high);
    yp_low             <= 31'(nyq * reciprocal_low);
    yp_high            <= 31'(nyq * reciprocal_high);
    xr_low             <= 17'(late_xq * reciprocal_low);
    xr_high            <= 17'(late_xq * reciprocal_high);
    yr_low             <= 18'(late_yq * reciprocal_low);
    yr_high            <= 18'(late_yq * reciprocal_high);
  end

  // ===============================================================
  // Products, second half
  // ===============================================================

  logic                sum_valid;
  logic                sum_ok;
  logic                sum_last;
  logic [7:0]          sum_u;
  logic [5:0]          sum_v;
  logic [17:0]         sum_reciprocal;
  logic signed [39:0]  xp_full;
  logic signed [39:0]  yp_full;
  logic signed [25:0]  xr_full;
  logic signed [26:0]  yr_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_ok         <= product_ok;
    sum_last       <= product_last;
    sum_u          <= product_u;
    sum_v          <= product_v;
    sum_reciprocal <= product_reciprocal;
    xp_full        <= 40'(xp_low) + (40'(xp_high) <<< 9);
    yp_full        <= 40'(yp_low) + (40'(yp_high) <<< 9);
    xr_full        <= 26'(xr_low) + (26'(xr_high) <<< 9);
    yr_full        <= 27'(yr_low) + (27'(yr_high) <<< 9);
  end

  // ===============================================================
  // Warped coordinate
  // ===============================================================

  logic signed [19:0] x_offset;
  logic signed [19:0] y_offset;
  logic [2:0]         coordinate_shift;
  logic signed [19:0] x_scaled;
  logic signed [19:0] y_scaled;

  assign x_offset         = 20'($signed({1'b0, half_width}) + $signed(origin_dx)) <<< 4;
  assign y_offset         = 20'($signed({1'b0, half_height}) + $signed(origin_dy)) <<< 4;
  assign coordinate_shift = 3'd7 - scale_log2;
  assign x_scaled         = 20'(xp_full >>> (5'd21 + 5'(coordinate_shift)));
  assign y_scaled         = 20'(yp_full >>> (5'd21 + 5'(coordinate_shift)));

  logic               point_valid;
  logic               point_ok;
  logic               point_last;
  logic [7:0]         point_u;
  logic [5:0]         point_v;
  logic signed [19:0] point_x;
  logic signed [19:0] point_y;
  logic [15:0]        point_xr;
  logic [15:0]        point_yr;
  logic [13:0]        point_rr;
  logic [15:0]        point_xp;
  logic [15:0]        point_yp;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    point_ok   <= sum_ok;
    point_last <= sum_last;
    point_u    <= sum_u;
    point_v    <= sum_v;
    point_x    <= x_scaled + x_offset;
    point_y    <= y_scaled + y_offset;
    point_xr   <= 16'(xr_full >>> 11);
    point_yr   <= 16'(yr_full >>> 11);
    point_rr   <= 14'(sum_reciprocal >> 4);
    point_xp   <= 16'(xp_full >>> 20);
    point_yp   <= 16'(yp_full >>> 20);
  end

  // ===============================================================
  // Range check and bank addresses
  // ===============================================================

  logic        inside_x;
  logic        inside_y;
  logic        pixel_ok;
  logic [7:0]  x0;
  logic [5:0]  y0;
  logic [6:0]  even_column;
  logic [13:0] rr;
  logic [4:0]  even_row;

  assign inside_x    = !point_x[19] && (point_x[19:4] <= 16'(roi_width - 9'd2));
  assign inside_y    = !point_y[19] && (point_y[19:4] <= 16'(roi_height - 7'd2));
  assign pixel_ok    = point_ok && inside_x && inside_y;
  assign x0          = point_x[11:4];
  assign y0          = point_y[9:4];
  assign even_column = x0[7:1] + 7'(x0[0]);
  assign even_row    = y0[5:1] + 5'(y0[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= point_valid;
    end
  end

  // Pixels outside the ROI still issue, with word and position 0, so no
  // out-of-range address reaches the macros.
  for (genvar p = 0; p < 4; p++) begin : bank
    logic [6:0] column;
    logic [4:0] row;

    assign column = (p % 2 == 1) ? x0[7:1] : even_column;
    assign row    = (p / 2 == 1) ? y0[5:1] : even_row;

    always_ff @(posedge clk) begin
      cur_addr[p] <= pixel_ok ? {row, column[6:4]} : 8'd0;
      cur_pos[p]  <= pixel_ok ? column[3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    tpl_bank       <= {point_v[0], point_u[0]};
    tpl_addr       <= {point_v[5:1], point_u[7:5]};
    tpl_pos        <= point_u[4:1];
    side_ok        <= pixel_ok;
    side_frac_x    <= point_x[3:0];
    side_frac_y    <= point_y[3:0];
    side_parity_x0 <= point_x[4];
    side_parity_y0 <= point_y[4];
    side_xr        <= point_xr;
    side_yr        <= point_yr;
    rr             <= point_rr;
    side_xp        <= point_xp;
    side_yp        <= point_yp;
    side_u         <= point_u;
    side_v         <= point_v;
    side_last      <= point_last;
  end

  // R is at most 2^17, so the top two bits of rr are always zero.
  assign side_rr    = {2'b00, rr};
  assign side_valid = read_valid;

endmodule
