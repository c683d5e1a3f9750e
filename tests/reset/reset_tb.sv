// ---------------------------------------------------------------
// reset_tb.sv  Four-state reset check of the rpu control outputs
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real PIX_PERIOD_NS  = 2.5;
  localparam int  RESET_CYCLES   = 4;
  localparam int  ROI_WIDTH      = 32;
  localparam int  ROI_HEIGHT     = 8;

  logic        clk_core      = 1'b0;
  logic        clk_pix       = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_pix_n     = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;

  rpu dut (
    .clk_core      (clk_core),
    .clk_pix       (clk_pix),
    .rst_core_n    (rst_core_n),
    .rst_pix_n     (rst_pix_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks, with a seeded phase between them
  real pix_phase_ns;

  initial begin
    pix_phase_ns = $urandom_range(2499, 1) / 1000.0;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    #(pix_phase_ns);
    forever #(PIX_PERIOD_NS / 2) clk_pix = ~clk_pix;
  end

  // Checks once a cycle, at the falling edge, where the outputs are settled
  bit core_checked = 1'b0;
  bit pix_checked  = 1'b0;
  bit expect_idle  = 1'b0;
  int errors       = 0;
  int core_samples = 0;
  int pix_samples  = 0;

  task automatic report(input string what);
    if (errors < 20)
      $display("RESET at %0.3f ns: %s", $realtime, what);
    errors++;
  endtask

  always @(negedge clk_core) begin
    if (!rst_core_n && m_axis_tvalid !== 1'b0)
      report($sformatf("m_axis_tvalid is %b while rst_core_n is low", m_axis_tvalid));
    if (core_checked) begin
      core_samples++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
        report($sformatf("m_axis_tvalid, tlast, tuser are %b%b%b", m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      if (expect_idle && m_axis_tvalid !== 1'b0)
        report("m_axis_tvalid rose after a core reset with no frame sent since");
    end
  end

  always @(negedge clk_pix) begin
    if ((!rst_pix_n || !rst_core_n) && s_axis_tready !== 1'b0)
      report($sformatf("s_axis_tready is %b while a reset is low", s_axis_tready));
    if (pix_checked) begin
      pix_samples++;
      if ($isunknown(s_axis_tready))
        report($sformatf("s_axis_tready is %b", s_axis_tready));
    end
  end

  // Input stream
  task automatic send_beat(input logic [31:0] data, input logic last, input logic user);
    @(negedge clk_pix);
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge clk_pix);
    @(posedge clk_pix);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame();
    logic [31:0] config_words [12];
    config_words[0]  = 32'd0;
    config_words[1]  = {16'(ROI_HEIGHT), 16'(ROI_WIDTH)};
    config_words[2]  = 32'h0010_0000;
    config_words[3]  = 32'd0;
    config_words[4]  = 32'd0;
    config_words[5]  = 32'd0;
    config_words[6]  = 32'h0010_0000;
    config_words[7]  = 32'd0;
    config_words[8]  = 32'd0;
    config_words[9]  = 32'd0;
    config_words[10] = {16'(ROI_HEIGHT * 8), 16'(ROI_WIDTH * 8)};
    config_words[11] = {16'd1500, 16'h0800};
    for (int word = 0; word < 12; word++)
      send_beat(config_words[word], word == 11, 1'b1);
    for (int beat = 0; beat < ROI_WIDTH * ROI_HEIGHT / 4; beat++) begin
      logic [31:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        int x = (beat * 4 + lane) % ROI_WIDTH;
        int y = (beat * 4 + lane) / ROI_WIDTH;
        data[lane * 8 +: 8] = 8'(x * 7 + y * 29 + ((x ^ y) & 3) * 40);
      end
      send_beat(data, beat == ROI_WIDTH * ROI_HEIGHT / 4 - 1, 1'b0);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Minimum-width resets: each port low for RESET_CYCLES rising edges of its own clock
  task automatic release_core();
    wait_core(RESET_CYCLES);
    #(CORE_PERIOD_NS / 4);
    rst_core_n = 1'b1;
  endtask

  task automatic release_pix();
    repeat (RESET_CYCLES) @(posedge clk_pix);
    #(PIX_PERIOD_NS / 4);
    rst_pix_n = 1'b1;
  endtask

  string test = "power_up";
  int    cycles = 400;
  int    reset_at = 3000;

  // Watchdog: a stalled input stream ends the run
  initial begin
    #1;
    #((reset_at + 4 * cycles + 20000) * CORE_PERIOD_NS);
    $fatal(1, "RESET FAIL: watchdog, the run did not finish");
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    $display("RESET test %s, clk_pix phase %0.3f ns, %0d cycles after release", test, pix_phase_ns, cycles);

    // Power-up from X: both resets low together with both clocks running
    fork
      release_core();
      release_pix();
    join
    core_checked = 1'b1;
    pix_checked  = 1'b1;
    wait_core(cycles);

    // Core reset alone while the sequencer holds the unit clock gates closed,
    // in the solves of a frame with a template
    if (test == "core_gated") begin
      send_frame();
      send_frame();
      wait_core(reset_at);
      @(negedge clk_core);
      #(CORE_PERIOD_NS / 8);
      rst_core_n  = 1'b0;
      expect_idle = 1'b1;
      release_core();
      wait_core(cycles);
    end
    else if (test != "power_up") begin
      $fatal(1, "RESET FAIL: unknown test %s", test);
    end

    $display("RESET %0d clk_core and %0d clk_pix samples checked", core_samples, pix_samples);
    if (errors == 0 && core_samples > 0 && pix_samples > 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
