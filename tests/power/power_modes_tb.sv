// ---------------------------------------------------------------
// power_modes_tb.sv  Idle and scan shift stimulus of rpu
// ---------------------------------------------------------------

`timescale 1ns / 1fs

module power_modes_tb;

  localparam int CHAINS = 8;

  logic        clk_core   = 1'b0;
  logic        clk_pix    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pix_n  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // Stream input idle, output always ready
  rpu dut (
    .clk_core      (clk_core),
    .clk_pix       (clk_pix),
    .rst_core_n    (rst_core_n),
    .rst_pix_n     (rst_pix_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string mode;
  int    core_period_ps;
  int    pix_period_ps;
  int    stop_ns;
  int    reset_ns = 200;
  int    shift_enable = 1;
  int    length [CHAINS];
  bit    invert [CHAINS];
  bit    compare = 1'b0;

  bit    sent [CHAINS][$];
  int    compared [CHAINS];
  int    wrong [CHAINS];

  // Settings
  initial begin
    if (!$value$plusargs("mode=%s", mode) || !(mode inside {"idle", "shift"}))
      $fatal(1, "POWER FAIL: +mode=idle or +mode=shift is required");
    if (!$value$plusargs("core_period_ps=%d", core_period_ps) || core_period_ps < 100)
      $fatal(1, "POWER FAIL: +core_period_ps=N is required");
    if (!$value$plusargs("pix_period_ps=%d", pix_period_ps) || pix_period_ps < 100)
      $fatal(1, "POWER FAIL: +pix_period_ps=N is required");
    if (!$value$plusargs("stop_ns=%d", stop_ns) || stop_ns < 1000)
      $fatal(1, "POWER FAIL: +stop_ns=N is required");
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("scan_en=%d", shift_enable));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      length[chain] = 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
          $fatal(1, "POWER FAIL: +length%0d without +invert%0d", chain, chain);
        invert[chain] = value[0];
        compare = 1'b1;
      end
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    $display("POWER mode %s, clk_core %0d ps, clk_pix %0d ps, end at %0d ns", mode, core_period_ps,
             pix_period_ps, stop_ns);
  end

  // Clocks
  initial begin
    #0;
    fork
      forever #(core_period_ps / 2000.0) clk_core = ~clk_core;
      forever #(pix_period_ps / 2000.0) clk_pix = ~clk_pix;
    join_none
  end

  // Idle mode
  initial begin
    #0;
    if (mode == "idle") begin
      #(reset_ns);
      rst_core_n = 1'b1;
      rst_pix_n  = 1'b1;
      $display("POWER resets released at %0d ns", reset_ns);
      @(posedge s_axis_tready);
      $display("POWER s_axis_tready high at %0.3f ns", $realtime);
    end
  end

  // No output without a frame
  always @(posedge m_axis_tvalid)
    if (mode == "idle" && rst_core_n)
      $error("POWER FAIL: m_axis_tvalid high at %0.3f ns with no frame", $realtime);

  // Shift mode. Both clocks rise together and scan_in changes on the
  // falling edge, so after n rising edges scan_out holds the bit sent
  // before edge n - length.
  initial begin
    logic observed;
    bit   expected;

    #0;
    if (mode == "shift") begin
      rst_core_n = 1'b1;
      rst_pix_n  = 1'b1;
      scan_mode  = 1'b1;
      scan_en    = shift_enable[0];
      if (core_period_ps != pix_period_ps)
        $fatal(1, "POWER FAIL: the shift mode runs both clocks at one period");
      #(core_period_ps / 4000.0);
      forever begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed = scan_out[chain];
          if (compare && scan_en && sent[chain].size() == length[chain]) begin
            expected = sent[chain].pop_front() ^ invert[chain];
            compared[chain]++;
            if (observed !== expected) begin
              if (wrong[chain] < 4)
                $display("POWER chain %0d at %0.3f ns: scan_out %b, expected %b", chain, $realtime, observed,
                         expected);
              wrong[chain]++;
            end
          end
          scan_in[chain] = 1'($urandom);
          if (compare)
            sent[chain].push_back(scan_in[chain]);
        end
        @(negedge clk_core);
      end
    end
  end

  // End of the window
  initial begin
    int total;

    #(stop_ns);
    if (mode == "shift" && !scan_en)
      $display("POWER shift with scan_en low, scan_out not compared");
    else if (mode == "shift" && compare) begin
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("POWER chain %0d length %0d: %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
                 wrong[chain]);
        total += wrong[chain];
        if (compared[chain] == 0)
          total++;
      end
      if (total != 0)
        $error("POWER FAIL: scan_out differs from the shifted scan_in");
    end
    $display("POWER end at %0d ns", stop_ns);
    $finish;
  end

endmodule
