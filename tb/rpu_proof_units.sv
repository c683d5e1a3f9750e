// ---------------------------------------------------------------
// rpu_proof_units.sv  Unit harnesses for the mutant equivalence proofs
// ---------------------------------------------------------------

// Each harness drives one unit as the block does: its rst comes from
// the core reset synchronizer, and the inputs and outputs that the proof
// restricts are modelled on the RTL around the unit in rpu. All other
// inputs are free. The proofs compare a harness around the unit with the
// same harness around a mutated copy of it.

// ---------------------------------------------------------------
// Solver
// ---------------------------------------------------------------

// The port reset is held low for at least 4 cycles, as the interface
// specification requires, so rst lasts at least 5 cycles. The sequencer
// opens the solver's clock gate with every h_load. The homography is
// shown only once an h_load has followed the last reset, because the
// warp reads it at a pass start and the output unit after a solve or a
// leading packet request, and the sequencer loads it before either.
// During a reset the element registers take datapath values, which
// that load replaces.

module rpu_proof_solver
  import rpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        gate_open,
  input  logic                        sum_valid,
  input  logic signed [SUM_W-1:0]     sum_data,
  input  logic [SCALE_W-1:0]          scale_log2,
  input  logic                        h_load,
  input  logic [H_COUNT-1:0][H_W-1:0] h_predicted,
  output logic [H_COUNT-1:0][H_W-1:0] homography,
  output logic                        solve_done,
  output logic                        update_saturated,
  output logic                        solve_floor
);

  logic                        synced_n;
  logic [2:0]                  reset_history;
  logic                        rst;
  logic                        loaded;
  logic [H_COUNT-1:0][H_W-1:0] solved;

  rpu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !synced_n};
  end

  assign rst = !synced_n || (|reset_history);

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (h_load) begin
      loaded <= 1'b1;
    end
  end

  assign homography = loaded ? solved : '0;

  rpu_solver u_solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gate_open        (gate_open || h_load),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .scale_log2       (scale_log2),
    .h_load           (h_load),
    .h_predicted      (h_predicted),
    .homography       (solved),
    .solve_done       (solve_done),
    .update_saturated (update_saturated),
    .solve_floor      (solve_floor)
  );

endmodule

// ---------------------------------------------------------------
// Sequencer
// ---------------------------------------------------------------

// The frame handshake repeats the ingest's: frame_pending rises with a
// completed frame, which also loads cfg_no_template, and no frame
// completes while one is pending. The final pass delivers its last
// height only after its last issue and its last read, as the warp,
// sampler and parallax pipeline does. The leading packet's status is
// seen as the output unit captures it at send_leading.
module rpu_proof_sequencer
  import rpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Frame handshake
  input  logic                              frame_complete,
  input  logic                              complete_no_template,

  // Frame registers
  input  logic [WIDTH_W-1:0]                cfg_width,
  input  logic [HEIGHT_W-1:0]               cfg_height,
  input  logic [SCALE_W-1:0]                cfg_scale_log2,
  input  logic signed [OFFSET_W-1:0]        cfg_origin_dx,
  input  logic signed [OFFSET_W-1:0]        cfg_origin_dy,
  input  logic [H_W-1:0]                    cfg_h_predicted [H_COUNT],
  input  logic [FIELD_W-1:0]                cfg_foe_x,
  input  logic [FIELD_W-1:0]                cfg_foe_y,
  input  logic [FIELD_W-1:0]                cfg_threshold,
  input  logic [FIELD_W-1:0]                cfg_camera_height,

  // Pipeline
  input  logic                              pass_issued_last,
  input  logic                              read_valid,
  input  logic                              read_last,
  input  logic                              sums_ready,
  input  logic                              solve_done,
  input  logic                              op_valid,
  input  logic                              op_saturated,
  input  logic                              height_valid,
  input  logic                              height_last,
  input  logic                              output_credit,
  input  logic                              leading_idle,

  // Observed
  output logic                              frame_pending,
  output logic                              frame_start,
  output logic                              ingest_allowed,
  output logic                              current_set,
  output logic [WIDTH_W-1:0]                roi_width,
  output logic [HEIGHT_W-1:0]               roi_height,
  output logic [SCALE_W-1:0]                scale_log2,
  output logic signed [OFFSET_W-1:0]        origin_dx,
  output logic signed [OFFSET_W-1:0]        origin_dy,
  output logic [H_W-1:0]                    h_predicted [H_COUNT],
  output logic [FIELD_W-1:0]                foe_x,
  output logic [FIELD_W-1:0]                foe_y,
  output logic [FIELD_W-1:0]                threshold,
  output logic [FIELD_W-1:0]                camera_height,
  output logic                              h_load,
  output logic                              pass_start,
  output logic                              pass_final,
  output logic                              issue_enable,
  output logic                              accumulate_enable,
  output logic                              drain_start,
  output logic                              send_leading,
  output logic                              lead_no_template,
  output logic                              lead_jacobian_sat,
  output logic [SOLVE_CYCLES_W-1:0]         lead_solve_cycles,
  output logic                              gate_open_lanes,
  output logic                              gate_open_solver,
  output logic                              gate_open_parallax,
  output logic                              gate_open_egress
);

  logic synced_n;
  logic rst;

  rpu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (synced_n)
  );

  assign rst = !synced_n;

  // Ingest frame handshake
  logic frame_done;
  logic cfg_no_template;
  logic completed;

  assign completed = frame_complete && !frame_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done      <= 1'b0;
      frame_pending   <= 1'b0;
      cfg_no_template <= 1'b1;
    end else begin
      frame_done <= completed;
      if (completed) begin
        frame_pending   <= 1'b1;
        cfg_no_template <= complete_no_template;
      end else if (frame_start) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // Last read ahead of the last height
  logic last_read_due;
  logic height_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_read_due <= 1'b0;
    end else if (pass_final && pass_issued_last) begin
      last_read_due <= 1'b1;
    end else if (read_valid && read_last) begin
      last_read_due <= 1'b0;
    end
  end

  assign height_done = height_last && !last_read_due && !(pass_final && pass_issued_last);

  // Sequencer
  logic                      leading_no_template;
  logic                      leading_jacobian_sat;
  logic [SOLVE_CYCLES_W-1:0] leading_solve_cycles;

  rpu_sequencer u_sequencer (
    .clk                  (clk),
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
    .read_last            (read_last),
    .sums_ready           (sums_ready),
    .drain_start          (drain_start),
    .solve_done           (solve_done),
    .op_valid             (op_valid),
    .op_saturated         (op_saturated),
    .height_valid         (height_valid),
    .height_last          (height_done),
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

  // Status capture of the output unit
  always_ff @(posedge clk) begin
    if (send_leading) begin
      lead_no_template  <= leading_no_template;
      lead_jacobian_sat <= leading_jacobian_sat;
      lead_solve_cycles <= leading_solve_cycles;
    end
  end

endmodule
