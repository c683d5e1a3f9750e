// ---------------------------------------------------------------
// rpu.sv  Road-plane homography and parallax unit
// ---------------------------------------------------------------

module rpu
  import rpu_pkg::*;
(
  // Input stream
  input  logic [S_DATA_W-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tuser,
  output logic                s_axis_tready,

  // Output stream
  output logic [M_DATA_W-1:0] m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  output logic                m_axis_tuser,
  input  logic                m_axis_tready,

  // Clocks and resets
  input  logic                clk_core,
  input  logic                clk_pix,
  input  logic                rst_core_n,
  input  logic                rst_pix_n,

  // Test
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // ---------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------

  // Resets
  logic core_rst_n;
  logic pix_rst_n;
  logic core_rst_pix_n;
  logic pix_rst_core_n;
  logic rst;
  logic pix_reset_copy;
  logic pix_reset;

  // Input FIFO
  logic                fifo_valid;
  logic [S_DATA_W-1:0] fifo_data;
  logic                fifo_last;
  logic                fifo_user;
  logic                fifo_config_waiting;
  logic                fifo_read;

  // Ingest
  logic                       ingest_allowed;
  logic                       frame_start;
  logic                       frame_done;
  logic                       frame_pending;
  logic                       frame_dropped;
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
  logic                       cfg_no_template;
  logic                       wr_valid_even;
  logic                       wr_valid_odd;
  logic [SRAM_ADDR_W-1:0]     wr_addr;
  logic                       wr_row_parity;
  logic [WORD_W-1:0]          wr_data_even;
  logic [WORD_W-1:0]          wr_data_odd;

  // Sequencer
  logic                       current_set;
  logic [WIDTH_W-1:0]         roi_width;
  logic [HEIGHT_W-1:0]        roi_height;
  logic [SCALE_W-1:0]         scale_log2;
  logic signed [OFFSET_W-1:0] origin_dx;
  logic signed [OFFSET_W-1:0] origin_dy;
  logic [H_W-1:0]             h_predicted [H_COUNT];
  logic [FIELD_W-1:0]         foe_x;
  logic [FIELD_W-1:0]         foe_y;
  logic [FIELD_W-1:0]         threshold;
  logic [FIELD_W-1:0]         camera_height;
  logic                       h_load;
  logic                       pass_start;
  logic                       pass_final;
  logic                       issue_enable;
  logic                       accumulate_enable;
  logic                       pass_issued_last;
  logic                       sums_ready;
  logic                       drain_start;
  logic                       solve_done;
  logic                       output_credit;
  logic                       leading_idle;
  logic                       send_leading;
  logic                       leading_no_template;
  logic                       leading_jacobian_sat;
  logic [SOLVE_CYCLES_W-1:0]  leading_solve_cycles;
  logic                       gate_open_lanes;
  logic                       gate_open_solver;
  logic                       gate_open_parallax;
  logic                       gate_open_egress;

  // Warp
  logic [H_W-1:0]         homography [H_COUNT];
  logic                   read_valid;
  logic [SRAM_ADDR_W-1:0] cur_addr [BANKS];
  logic [POS_W-1:0]       cur_pos [BANKS];
  logic [1:0]             tpl_bank;
  logic [SRAM_ADDR_W-1:0] tpl_addr;
  logic [POS_W-1:0]       tpl_pos;
  logic                   side_valid;
  logic                   side_ok;
  logic [FRAC_W-1:0]      side_frac_x;
  logic [FRAC_W-1:0]      side_frac_y;
  logic                   side_parity_x0;
  logic                   side_parity_y0;
  logic [COORD_W-1:0]     side_xr;
  logic [COORD_W-1:0]     side_yr;
  logic [COORD_W-1:0]     side_rr;
  logic [COORD_W-1:0]     side_xp;
  logic [COORD_W-1:0]     side_yp;
  logic [U_W-1:0]         side_u;
  logic [V_W-1:0]         side_v;
  logic                   side_last;

  // Frame store
  logic [PIXEL_W-1:0] cur_pixel [BANKS];
  logic [PIXEL_W-1:0] tpl_pixel [BANKS];

  // Sampler
  logic                         sample_valid;
  logic                         sample_ok;
  logic signed [GRAD_W-1:0]     sample_grad_x;
  logic signed [GRAD_W-1:0]     sample_grad_y;
  logic signed [RESIDUAL_W-1:0] sample_residual;
  logic [COORD_W-1:0]           sample_xr;
  logic [COORD_W-1:0]           sample_yr;
  logic [COORD_W-1:0]           sample_rr;
  logic [COORD_W-1:0]           sample_xp;
  logic [COORD_W-1:0]           sample_yp;
  logic [U_W-1:0]               sample_u;
  logic [V_W-1:0]               sample_v;
  logic                         sample_last;

  // Residual and Jacobian
  logic                         op_valid;
  logic [OPERAND_W-1:0]         op_j [J_COUNT];
  logic [OPERAND_W-1:0]         op_wj [J_COUNT];
  logic [OPERAND_W-1:0]         op_wr;
  logic                         op_last;
  logic                         op_saturated;
  logic                         px_valid;
  logic                         px_ok;
  logic signed [RESIDUAL_W-1:0] px_residual;
  logic signed [GRAD_W-1:0]     px_grad_x;
  logic signed [GRAD_W-1:0]     px_grad_y;
  logic [U_W-1:0]               px_u;
  logic [V_W-1:0]               px_v;
  logic                         px_last;

  // Accumulator and solver
  logic                        sum_valid;
  logic [SUM_W-1:0]            sum_data;
  logic                        update_saturated;
  logic                        solve_floor;
  logic [H_COUNT-1:0][H_W-1:0]       h_predicted_bus;
  logic [H_COUNT-1:0][H_W-1:0]       homography_bus;
  logic [J_COUNT-1:0][OPERAND_W-1:0] op_j_bus;
  logic [J_COUNT-1:0][OPERAND_W-1:0] op_wj_bus;

  // Parallax
  logic                    height_valid;
  logic [HEIGHT_OUT_W-1:0] height;
  logic                    height_last;

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------

  // The chains are stitched after placement
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  rpu_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rpu_reset_sync u_reset_sync_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_rst_n)
  );

  // Each domain's reset also empties the other side of the input FIFO
  rpu_reset_sync u_reset_copy_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_pix_n)
  );

  rpu_reset_sync u_reset_copy_core (
    .clk       (clk_core),
    .rst_n_in  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_rst_core_n)
  );

  assign rst           = !core_rst_n;
  assign pix_reset_copy = !pix_rst_core_n;

  // The core domain keeps running through a pixel reset, so its users
  // take that reset as data, synchronized to clk_core, and never from
  // the copy's asynchronous assertion.
  rpu_sync u_pix_reset_sync (
    .clk (clk_core),
    .d   (pix_reset_copy),
    .q   (pix_reset)
  );

  // ---------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------

  rpu_input_fifo u_input_fifo (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .rst_core_n     (rst_core_n),
    .pix_rst_n      (pix_rst_n),
    .core_rst_pix_n (core_rst_pix_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .pix_reset      (pix_reset),
    .out_valid      (fifo_valid),
    .out_data       (fifo_data),
    .out_last       (fifo_last),
    .out_user       (fifo_user),
    .config_waiting (fifo_config_waiting),
    .read           (fifo_read)
  );

  // ---------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------

  rpu_ingest u_ingest (
    .clk               (clk_core),
    .rst               (rst),
    .pix_reset         (pix_reset),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_last         (fifo_last),
    .fifo_user         (fifo_user),
    .fifo_config       (fifo_config_waiting),
    .fifo_read         (fifo_read),
    .ingest_allowed    (ingest_allowed),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .frame_pending     (frame_pending),
    .frame_dropped     (frame_dropped),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_scale_log2    (cfg_scale_log2),
    .cfg_origin_dx     (cfg_origin_dx),
    .cfg_origin_dy     (cfg_origin_dy),
    .cfg_h_predicted   (cfg_h_predicted),
    .cfg_foe_x         (cfg_foe_x),
    .cfg_foe_y         (cfg_foe_y),
    .cfg_threshold     (cfg_threshold),
    .cfg_camera_height (cfg_camera_height),
    .cfg_no_template   (cfg_no_template),
    .wr_valid_even     (wr_valid_even),
    .wr_valid_odd      (wr_valid_odd),
    .wr_addr           (wr_addr),
    .wr_row_parity     (wr_row_parity),
    .wr_data_even      (wr_data_even),
    .wr_data_odd       (wr_data_odd)
  );

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  rpu_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst                  (rst),
    .frame_done           (frame_done),
    .frame_pending        (frame_pending),
    .frame_start          (frame_start),
    .ingest_allowed       (ingest_allowed),
    .current_set          (current_set),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_scale_log2       (cfg_scale_log2),
    .cfg_origin_dx        (cfg_origin_dx),
    .cfg_origin_dy        (cfg_origin_dy),
    .cfg_h_predicted      (cfg_h_predicted),
    .cfg_foe_x            (cfg_foe_x),
    .cfg_foe_y            (cfg_foe_y),
    .cfg_threshold        (cfg_threshold),
    .cfg_camera_height    (cfg_camera_height),
    .cfg_no_template      (cfg_no_template),
    .roi_width            (roi_width),
    .roi_height           (roi_height),
    .scale_log2           (scale_log2),
    .origin_dx            (origin_dx),
    .origin_dy            (origin_dy),
    .h_predicted          (h_predicted),
    .foe_x                (foe_x),
    .foe_y                (foe_y),
    .threshold            (threshold),
    .camera_height        (camera_height),
    .h_load               (h_load),
    .pass_start           (pass_start),
    .pass_final           (pass_final),
    .issue_enable         (issue_enable),
    .accumulate_enable    (accumulate_enable),
    .pass_issued_last     (pass_issued_last),
    .read_valid           (read_valid),
    .read_last            (side_last),
    .sums_ready           (sums_ready),
    .drain_start          (drain_start),
    .solve_done           (solve_done),
    .op_valid             (op_valid),
    .op_saturated         (op_saturated),
    .height_valid         (height_valid),
    .height_last          (height_last),
    .output_credit        (output_credit),
    .leading_idle         (leading_idle),
    .send_leading         (send_leading),
    .leading_no_template  (leading_no_template),
    .leading_jacobian_sat (leading_jacobian_sat),
    .leading_solve_cycles (leading_solve_cycles),
    .gate_open_lanes      (gate_open_lanes),
    .gate_open_solver     (gate_open_solver),
    .gate_open_parallax   (gate_open_parallax),
    .gate_open_egress     (gate_open_egress)
  );

  // ---------------------------------------------------------------
  // Warp
  // ---------------------------------------------------------------

  rpu_warp u_warp (
    .clk              (clk_core),
    .rst              (rst),
    .pass_start       (pass_start),
    .issue_enable     (issue_enable),
    .pass_issued_last (pass_issued_last),
    .roi_width        (roi_width),
    .roi_height       (roi_height),
    .scale_log2       (scale_log2),
    .origin_dx        (origin_dx),
    .origin_dy        (origin_dy),
    .homography       (homography),
    .read_valid       (read_valid),
    .cur_addr         (cur_addr),
    .cur_pos          (cur_pos),
    .tpl_bank         (tpl_bank),
    .tpl_addr         (tpl_addr),
    .tpl_pos          (tpl_pos),
    .side_valid       (side_valid),
    .side_ok          (side_ok),
    .side_frac_x      (side_frac_x),
    .side_frac_y      (side_frac_y),
    .side_parity_x0   (side_parity_x0),
    .side_parity_y0   (side_parity_y0),
    .side_xr          (side_xr),
    .side_yr          (side_yr),
    .side_rr          (side_rr),
    .side_xp          (side_xp),
    .side_yp          (side_yp),
    .side_u           (side_u),
    .side_v           (side_v),
    .side_last        (side_last)
  );

  // ---------------------------------------------------------------
  // Frame store
  // ---------------------------------------------------------------

  rpu_frame_store u_frame_store (
    .clk           (clk_core),
    .rst           (rst),
    .current_set   (current_set),
    .read_valid    (read_valid),
    .cur_addr      (cur_addr),
    .cur_pos       (cur_pos),
    .tpl_bank      (tpl_bank),
    .tpl_addr      (tpl_addr),
    .tpl_pos       (tpl_pos),
    .wr_valid_even (wr_valid_even),
    .wr_valid_odd  (wr_valid_odd),
    .wr_addr       (wr_addr),
    .wr_row_parity (wr_row_parity),
    .wr_data_even  (wr_data_even),
    .wr_data_odd   (wr_data_odd),
    .cur_pixel     (cur_pixel),
    .tpl_pixel     (tpl_pixel)
  );

  // ---------------------------------------------------------------
  // Sampler
  // ---------------------------------------------------------------

  rpu_sampler u_sampler (
    .clk             (clk_core),
    .rst             (rst),
    .side_valid      (side_valid),
    .side_ok         (side_ok),
    .side_frac_x     (side_frac_x),
    .side_frac_y     (side_frac_y),
    .side_parity_x0  (side_parity_x0),
    .side_parity_y0  (side_parity_y0),
    .side_xr         (side_xr),
    .side_yr         (side_yr),
    .side_rr         (side_rr),
    .side_xp         (side_xp),
    .side_yp         (side_yp),
    .side_u          (side_u),
    .side_v          (side_v),
    .side_last       (side_last),
    .cur_pixel       (cur_pixel),
    .tpl_pixel       (tpl_pixel),
    .sample_valid    (sample_valid),
    .sample_ok       (sample_ok),
    .sample_grad_x   (sample_grad_x),
    .sample_grad_y   (sample_grad_y),
    .sample_residual (sample_residual),
    .sample_xr       (sample_xr),
    .sample_yr       (sample_yr),
    .sample_rr       (sample_rr),
    .sample_xp       (sample_xp),
    .sample_yp       (sample_yp),
    .sample_u        (sample_u),
    .sample_v        (sample_v),
    .sample_last     (sample_last)
  );

  // ---------------------------------------------------------------
  // Residual and Jacobian
  // ---------------------------------------------------------------

  rpu_jacobian u_jacobian (
    .clk             (clk_core),
    .rst             (rst),
    .threshold       (threshold),
    .sample_valid    (sample_valid),
    .sample_ok       (sample_ok),
    .sample_grad_x   (sample_grad_x),
    .sample_grad_y   (sample_grad_y),
    .sample_residual (sample_residual),
    .sample_xr       (sample_xr),
    .sample_yr       (sample_yr),
    .sample_rr       (sample_rr),
    .sample_xp       (sample_xp),
    .sample_yp       (sample_yp),
    .sample_u        (sample_u),
    .sample_v        (sample_v),
    .sample_last     (sample_last),
    .op_valid        (op_valid),
    .op_j            (op_j),
    .op_wj           (op_wj),
    .op_wr           (op_wr),
    .op_last         (op_last),
    .op_saturated    (op_saturated),
    .px_valid        (px_valid),
    .px_ok           (px_ok),
    .px_residual     (px_residual),
    .px_grad_x       (px_grad_x),
    .px_grad_y       (px_grad_y),
    .px_u            (px_u),
    .px_v            (px_v),
    .px_last         (px_last)
  );

  // ---------------------------------------------------------------
  // Accumulator and solver
  // ---------------------------------------------------------------

  // The accumulator and solver take their arrays as packed buses
  for (genvar i = 0; i < H_COUNT; i++) begin : elements
    assign h_predicted_bus[i] = h_predicted[i];
    assign homography[i]      = homography_bus[i];
  end

  for (genvar i = 0; i < J_COUNT; i++) begin : operands
    assign op_j_bus[i]  = op_j[i];
    assign op_wj_bus[i] = op_wj[i];
  end

  rpu_accumulator u_accumulator (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .gate_open         (gate_open_lanes),
    .accumulate_enable (accumulate_enable),
    .op_valid          (op_valid),
    .op_j              (op_j_bus),
    .op_wj             (op_wj_bus),
    .op_wr             (op_wr),
    .op_last           (op_last),
    .drain_start       (drain_start),
    .sums_ready        (sums_ready),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data)
  );

  rpu_solver u_solver (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .gate_open        (gate_open_solver),
    .scale_log2       (scale_log2),
    .h_load           (h_load),
    .h_predicted      (h_predicted_bus),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .homography       (homography_bus),
    .solve_done       (solve_done),
    .update_saturated (update_saturated),
    .solve_floor      (solve_floor)
  );

  // ---------------------------------------------------------------
  // Parallax
  // ---------------------------------------------------------------

  rpu_parallax u_parallax (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .gate_open     (gate_open_parallax),
    .foe_x         (foe_x),
    .foe_y         (foe_y),
    .camera_height (camera_height),
    .px_valid      (px_valid),
    .px_ok         (px_ok),
    .px_residual   (px_residual),
    .px_grad_x     (px_grad_x),
    .px_grad_y     (px_grad_y),
    .px_u          (px_u),
    .px_v          (px_v),
    .px_last       (px_last),
    .height_valid  (height_valid),
    .height        (height),
    .height_last   (height_last)
  );

  // ---------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------

  rpu_egress u_egress (
    .clk                  (clk_core),
    .rst                  (rst),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .gate_open            (gate_open_egress),
    .send_leading         (send_leading),
    .leading_no_template  (leading_no_template),
    .leading_jacobian_sat (leading_jacobian_sat),
    .leading_update_sat   (update_saturated),
    .leading_solve_floor  (solve_floor),
    .leading_solve_cycles (leading_solve_cycles),
    .homography           (homography),
    .frame_dropped        (frame_dropped),
    .leading_idle         (leading_idle),
    .pass_final           (pass_final),
    .read_valid           (read_valid),
    .height_valid         (height_valid),
    .height               (height),
    .height_last          (height_last),
    .output_credit        (output_credit),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tready        (m_axis_tready)
  );

endmodule
