// ---------------------------------------------------------------
// rpu_sequencer.sv  Frame, pass and solve schedule
// ---------------------------------------------------------------

module rpu_sequencer
  import rpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Ingest
  input  logic                              frame_done,
  input  logic                              frame_pending,
  output logic                              frame_start,
  output logic                              ingest_allowed,
  output logic                              current_set,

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
  input  logic                              cfg_no_template,

  // Working configuration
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

  // Passes and solves
  output logic                              h_load,
  output logic                              pass_start,
  output logic                              pass_final,
  output logic                              issue_enable,
  output logic                              accumulate_enable,
  input  logic                              pass_issued_last,
  input  logic                              read_valid,
  input  logic                              read_last,
  input  logic                              sums_ready,
  output logic                              drain_start,
  input  logic                              solve_done,
  input  logic                              op_valid,
  input  logic                              op_saturated,
  input  logic                              height_valid,
  input  logic                              height_last,

  // Egress
  input  logic                              output_credit,
  input  logic                              leading_idle,
  output logic                              send_leading,
  output logic                              leading_no_template,
  output logic                              leading_jacobian_sat,
  output logic [SOLVE_CYCLES_W-1:0]         leading_solve_cycles,

  // Clock gates
  output logic                              gate_open_lanes,
  output logic                              gate_open_solver,
  output logic                              gate_open_parallax,
  output logic                              gate_open_egress
);

  localparam int SOLVING_PASSES = 8;
  localparam int PASS_W         = 3;
  localparam int RELEASE_W      = 2;
  localparam int BEAT0_DELAY    = 3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    HLOAD,
    PASS_RUN,
    SOLVE,
    LEADING,
    FINAL_RUN,
    LEAD_WAIT
  } state_t;

  state_t            state;
  logic [PASS_W-1:0] pass_count;
  logic              no_template;
  logic              last_solve;

  assign last_solve = pass_count == PASS_W'(SOLVING_PASSES - 1);

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------

  // Every step waits on a unit of fixed latency, so the schedule of a
  // frame depends on its size alone
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      pass_count   <= '0;
      frame_start  <= 1'b0;
      h_load       <= 1'b0;
      pass_start   <= 1'b0;
      pass_final   <= 1'b0;
      drain_start  <= 1'b0;
      send_leading <= 1'b0;
    end else begin
      frame_start  <= 1'b0;
      h_load       <= 1'b0;
      pass_start   <= 1'b0;
      drain_start  <= 1'b0;
      send_leading <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_pending) begin
            frame_start <= 1'b1;
            state       <= LOAD;
          end
        end

        LOAD: begin
          h_load <= 1'b1;
          state  <= HLOAD;
        end

        HLOAD: begin
          pass_count <= '0;
          if (no_template) begin
            send_leading <= 1'b1;
            state        <= LEADING;
          end else begin
            pass_start <= 1'b1;
            state      <= PASS_RUN;
          end
        end

        PASS_RUN: begin
          if (sums_ready) begin
            drain_start <= 1'b1;
            state       <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            if (last_solve) begin
              send_leading <= 1'b1;
              state        <= LEADING;
            end else begin
              pass_count <= pass_count + 1'b1;
              pass_start <= 1'b1;
              state      <= PASS_RUN;
            end
          end
        end

        LEADING: begin
          if (no_template) begin
            state <= LEAD_WAIT;
          end else begin
            pass_start <= 1'b1;
            pass_final <= 1'b1;
            state      <= FINAL_RUN;
          end
        end

        // The next frame may load once the last height has left the parallax unit
        FINAL_RUN: begin
          if (height_valid && height_last) begin
            pass_final <= 1'b0;
            state      <= IDLE;
          end
        end

        // LEAD_WAIT
        default: begin
          if (leading_idle) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign issue_enable = pass_final ? output_credit : 1'b1;

  // ---------------------------------------------------------------
  // Working configuration
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      roi_width     <= cfg_width;
      roi_height    <= cfg_height;
      scale_log2    <= cfg_scale_log2;
      origin_dx     <= cfg_origin_dx;
      origin_dy     <= cfg_origin_dy;
      h_predicted   <= cfg_h_predicted;
      foe_x         <= cfg_foe_x;
      foe_y         <= cfg_foe_y;
      threshold     <= cfg_threshold;
      camera_height <= cfg_camera_height;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      no_template <= 1'b1;
    end else if (state == LOAD) begin
      no_template <= cfg_no_template;
    end
  end

  // ---------------------------------------------------------------
  // Frame roles
  // ---------------------------------------------------------------

  logic                 template_busy;
  logic [RELEASE_W-1:0] release_count;

  // The set being filled becomes current once its last word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      current_set <= 1'b0;
    end else if (frame_done) begin
      current_set <= !current_set;
    end
  end

  logic                 release_armed;

  // The template set is freed for the ingest once the final pass's last
  // read has reached the macros. The read leaves the warp some cycles
  // after its issue, so the issue only arms the release.
  always_ff @(posedge clk) begin
    if (rst || state == LOAD) begin
      release_armed <= 1'b0;
    end else if (pass_final && pass_issued_last) begin
      release_armed <= 1'b1;
    end else if (read_valid && read_last) begin
      release_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      template_busy <= 1'b0;
      release_count <= '0;
    end else if (state == LOAD) begin
      template_busy <= !cfg_no_template;
      release_count <= '0;
    end else if (release_armed && read_valid && read_last) begin
      release_count <= RELEASE_W'(FS_LATENCY);
    end else if (release_count != '0) begin
      release_count <= release_count - 1'b1;
      if (release_count == RELEASE_W'(1)) begin
        template_busy <= 1'b0;
      end
    end
  end

  assign ingest_allowed = !template_busy;

  // ---------------------------------------------------------------
  // Status and solve cycles
  // ---------------------------------------------------------------

  logic                      solving;
  logic                      jacobian_sat;
  logic [SOLVE_CYCLES_W-1:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      solving <= 1'b0;
    end else if (state == HLOAD) begin
      solving <= !no_template;
    end else if (state == SOLVE && solve_done && last_solve) begin
      solving <= 1'b0;
    end
  end

  assign accumulate_enable = solving;

  always_ff @(posedge clk) begin
    if (rst || h_load) begin
      jacobian_sat <= 1'b0;
    end else if (solving && op_valid && op_saturated) begin
      jacobian_sat <= 1'b1;
    end
  end

  // The count runs from the ingest's read of the last pixel beat, one
  // cycle before frame_done, to the cycle in which beat 0 leaves a free
  // output, three cycles after send_leading
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else if (frame_done) begin
      cycle_count <= SOLVE_CYCLES_W'(2 + BEAT0_DELAY);
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign leading_no_template  = no_template;
  assign leading_jacobian_sat = jacobian_sat;
  assign leading_solve_cycles = no_template ? '0 : cycle_count;

  // ---------------------------------------------------------------
  // Clock gate enables
  // ---------------------------------------------------------------

  logic solver_tail;
  logic parallax_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_tail   <= 1'b0;
      parallax_tail <= 1'b0;
    end else begin
      solver_tail   <= state == SOLVE;
      parallax_tail <= pass_final;
    end
  end

  assign gate_open_lanes    = solving;
  assign gate_open_solver   = h_load || state == SOLVE || solver_tail;
  assign gate_open_parallax = pass_final || parallax_tail;
  assign gate_open_egress   = state == LEADING || state == LEAD_WAIT || pass_final;

endmodule
