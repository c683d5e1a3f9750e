// ---------------------------------------------------------------
// rpu_input_fifo.sv  16 x 34 asynchronous input FIFO
// ---------------------------------------------------------------

module rpu_input_fifo
  import rpu_pkg::*;
(
  // Pixel side
  input  logic                clk_pix,
  input  logic                rst_pix_n,
  input  logic                rst_core_n,
  input  logic                pix_rst_n,
  input  logic                core_rst_pix_n,
  input  logic [S_DATA_W-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tuser,
  output logic                s_axis_tready,

  // Core side
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                pix_reset,
  output logic                out_valid,
  output logic [S_DATA_W-1:0] out_data,
  output logic                out_last,
  output logic                out_user,
  output logic                config_waiting,
  input  logic                read
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  // ---------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------

  logic [S_BEAT_W-1:0] mem [DEPTH];
  logic [PTR_W-1:0]    write_gray;
  logic [PTR_W-1:0]    read_gray;

  // ---------------------------------------------------------------
  // Pixel side: write
  // ---------------------------------------------------------------

  logic             write_rst;
  logic             accept;
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;

  // Only a core reset moves the write pointer. Beats accepted before a
  // pixel reset still cross, and the read side discards them.
  assign write_rst = !core_rst_pix_n;

  // The beat is written at the edge that accepts it, so the pointer
  // starts its crossing at once
  assign accept         = s_axis_tvalid && s_axis_tready;
  assign write_bin_next = write_bin + PTR_W'(accept);

  always_ff @(posedge clk_pix) begin
    if (accept) begin
      mem[write_bin[PTR_W-2:0]] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always_ff @(posedge clk_pix) begin
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------
  // Pixel side: ready
  // ---------------------------------------------------------------

  logic [PTR_W-1:0] read_gray_pix;
  logic [PTR_W-1:0] read_bin_pix;
  logic [PTR_W-1:0] used_next;
  logic             ready_next;
  logic             ready_clear_n;

  rpu_sync #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (clk_pix),
    .d   (read_gray),
    .q   (read_gray_pix)
  );

  always_comb begin
    read_bin_pix[PTR_W-1] = read_gray_pix[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      read_bin_pix[i] = read_bin_pix[i+1] ^ read_gray_pix[i];
    end
  end

  assign used_next  = write_bin_next - read_bin_pix;
  assign ready_next = pix_rst_n && !write_rst && used_next != PTR_W'(DEPTH);

  // Non-scan flop cleared at once by either reset port
  assign ready_clear_n = rst_pix_n && rst_core_n;

  always_ff @(posedge clk_pix or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // ---------------------------------------------------------------
  // Core side: read
  // ---------------------------------------------------------------

  logic             read_rst;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] write_gray_core;
  logic [PTR_W-1:0] write_bin_core;

  assign read_rst = !core_rst_n;

  rpu_sync #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    write_bin_core[PTR_W-1] = write_gray_core[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      write_bin_core[i] = write_bin_core[i+1] ^ write_gray_core[i];
    end
  end

  // Words pass only behind the synchronized write pointer. The gate on
  // the word keeps every path out of the array qualified by it. During a
  // pixel reset nothing is read, and the read pointer follows the write
  // pointer, so every word accepted before the reset is discarded as it
  // crosses.
  assign out_valid                      = !read_rst && !pix_reset && read_gray != write_gray_core;
  assign {out_user, out_last, out_data} = out_valid ? mem[read_bin[PTR_W-2:0]] : '0;
  assign read_bin_next                  = pix_reset ? write_bin_core : read_bin + PTR_W'(read && out_valid);

  always_ff @(posedge clk_core) begin
    if (read_rst) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------
  // Core side: configuration beat waiting
  // ---------------------------------------------------------------

  logic [PTR_W-1:0] used_core;
  logic [DEPTH-1:0] user_waiting;

  assign used_core = write_bin_core - read_bin;

  // Any unread word with tuser set, also behind pixel beats, and during a
  // pixel reset each word as it crosses. Each word is qualified by the
  // synchronized write pointer, as on the read port.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      user_waiting[slot] = mem[slot][S_BEAT_W-1] &&
                           PTR_W'(4'(slot - read_bin[PTR_W-2:0])) < used_core;
    end
  end

  assign config_waiting = !read_rst && |user_waiting;

endmodule
