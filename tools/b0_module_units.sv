// ---------------------------------------------------------------
// b0_module_units.sv  Unit harnesses of the B0 module proofs
// ---------------------------------------------------------------

// Each harness is read twice, around A1's module and around B0's with
// B0_STEPPING defined. The module's ports connect by name, so a port
// that only B0 has takes the harness input that the B0 top drives it
// from. A datapath output leaves the harness as zero in every cycle in
// which its valid bit is low, because B0's stages hold their pixel
// between loads where A1's reload in every cycle. Valid bits and control
// outputs leave as they are.

// ---------------------------------------------------------------
// SRAM wrapper
// ---------------------------------------------------------------

// The macro has no reset. rst is only the job's reset input.
module rpu_b0_proof_sram
  import rpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   ce,
  input  logic                   we,
  input  logic [SRAM_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]      wdata,
  output logic [WORD_W-1:0]      rdata
);

`ifdef B0_STEPPING
  rpu_sram u_unit (
    .test_enable (scan_en),
    .*
  );
`else
  rpu_sram u_unit (.*);
`endif

endmodule

// ---------------------------------------------------------------
// Bank select
// ---------------------------------------------------------------

// The sampler takes the pixels in the cycle after word_valid, which the
// frame store raises in the read cycle of an access.
module rpu_b0_proof_bank_select
  import rpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               word_valid,
  input  logic               current_is_b,
  input  logic [POS_W-1:0]   cur_pos,
  input  logic [POS_W-1:0]   tpl_pos,
  input  logic [WORD_W-1:0]  rdata_a,
  input  logic [WORD_W-1:0]  rdata_b,
  output logic               pixel_valid,
  output logic [PIXEL_W-1:0] qualified_cur_pixel,
  output logic [PIXEL_W-1:0] qualified_tpl_pixel
);

  logic [PIXEL_W-1:0] cur_pixel;
  logic [PIXEL_W-1:0] tpl_pixel;

  rpu_bank_select u_unit (.*);

  always_ff @(posedge clk) begin
    pixel_valid <= word_valid;
  end

  assign qualified_cur_pixel = pixel_valid ? cur_pixel : '0;
  assign qualified_tpl_pixel = pixel_valid ? tpl_pixel : '0;

endmodule

// ---------------------------------------------------------------
// Reciprocal
// ---------------------------------------------------------------

// A1's warp delays the divisor's valid and range bits beside the
// reciprocal, and B0 moves these two delay lines into it. The A1 side
// carries them here, as A1's warp writes them.
module rpu_b0_proof_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        divisor_valid,
  input  logic        divisor_ok,
  input  logic [16:0] divisor,
  output logic        quotient_valid,
  output logic        qualified_quotient_ok,
  output logic [17:0] qualified_quotient
);

  logic        quotient_ok;
  logic [17:0] quotient;

`ifdef B0_STEPPING
  rpu_reciprocal #(
    .STAGE_BITS (2)
  ) u_unit (.*);
`else
  localparam int STAGES = 9;

  logic [STAGES-1:0] valid_delay;
  logic [STAGES-1:0] ok_delay;

  rpu_reciprocal #(
    .STAGE_BITS (2)
  ) u_unit (
    .clk      (clk),
    .divisor  (divisor),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STAGES-2:0], divisor_valid};
    end
  end

  always_ff @(posedge clk) begin
    ok_delay <= {ok_delay[STAGES-2:0], divisor_ok};
  end

  assign quotient_valid = valid_delay[STAGES-1];
  assign quotient_ok    = ok_delay[STAGES-1];
`endif

  assign qualified_quotient_ok = quotient_valid ? quotient_ok : 1'b0;
  assign qualified_quotient    = quotient_valid ? quotient : '0;

endmodule

// ---------------------------------------------------------------
// Accumulator lane
// ---------------------------------------------------------------

