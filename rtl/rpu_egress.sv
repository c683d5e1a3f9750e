// ---------------------------------------------------------------
// rpu_egress.sv  Leading packet, height beats and output FIFO
// ---------------------------------------------------------------

module rpu_egress
  import rpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_core_n,
  input  logic                          scan_en,
  input  logic                          gate_open,

  // Leading packet request
  input  logic                          send_leading,
  input  logic                          leading_no_template,
  input  logic                          leading_jacobian_sat,
  input  logic                          leading_update_sat,
  input  logic                          leading_solve_floor,
  input  logic [SOLVE_CYCLES_W-1:0]     leading_solve_cycles,
  input  logic [H_W-1:0]                homography [H_COUNT],
  input  logic                          frame_dropped,
  output logic                          leading_idle,

  // Heights of the final pass
  input  logic                          pass_final,
  input  logic                          read_valid,
  input  logic                          height_valid,
  input  logic [HEIGHT_OUT_W-1:0]       height,
  input  logic                          height_last,
  output logic                          output_credit,

  // Output stream
  output logic [M_DATA_W-1:0]           m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tuser,
  input  logic                          m_axis_tready
);

  localparam int DEPTH         = 16;
  localparam int PTR_W         = 5;
  localparam int BEAT_W        = M_DATA_W + 2;
  localparam int RESERVED_W    = 8;
  localparam int CAPACITY      = 4 * (DEPTH + 1);
  localparam int LEADING_SLOTS = 4 * LEADING_BEATS;

  // Pixels are counted when their read leaves the warp, so the margin
  // covers the issues still inside the warp and two cycles of credit lag
  localparam int CREDIT_MARGIN = 16;

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic gated_clk;
  logic busy;

  rpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open || busy || frame_dropped || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------

  logic [BEAT_W-1:0] mem [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  read_ptr_plus;
  logic              fifo_full;
  logic              fifo_empty;
  logic              push;
  logic [BEAT_W-1:0] push_beat;
  logic              pop;
  logic              load;

  assign fifo_full  = (write_ptr ^ read_ptr) == {1'b1, {(PTR_W-1){1'b0}}};
  assign fifo_empty = write_ptr == read_ptr;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      mem[write_ptr[PTR_W-2:0]] <= push_beat;
    end
  end

  // The read pointer keeps its successor ready, so the handshake only
  // selects between two registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      read_ptr_plus <= PTR_W'(1);
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      if (pop) begin
        read_ptr      <= read_ptr_plus;
        read_ptr_plus <= read_ptr_plus + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------

  // The handshake reaches the load enable through one gate
  assign load = !m_axis_tvalid || m_axis_tready;
  assign pop  = load && !fifo_empty;

  // Non-scan flop cleared at once by the core reset port
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= !fifo_empty;
    end
  end

  // The FIFO words are never reset, so tuser and tlast are forced low
  // whenever no beat is loaded, and four-state simulation never shows
  // them unknown.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      {m_axis_tuser, m_axis_tlast} <= fifo_empty ? 2'b00 : mem[read_ptr[PTR_W-2:0]][M_DATA_W+1:M_DATA_W];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      m_axis_tdata <= mem[read_ptr[PTR_W-2:0]][M_DATA_W-1:0];
    end
  end

  // ---------------------------------------------------------------
  // Leading packet
  // ---------------------------------------------------------------

  logic                      lead_active;
  logic [2:0]                lead_beat;
  logic                      lead_push;
  logic                      lead_no_template;
  logic                      lead_jacobian_sat;
  logic                      lead_update_sat;
  logic                      lead_solve_floor;
  logic [SOLVE_CYCLES_W-1:0] lead_solve_cycles;
  logic [SEQUENCE_W-1:0]     sequence_count;
  logic                      dropped;
  logic [M_DATA_W-1:0]       lead_data;
  logic [1:0]                pair;

  assign lead_push    = lead_active && !fifo_full;
  assign leading_idle = !lead_active;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lead_active <= 1'b0;
      lead_beat   <= '0;
    end else if (send_leading) begin
      lead_active <= 1'b1;
      lead_beat   <= '0;
    end else if (lead_push) begin
      lead_active <= lead_beat != 3'(LEADING_BEATS - 1);
      lead_beat   <= lead_beat + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send_leading) begin
      lead_no_template  <= leading_no_template;
      lead_jacobian_sat <= leading_jacobian_sat;
      lead_update_sat   <= leading_update_sat;
      lead_solve_floor  <= leading_solve_floor;
      lead_solve_cycles <= leading_solve_cycles;
    end
  end

  // A drop in the cycle of beat 0 counts for the next packet
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sequence_count <= '0;
      dropped        <= 1'b0;
    end else if (lead_push && lead_beat == 3'd0) begin
      sequence_count <= sequence_count + 1'b1;
      dropped        <= frame_dropped;
    end else if (frame_dropped) begin
      dropped        <= 1'b1;
    end
  end

  // Beats 1 to 4 carry two sign-extended elements each
  assign pair = 2'(lead_beat - 3'd1);

  always_comb begin
    if (lead_beat == 3'd0) begin
      lead_data = {lead_solve_cycles, 12'd0, sequence_count, 11'd0,
                   lead_solve_floor, lead_update_sat, lead_jacobian_sat,
                   dropped, lead_no_template};
    end else begin
      lead_data = {{(32-H_W){homography[2*pair+1][H_W-1]}}, homography[2*pair+1],
                   {(32-H_W){homography[2*pair][H_W-1]}},   homography[2*pair]};
    end
  end

  // ---------------------------------------------------------------
  // Height packing
  // ---------------------------------------------------------------

  logic [2:0][HEIGHT_OUT_W-1:0] pack;
  logic [1:0]                   pack_count;
  logic                         pack_push;

  assign pack_push = height_valid && (pack_count == 2'd3 || height_last);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pack_count <= '0;
    end else if (height_valid) begin
      pack_count <= pack_push ? 2'd0 : pack_count + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (height_valid && !pack_push) begin
      pack[pack_count] <= height;
    end
  end

  // Credit keeps heights behind the leading packet and inside the FIFO
  assign push      = lead_push || pack_push;
  assign push_beat = lead_push ? {1'b1, lead_beat == 3'(LEADING_BEATS - 1), lead_data}
                               : {1'b0, height_last, height, pack[2], pack[1], pack[0]};

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(pack_push && (lead_active || fifo_full)));
    end
  end

  // ---------------------------------------------------------------
  // Output credit
  // ---------------------------------------------------------------

  logic [RESERVED_W-1:0] reserved;
  logic [RESERVED_W-1:0] reserved_next;
  logic                  transfer;

  // Heights are reserved when their read leaves the warp and released
  // when their beat leaves the block
  always_comb begin
    reserved_next = reserved + RESERVED_W'(pass_final && read_valid);
    if (send_leading) begin
      reserved_next = reserved_next + RESERVED_W'(LEADING_SLOTS);
    end
    if (transfer) begin
      reserved_next = reserved_next - RESERVED_W'(4);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reserved      <= '0;
      transfer      <= 1'b0;
      output_credit <= 1'b0;
    end else begin
      reserved      <= reserved_next;
      transfer      <= m_axis_tvalid && m_axis_tready;
      output_credit <= reserved_next <= RESERVED_W'(CAPACITY - CREDIT_MARGIN);
    end
  end

  assign busy = reserved != '0 || lead_active || m_axis_tvalid || transfer;

endmodule
