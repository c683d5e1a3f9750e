// ---------------------------------------------------------------
// scan_shift_tb.sv  Pattern flush through every scan chain of rpu
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_PATTERN = 1024;
  localparam real PERIOD_NS  = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_pix  = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // Shift mode: resets released, functional inputs idle
  rpu dut (
    .clk_core      (clk_core),
    .clk_pix       (clk_pix),
    .rst_core_n    (1'b1),
    .rst_pix_n     (1'b1),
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
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks in phase at the shift period
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_pix  = ~clk_pix;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_PATTERN];
  int mismatches [CHAINS];
  int pattern_bits = 64;
  int longest = 0;

  // Chain lengths and output polarity from the trace
  initial begin
    logic observed;
    bit   expected;
    int   offset;

    if (!$value$plusargs("pattern_bits=%d", pattern_bits) || pattern_bits < 8 || pattern_bits > MAX_PATTERN)
      $fatal(1, "SCAN FAIL: +pattern_bits=N (8 to %0d) is required", MAX_PATTERN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: +length%0d=N is required", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "SCAN FAIL: +invert%0d=0|1 is required", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Pattern: 0011 0101 then random bits, different in every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
        pattern[chain][bit_index] = (bit_index < 8) ? 1'(8'b1010_1100 >> bit_index) : 1'($urandom);
      mismatches[chain] = 0;
    end

    // Shift: drive on the falling edge, observe before the next rising edge.
    // After n rising edges scan_out holds bit n - length of the pattern.
    #(PERIOD_NS / 4);
    for (int edges = 0; edges < longest + pattern_bits; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        offset = edges - length[chain];
        if (offset >= 0 && offset < pattern_bits) begin
          expected = pattern[chain][offset] ^ invert[chain];
          if (observed !== expected) begin
            if (mismatches[chain] < 4)
              $display("SCAN chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges, observed, expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (edges < pattern_bits) ? pattern[chain][edges] : 1'b0;
      end
      @(negedge clk_core);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d: %s (%0d of %0d bits wrong)", chain, length[chain],
               mismatches[chain] == 0 ? "PASS" : "FAIL", mismatches[chain], pattern_bits);
    if (mismatches.sum() == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