// The term table depends on LANE, so the first lane and the last are
// proved, each on its own.
module rpu_b0_proof_lane
  import rpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              gate_open,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0] bus_j,
  input  logic [J_COUNT:0][OPERAND_W-1:0]   bus_right,
  input  logic                              phase_valid,
  input  logic [$clog2(INTERVAL)-1:0]       phase,
  input  logic                              drain_shift,
  input  logic                              drain_rotate,
  input  logic signed [SUM_W-1:0]           chain_in,
  output logic signed [SUM_W-1:0]           head
);

`ifdef PROOF_LAST_LANE
  localparam int LANE = LANES - 1;
`else
  localparam int LANE = 0;
`endif

  rpu_accumulator_lane #(
    .LANE (LANE)
  ) u_unit (.*);

endmodule

// ---------------------------------------------------------------
// Accumulator
// ---------------------------------------------------------------

// The lanes are boxes here and proved on their own. The operand bus
// loads on the same condition in both designs, so the lanes' pins are
// compared in every cycle.
module rpu_b0_proof_accumulator
  import rpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              gate_open,
  input  logic                              accumulate_enable,
  input  logic                              op_valid,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0] op_j,
  input  logic [J_COUNT-1:0][OPERAND_W-1:0] op_wj,
  input  logic [OPERAND_W-1:0]              op_wr,
  input  logic                              op_last,
  output logic                              sums_ready,
  input  logic                              drain_start,
  output logic                              sum_valid,
  output logic signed [SUM_W-1:0]           qualified_sum_data
);

  logic signed [SUM_W-1:0] sum_data;

  rpu_accumulator u_unit (.*);

  assign qualified_sum_data = sum_valid ? sum_data : '0;

endmodule

// ---------------------------------------------------------------
// Frame store
// ---------------------------------------------------------------

// The sampler takes the pixels of a request FS_LATENCY cycles after
// read_valid, behind a valid delay that the reset clears, and the
// template pixel only from the bank that tpl_bank named.
module rpu_b0_proof_frame_store
  import rpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   current_set,
  input  logic                   read_valid,
  input  logic [SRAM_ADDR_W-1:0] cur_addr [BANKS],
  input  logic [POS_W-1:0]       cur_pos [BANKS],
  input  logic [1:0]             tpl_bank,
  input  logic [SRAM_ADDR_W-1:0] tpl_addr,
  input  logic [POS_W-1:0]       tpl_pos,
  input  logic                   wr_valid_even,
  input  logic                   wr_valid_odd,
  input  logic [SRAM_ADDR_W-1:0] wr_addr,
  input  logic                   wr_row_parity,
  input  logic [WORD_W-1:0]      wr_data_even,
  input  logic [WORD_W-1:0]      wr_data_odd,
  output logic                   pixel_valid,
  output logic [PIXEL_W-1:0]     qualified_cur_pixel [BANKS],
  output logic [PIXEL_W-1:0]     qualified_tpl_pixel [BANKS]
);

  logic [PIXEL_W-1:0]    cur_pixel [BANKS];
  logic [PIXEL_W-1:0]    tpl_pixel [BANKS];
  logic [FS_LATENCY-1:0] valid_delay;
  logic [1:0]            bank_delay [FS_LATENCY];

  rpu_frame_store u_unit (.*);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FS_LATENCY-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[0] <= tpl_bank;
    for (int i = 1; i < FS_LATENCY; i++) begin
      bank_delay[i] <= bank_delay[i-1];
    end
  end

  assign pixel_valid = valid_delay[FS_LATENCY-1];

  for (genvar p = 0; p < BANKS; p++) begin : banks
    assign qualified_cur_pixel[p] = pixel_valid ? cur_pixel[p] : '0;
    assign qualified_tpl_pixel[p] = (pixel_valid && bank_delay[FS_LATENCY-1] == 2'(p)) ? tpl_pixel[p] : '0;
  end

endmodule

// ---------------------------------------------------------------
// Jacobian stage
// ---------------------------------------------------------------

module rpu_b0_proof_jacobian (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [15:0]        threshold,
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
  output logic               op_valid,
  output logic [16:0]        qualified_op_j [8],
  output logic [16:0]        qualified_op_wj [8],
  output logic [16:0]        qualified_op_wr,
  output logic               qualified_op_last,
  output logic               qualified_op_saturated,
  output logic               px_valid,
  output logic               qualified_px_ok,
  output logic signed [16:0] qualified_px_residual,
  output logic signed [13:0] qualified_px_grad_x,
  output logic signed [13:0] qualified_px_grad_y,
  output logic [7:0]         qualified_px_u,
  output logic [5:0]         qualified_px_v,
  output logic               qualified_px_last
);

  logic [16:0]        op_j [8];
  logic [16:0]        op_wj [8];
  logic [16:0]        op_wr;
  logic               op_last;
  logic               op_saturated;
  logic               px_ok;
  logic signed [16:0] px_residual;
  logic signed [13:0] px_grad_x;
  logic signed [13:0] px_grad_y;
  logic [7:0]         px_u;
  logic [5:0]         px_v;
  logic               px_last;

  rpu_jacobian u_unit (.*);

  for (genvar i = 0; i < 8; i++) begin : terms
    assign qualified_op_j[i]  = op_valid ? op_j[i] : '0;
    assign qualified_op_wj[i] = op_valid ? op_wj[i] : '0;
  end

  assign qualified_op_wr        = op_valid ? op_wr : '0;
  assign qualified_op_last      = op_valid ? op_last : 1'b0;
  assign qualified_op_saturated = op_valid ? op_saturated : 1'b0;

  assign qualified_px_ok       = px_valid ? px_ok : 1'b0;
  assign qualified_px_residual = px_valid ? px_residual : '0;
  assign qualified_px_grad_x   = px_valid ? px_grad_x : '0;
  assign qualified_px_grad_y   = px_valid ? px_grad_y : '0;
  assign qualified_px_u        = px_valid ? px_u : '0;
  assign qualified_px_v        = px_valid ? px_v : '0;
  assign qualified_px_last     = px_valid ? px_last : 1'b0;

endmodule

// ---------------------------------------------------------------
// Sampler
// ---------------------------------------------------------------

module rpu_b0_proof_sampler (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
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
  input  logic [7:0]         cur_pixel [4],
  input  logic [7:0]         tpl_pixel [4],
  output logic               sample_valid,
  output logic               qualified_sample_ok,
  output logic signed [13:0] qualified_sample_grad_x,
  output logic signed [13:0] qualified_sample_grad_y,
  output logic signed [16:0] qualified_sample_residual,
  output logic [15:0]        qualified_sample_xr,
  output logic [15:0]        qualified_sample_yr,
  output logic [15:0]        qualified_sample_rr,
  output logic [15:0]        qualified_sample_xp,
  output logic [15:0]        qualified_sample_yp,
  output logic [7:0]         qualified_sample_u,
  output logic [5:0]         qualified_sample_v,
  output logic               qualified_sample_last
);

  logic               sample_ok;
  logic signed [13:0] sample_grad_x;
  logic signed [13:0] sample_grad_y;
  logic signed [16:0] sample_residual;
  logic [15:0]        sample_xr;
  logic [15:0]        sample_yr;
  logic [15:0]        sample_rr;
  logic [15:0]        sample_xp;
  logic [15:0]        sample_yp;
  logic [7:0]         sample_u;
  logic [5:0]         sample_v;
  logic               sample_last;

  rpu_sampler u_unit (.*);

  assign qualified_sample_ok       = sample_valid ? sample_ok : 1'b0;
  assign qualified_sample_grad_x   = sample_valid ? sample_grad_x : '0;
  assign qualified_sample_grad_y   = sample_valid ? sample_grad_y : '0;
  assign qualified_sample_residual = sample_valid ? sample_residual : '0;
  assign qualified_sample_xr       = sample_valid ? sample_xr : '0;
  assign qualified_sample_yr       = sample_valid ? sample_yr : '0;
  assign qualified_sample_rr       = sample_valid ? sample_rr : '0;
  assign qualified_sample_xp       = sample_valid ? sample_xp : '0;
  assign qualified_sample_yp       = sample_valid ? sample_yp : '0;
  assign qualified_sample_u        = sample_valid ? sample_u : '0;
  assign qualified_sample_v        = sample_valid ? sample_v : '0;
  assign qualified_sample_last     = sample_valid ? sample_last : 1'b0;

endmodule

// ---------------------------------------------------------------
// Stream ingest
// ---------------------------------------------------------------

// The frame store takes the write address and words only with a write
// valid, and both valids are the same register. The sequencer takes the
// frame registers only in its LOAD state, which it enters while
// frame_pending is high, and no beat is taken while a frame is pending.
// Until the first size word the size registers hold their power-up
// value, so they leave the harness behind frame_pending too.
module rpu_b0_proof_ingest
  import rpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        pix_reset,
  input  logic                        scan_en,
  input  logic                        fifo_valid,
  input  logic [S_DATA_W-1:0]         fifo_data,
  input  logic                        fifo_last,
  input  logic                        fifo_user,
  output logic                        fifo_read,
  input  logic                        ingest_allowed,
  input  logic                        frame_start,
  output logic                        frame_done,
  output logic                        frame_pending,
  output logic                        frame_dropped,
  output logic [WIDTH_W-1:0]          qualified_cfg_width,
  output logic [HEIGHT_W-1:0]         qualified_cfg_height,
  output logic [SCALE_W-1:0]          qualified_cfg_scale_log2,
  output logic signed [OFFSET_W-1:0]  qualified_cfg_origin_dx,
  output logic signed [OFFSET_W-1:0]  qualified_cfg_origin_dy,
  output logic [H_W-1:0]              qualified_cfg_h_predicted [H_COUNT],
  output logic [FIELD_W-1:0]          qualified_cfg_foe_x,
  output logic [FIELD_W-1:0]          qualified_cfg_foe_y,
  output logic [FIELD_W-1:0]          qualified_cfg_threshold,
  output logic [FIELD_W-1:0]          qualified_cfg_camera_height,
  output logic                        cfg_no_template,
  output logic                        wr_valid_even,
  output logic                        wr_valid_odd,
  output logic [SRAM_ADDR_W-1:0]      qualified_wr_addr,
  output logic                        qualified_wr_row_parity,
  output logic [WORD_W-1:0]           qualified_wr_data_even,
  output logic [WORD_W-1:0]           qualified_wr_data_odd
);

  logic [WIDTH_W-1:0]         cfg_width;
  logic [HEIGHT_W-1:0]        cfg_height;
  logic [SCALE_W-1:0]         cfg_scale_log2;
  logic signed [OFFSET_W-1:0] cfg_origin_dx;
  logic signed [OFFSET_W-1:0] cfg_origin_dy;
  logic [H_W-1:0]             cfg_h_predicted [H_COUNT];
  logic [FIELD_W-1:0]         cfg_foe_x;
  logic [FIELD_W-1:0]         cfg_foe_y;
  logic [FIELD_W-1:0]         cfg_threshold;
  logic [FIELD_W-1:0]         cfg_camera_height;
  logic [SRAM_ADDR_W-1:0]     wr_addr;
  logic                       wr_row_parity;
  logic [WORD_W-1:0]          wr_data_even;
  logic [WORD_W-1:0]          wr_data_odd;

  rpu_ingest u_unit (.*);

  assign qualified_cfg_width         = frame_pending ? cfg_width : '0;
  assign qualified_cfg_height        = frame_pending ? cfg_height : '0;
  assign qualified_cfg_scale_log2    = frame_pending ? cfg_scale_log2 : '0;
  assign qualified_cfg_origin_dx     = frame_pending ? cfg_origin_dx : '0;
  assign qualified_cfg_origin_dy     = frame_pending ? cfg_origin_dy : '0;
  assign qualified_cfg_foe_x         = frame_pending ? cfg_foe_x : '0;
  assign qualified_cfg_foe_y         = frame_pending ? cfg_foe_y : '0;
  assign qualified_cfg_threshold     = frame_pending ? cfg_threshold : '0;
  assign qualified_cfg_camera_height = frame_pending ? cfg_camera_height : '0;

  for (genvar i = 0; i < H_COUNT; i++) begin : elements
    assign qualified_cfg_h_predicted[i] = frame_pending ? cfg_h_predicted[i] : '0;
  end

  assign qualified_wr_addr       = wr_valid_even ? wr_addr : '0;
  assign qualified_wr_row_parity = wr_valid_even ? wr_row_parity : 1'b0;
  assign qualified_wr_data_even  = wr_valid_even ? wr_data_even : '0;
  assign qualified_wr_data_odd   = wr_valid_odd ? wr_data_odd : '0;

endmodule

// ---------------------------------------------------------------
// Warp generator
// ---------------------------------------------------------------

// The side band's valid is read_valid, and the sequencer also takes
// side_last only with read_valid.
module rpu_b0_proof_warp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        issue_enable,
  output logic        pass_issued_last,
  input  logic [8:0]  roi_width,
  input  logic [6:0]  roi_height,
  input  logic [2:0]  scale_log2,
  input  logic [6:0]  origin_dx,
  input  logic [6:0]  origin_dy,
  input  logic [23:0] homography [8],
  output logic        read_valid,
  output logic [7:0]  qualified_cur_addr [4],
  output logic [3:0]  qualified_cur_pos [4],
  output logic [1:0]  qualified_tpl_bank,
  output logic [7:0]  qualified_tpl_addr,
  output logic [3:0]  qualified_tpl_pos,
  output logic        side_valid,
  output logic        qualified_side_ok,
  output logic [3:0]  qualified_side_frac_x,
  output logic [3:0]  qualified_side_frac_y,
  output logic        qualified_side_parity_x0,
  output logic        qualified_side_parity_y0,
  output logic [15:0] qualified_side_xr,
  output logic [15:0] qualified_side_yr,
  output logic [15:0] qualified_side_rr,
  output logic [15:0] qualified_side_xp,
  output logic [15:0] qualified_side_yp,
  output logic [7:0]  qualified_side_u,
  output logic [5:0]  qualified_side_v,
  output logic        qualified_side_last
);

  logic [7:0]  cur_addr [4];
  logic [3:0]  cur_pos [4];
  logic [1:0]  tpl_bank;
  logic [7:0]  tpl_addr;
  logic [3:0]  tpl_pos;
  logic        side_ok;
  logic [3:0]  side_frac_x;
  logic [3:0]  side_frac_y;
  logic        side_parity_x0;
  logic        side_parity_y0;
  logic [15:0] side_xr;
  logic [15:0] side_yr;
  logic [15:0] side_rr;
  logic [15:0] side_xp;
  logic [15:0] side_yp;
  logic [7:0]  side_u;
  logic [5:0]  side_v;
  logic        side_last;

  rpu_warp u_unit (.*);

  for (genvar p = 0; p < 4; p++) begin : banks
    assign qualified_cur_addr[p] = read_valid ? cur_addr[p] : '0;
    assign qualified_cur_pos[p]  = read_valid ? cur_pos[p] : '0;
  end

  assign qualified_tpl_bank       = read_valid ? tpl_bank : '0;
  assign qualified_tpl_addr       = read_valid ? tpl_addr : '0;
  assign qualified_tpl_pos        = read_valid ? tpl_pos : '0;
  assign qualified_side_ok        = side_valid ? side_ok : 1'b0;
  assign qualified_side_frac_x    = side_valid ? side_frac_x : '0;
  assign qualified_side_frac_y    = side_valid ? side_frac_y : '0;
  assign qualified_side_parity_x0 = side_valid ? side_parity_x0 : 1'b0;
  assign qualified_side_parity_y0 = side_valid ? side_parity_y0 : 1'b0;
  assign qualified_side_xr        = side_valid ? side_xr : '0;
  assign qualified_side_yr        = side_valid ? side_yr : '0;
  assign qualified_side_rr        = side_valid ? side_rr : '0;
  assign qualified_side_xp        = side_valid ? side_xp : '0;
  assign qualified_side_yp        = side_valid ? side_yp : '0;
  assign qualified_side_u         = side_valid ? side_u : '0;
  assign qualified_side_v         = side_valid ? side_v : '0;
  assign qualified_side_last      = side_valid ? side_last : 1'b0;

endmodule
