// ---------------------------------------------------------------
// rpu_ingest.sv  Packet parser, frame registers and word assembly
// ---------------------------------------------------------------

module rpu_ingest
  import rpu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               pix_reset,

  // Input FIFO
  input  logic                               fifo_valid,
  input  logic [S_DATA_W-1:0]                fifo_data,
  input  logic                               fifo_last,
  input  logic                               fifo_user,
  input  logic                               fifo_config,
  output logic                               fifo_read,

  // Sequencer
  input  logic                               ingest_allowed,
  input  logic                               frame_start,
  output logic                               frame_done,
  output logic                               frame_pending,
  output logic                               frame_dropped,

  // Frame registers
  output logic [WIDTH_W-1:0]                 cfg_width,
  output logic [HEIGHT_W-1:0]                cfg_height,
  output logic [SCALE_W-1:0]                 cfg_scale_log2,
  output logic signed [OFFSET_W-1:0]         cfg_origin_dx,
  output logic signed [OFFSET_W-1:0]         cfg_origin_dy,
  output logic [H_W-1:0]                     cfg_h_predicted [H_COUNT],
  output logic [FIELD_W-1:0]                 cfg_foe_x,
  output logic [FIELD_W-1:0]                 cfg_foe_y,
  output logic [FIELD_W-1:0]                 cfg_threshold,
  output logic [FIELD_W-1:0]                 cfg_camera_height,
  output logic                               cfg_no_template,

  // Frame store write port
  output logic                               wr_valid_even,
  output logic                               wr_valid_odd,
  output logic [SRAM_ADDR_W-1:0]             wr_addr,
  output logic                               wr_row_parity,
  output logic [WORD_W-1:0]                  wr_data_even,
  output logic [WORD_W-1:0]                  wr_data_odd
);

  localparam int CONFIG_BEATS = 12;
  localparam int INDEX_W      = 4;
  localparam int COL_W        = 6;
  localparam int ROW_W        = 6;
  localparam int BEATS_W      = 13;
  localparam int ORIGIN_W     = FIELD_W + 1;

  localparam logic signed [ORIGIN_W-1:0] OFFSET_LIMIT = 63;

  typedef enum logic [3:0] {
    SYNC,
    IDLE,
    CONFIG,
    CONFIG_LONG,
    SKIP_PIXELS,
    PIXEL_WAIT,
    PIXELS,
    SKIP,
    SKIP_DROP
  } state_t;

  state_t state;
  state_t state_next;

  // ---------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------

  logic take;
  logic take_allowed;

  // Pixels wait for a free frame set, but a configuration beat never waits
  always_comb begin
    take_allowed = !frame_pending && !pix_reset;
    if (state == PIXEL_WAIT && !fifo_user && !ingest_allowed) begin
      take_allowed = 1'b0;
    end
  end

  assign take      = fifo_valid && take_allowed;
  assign fifo_read = take;

  // ---------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------

  logic [INDEX_W-1:0] config_index;
  logic [BEATS_W-1:0] beat_count;
  logic [BEATS_W-1:0] beats_total;
  logic               size_ok;
  logic               config_begin;
  logic               config_store;
  logic               pixel_beat;
  logic               frame_complete;
  logic               drop_now;
  logic               in_flight;

  always_comb begin
    state_next     = state;
    config_begin   = 1'b0;
    config_store   = 1'b0;
    pixel_beat     = 1'b0;
    frame_complete = 1'b0;
    drop_now       = 1'b0;

    if (take) begin
      case (state)
        SYNC: begin
          config_begin = fifo_user;
        end

        IDLE, SKIP_PIXELS: begin
          if (fifo_user) begin
            config_begin = 1'b1;
          end else if (!fifo_last) begin
            state_next = SKIP;
          end else begin
            state_next = IDLE;
          end
        end

        CONFIG: begin
          config_store = 1'b1;
          if (fifo_last) begin
            if (config_index == INDEX_W'(CONFIG_BEATS - 1) && size_ok) begin
              state_next = PIXEL_WAIT;
            end else begin
              drop_now   = 1'b1;
              state_next = SKIP_PIXELS;
            end
          end else if (config_index == INDEX_W'(CONFIG_BEATS - 1)) begin
            state_next = CONFIG_LONG;
          end
        end

        CONFIG_LONG: begin
          if (fifo_last) begin
            drop_now   = 1'b1;
            state_next = SKIP_PIXELS;
          end
        end

        PIXEL_WAIT, PIXELS: begin
          if (state == PIXEL_WAIT && fifo_user) begin
            drop_now     = 1'b1;
            config_begin = 1'b1;
          end else begin
            pixel_beat = 1'b1;
            if (beat_count == beats_total - 1'b1) begin
              if (fifo_last) begin
                frame_complete = 1'b1;
                state_next     = IDLE;
              end else begin
                state_next = SKIP_DROP;
              end
            end else if (fifo_last) begin
              drop_now   = 1'b1;
              state_next = IDLE;
            end else begin
              state_next = PIXELS;
            end
          end
        end

        SKIP: begin
          if (fifo_last) begin
            state_next = IDLE;
          end
        end

        // SKIP_DROP
        default: begin
          if (fifo_last) begin
            drop_now   = 1'b1;
            state_next = IDLE;
          end
        end
      endcase

      // A one-beat configuration packet is short
      if (config_begin) begin
        if (fifo_last) begin
          drop_now   = 1'b1;
          state_next = SKIP_PIXELS;
        end else begin
          state_next = CONFIG;
        end
      end
    end
  end

  // A pixel reset drops the frame that the ingest has begun, or a frame
  // whose first configuration beat waits unread, also behind stray pixel
  // beats. Beats accepted before the reset keep crossing while it lasts,
  // so the check stays open until the release and reports one drop. A
  // frame already dropped (SKIP_PIXELS) has been reported.
  logic reset_drop;
  logic reset_dropped;

  assign in_flight  = state == CONFIG || state == CONFIG_LONG || state == PIXEL_WAIT ||
                      state == PIXELS || state == SKIP_DROP || fifo_config;
  assign reset_drop = pix_reset && in_flight && !reset_dropped;

  always_ff @(posedge clk) begin
    if (rst || !pix_reset) begin
      reset_dropped <= 1'b0;
    end else if (reset_drop) begin
      reset_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pix_reset) begin
      state <= SYNC;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= drop_now || reset_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_index <= '0;
    end else if (config_begin) begin
      config_index <= INDEX_W'(1);
    end else if (config_store && config_index != INDEX_W'(CONFIG_BEATS - 1)) begin
      config_index <= config_index + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Configuration words
  // ---------------------------------------------------------------

  logic [FIELD_W-1:0] roi_x;
  logic [FIELD_W-1:0] roi_y;
  logic [FIELD_W-1:0] width_field;
  logic [FIELD_W-1:0] height_field;
  logic               width_ok;
  logic               height_ok;
  logic [2:0]         element;

  // Words 2 to 9 hold h11 to h32
  assign element = 3'(config_index - 4'd2);

  always_ff @(posedge clk) begin
    if (config_begin) begin
      roi_x <= fifo_data[15:0];
      roi_y <= fifo_data[31:16];
    end
    if (config_store) begin
      case (config_index)
        4'd1: begin
          width_field  <= fifo_data[15:0];
          height_field <= fifo_data[31:16];
        end
        4'd10: begin
          cfg_foe_x <= fifo_data[15:0];
          cfg_foe_y <= fifo_data[31:16];
        end
        4'd11: begin
          cfg_threshold     <= fifo_data[15:0];
          cfg_camera_height <= fifo_data[31:16];
        end
        default: begin
          cfg_h_predicted[element] <= fifo_data[H_W-1:0];
        end
      endcase
    end
  end

  // Size checks
  assign width_ok  = width_field >= 16'd32 && width_field <= 16'd256 && width_field[1:0] == 2'b00;
  assign height_ok = height_field >= 16'd8 && height_field <= 16'd64;

  always_ff @(posedge clk) begin
    size_ok        <= width_ok && height_ok;
    cfg_width      <= width_field[WIDTH_W-1:0];
    cfg_height     <= height_field[HEIGHT_W-1:0];
    beats_total    <= BEATS_W'(width_field[WIDTH_W-1:2]) * BEATS_W'(height_field[HEIGHT_W-1:0]);
    if (width_field <= 16'd32) begin
      cfg_scale_log2 <= 3'd4;
    end else if (width_field <= 16'd64) begin
      cfg_scale_log2 <= 3'd5;
    end else if (width_field <= 16'd128) begin
      cfg_scale_log2 <= 3'd6;
    end else begin
      cfg_scale_log2 <= 3'd7;
    end
  end

  // ---------------------------------------------------------------
  // Template check against the last complete frame
  // ---------------------------------------------------------------

  logic                       prev_valid;
  logic [FIELD_W-1:0]         prev_x;
  logic [FIELD_W-1:0]         prev_y;
  logic [WIDTH_W-1:0]         prev_width;
  logic [HEIGHT_W-1:0]        prev_height;
  logic signed [ORIGIN_W-1:0] diff_x;
  logic signed [ORIGIN_W-1:0] diff_y;
  logic                       template_match;

  always_ff @(posedge clk) begin
    diff_x         <= $signed({1'b0, prev_x}) - $signed({1'b0, roi_x});
    diff_y         <= $signed({1'b0, prev_y}) - $signed({1'b0, roi_y});
    template_match <= prev_width == cfg_width && prev_height == cfg_height &&
                      diff_x >= -OFFSET_LIMIT && diff_x <= OFFSET_LIMIT &&
                      diff_y >= -OFFSET_LIMIT && diff_y <= OFFSET_LIMIT;
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      prev_x          <= roi_x;
      prev_y          <= roi_y;
      prev_width      <= cfg_width;
      prev_height     <= cfg_height;
      cfg_origin_dx   <= diff_x[OFFSET_W-1:0];
      cfg_origin_dy   <= diff_y[OFFSET_W-1:0];
    end
  end

  // A drop or reset leaves the next complete frame without a template
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid      <= 1'b0;
      cfg_no_template <= 1'b1;
    end else if (frame_complete) begin
      prev_valid      <= 1'b1;
      cfg_no_template <= !prev_valid || !template_match;
    end else if (drop_now || reset_drop) begin
      prev_valid      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Frame handshake
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done    <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      frame_done <= frame_complete;
      if (frame_complete) begin
        frame_pending <= 1'b1;
      end else if (frame_start) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Pixel position
  // ---------------------------------------------------------------

  logic [COL_W-1:0] column;
  logic [ROW_W-1:0] row;
  logic [COL_W-1:0] last_column;
  logic             row_end;
  logic             word_end;

  assign last_column = COL_W'((cfg_width >> 2) - 1'b1);
  assign row_end     = column == last_column;
  assign word_end    = column[2:0] == 3'd7 || row_end;

  always_ff @(posedge clk) begin
    if (rst || config_begin) begin
      column     <= '0;
      row        <= '0;
      beat_count <= '0;
    end else if (pixel_beat) begin
      column     <= row_end ? '0 : column + 1'b1;
      row        <= row_end ? row + 1'b1 : row;
      beat_count <= beat_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------

  // Even columns go to one word and odd columns to the other, two pixels
  // of each beat per word
  // One slot per column block, written by a decoded enable. An indexed
  // part-select here was read by one synthesis front end as a write of the
  // whole word.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (pixel_beat && column[2:0] == 3'(slot)) begin
        wr_data_even[16*slot +: 16] <= {fifo_data[23:16], fifo_data[7:0]};
        wr_data_odd[16*slot +: 16]  <= {fifo_data[31:24], fifo_data[15:8]};
      end
    end
  end

  // Both words of a column block complete on the same beat
  logic word_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write <= 1'b0;
    end else begin
      word_write <= pixel_beat && word_end;
    end
  end

  assign wr_valid_even = word_write;
  assign wr_valid_odd  = word_write;

  always_ff @(posedge clk) begin
    if (pixel_beat && word_end) begin
      wr_addr       <= {row[ROW_W-1:1], column[COL_W-1:3]};
      wr_row_parity <= row[0];
    end
  end

endmodule
