// ---------------------------------------------------------------
// rpu_frame_store.sv  Two frame sets of four parity banks
// ---------------------------------------------------------------

module rpu_frame_store
  import rpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                current_set,

  // Read request from the warp
  input  logic                                read_valid,
  input  logic [SRAM_ADDR_W-1:0]              cur_addr [BANKS],
  input  logic [POS_W-1:0]                    cur_pos [BANKS],
  input  logic [1:0]                          tpl_bank,
  input  logic [SRAM_ADDR_W-1:0]              tpl_addr,
  input  logic [POS_W-1:0]                    tpl_pos,

  // Write port from the ingest
  input  logic                                wr_valid_even,
  input  logic                                wr_valid_odd,
  input  logic [SRAM_ADDR_W-1:0]              wr_addr,
  input  logic                                wr_row_parity,
  input  logic [WORD_W-1:0]                   wr_data_even,
  input  logic [WORD_W-1:0]                   wr_data_odd,

  // Pixels, FS_LATENCY cycles after the request
  output logic [PIXEL_W-1:0]                  cur_pixel [BANKS],
  output logic [PIXEL_W-1:0]                  tpl_pixel [BANKS]
);

  // ---------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------

  logic [BANKS-1:0]                  ce_a;
  logic [BANKS-1:0]                  ce_b;
  logic [BANKS-1:0]                  we_a;
  logic [BANKS-1:0]                  we_b;
  logic [BANKS-1:0][SRAM_ADDR_W-1:0] addr_a;
  logic [BANKS-1:0][SRAM_ADDR_W-1:0] addr_b;
  logic [BANKS-1:0][WORD_W-1:0]      wdata;
  logic [BANKS-1:0][WORD_W-1:0]      rdata_a;
  logic [BANKS-1:0][WORD_W-1:0]      rdata_b;
  logic [BANKS-1:0]                  current_is_b_pin;
  logic [BANKS-1:0][POS_W-1:0]       cur_pos_pin;
  logic [BANKS-1:0][POS_W-1:0]       tpl_pos_pin;
  logic [BANKS-1:0]                  current_is_b;
  logic [BANKS-1:0][POS_W-1:0]       cur_pos_read;
  logic [BANKS-1:0][POS_W-1:0]       tpl_pos_read;

  for (genvar p = 0; p < BANKS; p++) begin : banks
    logic write_hit;
    logic tpl_hit;
    logic write_a;
    logic write_b;
    logic read_a;
    logic read_b;

    // Bank p = {row parity, column parity}
    assign write_hit = (p[0] ? wr_valid_odd : wr_valid_even) && wr_row_parity == p[1];
    assign tpl_hit   = read_valid && tpl_bank == 2'(p);

    // The ingest writes only the set that is not current
    assign write_a = write_hit && current_set;
    assign write_b = write_hit && !current_set;
    assign read_a  = current_set ? tpl_hit : read_valid;
    assign read_b  = current_set ? read_valid : tpl_hit;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_a[p] <= 1'b0;
        ce_b[p] <= 1'b0;
        we_a[p] <= 1'b0;
        we_b[p] <= 1'b0;
      end else begin
        ce_a[p] <= write_a || read_a;
        ce_b[p] <= write_b || read_b;
        we_a[p] <= write_a;
        we_b[p] <= write_b;
      end
    end

    always_ff @(posedge clk) begin
      addr_a[p]           <= write_a ? wr_addr : (current_set ? tpl_addr : cur_addr[p]);
      addr_b[p]           <= write_b ? wr_addr : (current_set ? cur_addr[p] : tpl_addr);
      wdata[p]            <= p[0] ? wr_data_odd : wr_data_even;
      current_is_b_pin[p] <= current_set;
      cur_pos_pin[p]      <= cur_pos[p];
      tpl_pos_pin[p]      <= tpl_pos;
    end

    // Role and position follow the request into the read cycle
    always_ff @(posedge clk) begin
      current_is_b[p] <= current_is_b_pin[p];
      cur_pos_read[p] <= cur_pos_pin[p];
      tpl_pos_read[p] <= tpl_pos_pin[p];
    end
  end

  // ---------------------------------------------------------------
  // Set A macros
  // ---------------------------------------------------------------

  rpu_sram u_sram_a0 (
    .clk   (clk),
    .ce    (ce_a[0]),
    .we    (we_a[0]),
    .addr  (addr_a[0]),
    .wdata (wdata[0]),
    .rdata (rdata_a[0])
  );

  rpu_sram u_sram_a1 (
    .clk   (clk),
    .ce    (ce_a[1]),
    .we    (we_a[1]),
    .addr  (addr_a[1]),
    .wdata (wdata[1]),
    .rdata (rdata_a[1])
  );

  rpu_sram u_sram_a2 (
    .clk   (clk),
    .ce    (ce_a[2]),
    .we    (we_a[2]),
    .addr  (addr_a[2]),
    .wdata (wdata[2]),
    .rdata (rdata_a[2])
  );

  rpu_sram u_sram_a3 (
    .clk   (clk),
    .ce    (ce_a[3]),
    .we    (we_a[3]),
    .addr  (addr_a[3]),
    .wdata (wdata[3]),
    .rdata (rdata_a[3])
  );

  // ---------------------------------------------------------------
  // Set B macros
  // ---------------------------------------------------------------

  rpu_sram u_sram_b0 (
    .clk   (clk),
    .ce    (ce_b[0]),
    .we    (we_b[0]),
    .addr  (addr_b[0]),
    .wdata (wdata[0]),
    .rdata (rdata_b[0])
  );

  rpu_sram u_sram_b1 (
    .clk   (clk),
    .ce    (ce_b[1]),
    .we    (we_b[1]),
    .addr  (addr_b[1]),
    .wdata (wdata[1]),
    .rdata (rdata_b[1])
  );

  rpu_sram u_sram_b2 (
    .clk   (clk),
    .ce    (ce_b[2]),
    .we    (we_b[2]),
    .addr  (addr_b[2]),
    .wdata (wdata[2]),
    .rdata (rdata_b[2])
  );

  rpu_sram u_sram_b3 (
    .clk   (clk),
    .ce    (ce_b[3]),
    .we    (we_b[3]),
    .addr  (addr_b[3]),
    .wdata (wdata[3]),
    .rdata (rdata_b[3])
  );

  // ---------------------------------------------------------------
  // Pixel select
  // ---------------------------------------------------------------

  rpu_bank_select u_bank_select_0 (
    .clk          (clk),
    .current_is_b (current_is_b[0]),
    .cur_pos      (cur_pos_read[0]),
    .tpl_pos      (tpl_pos_read[0]),
    .rdata_a      (rdata_a[0]),
    .rdata_b      (rdata_b[0]),
    .cur_pixel    (cur_pixel[0]),
    .tpl_pixel    (tpl_pixel[0])
  );

  rpu_bank_select u_bank_select_1 (
    .clk          (clk),
    .current_is_b (current_is_b[1]),
    .cur_pos      (cur_pos_read[1]),
    .tpl_pos      (tpl_pos_read[1]),
    .rdata_a      (rdata_a[1]),
    .rdata_b      (rdata_b[1]),
    .cur_pixel    (cur_pixel[1]),
    .tpl_pixel    (tpl_pixel[1])
  );

  rpu_bank_select u_bank_select_2 (
    .clk          (clk),
    .current_is_b (current_is_b[2]),
    .cur_pos      (cur_pos_read[2]),
    .tpl_pos      (tpl_pos_read[2]),
    .rdata_a      (rdata_a[2]),
    .rdata_b      (rdata_b[2]),
    .cur_pixel    (cur_pixel[2]),
    .tpl_pixel    (tpl_pixel[2])
  );

  rpu_bank_select u_bank_select_3 (
    .clk          (clk),
    .current_is_b (current_is_b[3]),
    .cur_pos      (cur_pos_read[3]),
    .tpl_pos      (tpl_pos_read[3]),
    .rdata_a      (rdata_a[3]),
    .rdata_b      (rdata_b[3]),
    .cur_pixel    (cur_pixel[3]),
    .tpl_pixel    (tpl_pixel[3])
  );

endmodule
