// ---------------------------------------------------------------
// rpu_tb.sv  Self-checking top-level testbench of rpu
// ---------------------------------------------------------------

module rpu_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int          BEAT_LIMIT     = 65536;
  localparam logic [35:0] INPUT_END      = 36'hF_FFFF_FFFF;
  localparam logic [67:0] OUTPUT_END     = 68'hF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [65:0] SOLVE_MASK     = ~(66'hF_FFFF << 44);
  localparam real         PIX_PERIOD     = 2.5;
  localparam int          LATENCY_LIMIT  = 560000;
  localparam int          PIXEL_SOLVE    = 8 * 4;
  localparam int          FIXED_SOLVE    = 11559;
  localparam int          FULL_ROI_BEATS = 4096;
  localparam int          CROSSING_LOW   = 2;
  localparam int          CROSSING_HIGH  = 3;
  localparam int          ERROR_LIMIT    = 20;
  localparam int          TAIL_CYCLES    = 3000;
  localparam int          INPUT_DEPTH    = 16;
  localparam int          STALL_CYCLES   = 400;
  localparam real         DRIVE_DELAY    = 0.05;

  // tready falls after height beat 51 of a 32 x 8 frame. The final pass
  // still ends with the 13 beats left, and the next leading packet gets
  // beat 0 but not all five beats into the output FIFO, so the frame
  // after it waits complete for its processing and reads no beat.
  localparam int          STRAY_HOLD_BEAT   = 51;
  localparam int          STRAY_HOLD_CYCLES = 25000;

  // ---------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        clk_pix       = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_pix_n     = 1'b1;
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
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------

  string       test_name      = "";
  string       case_dir       = "tests/cases";
  int          seed           = 1;
  real         core_period    = 0.943;
  bit          input_gaps     = 1'b0;
  bit          ready_held     = 1'b1;
  bit          frame_figures  = 1'b0;
  longint      idle_limit     = 200000;
  int          error_stop     = ERROR_LIMIT;
  logic [63:0] random_state   = 64'h9E37_79B9_7F4A_7C15;

  // ---------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------

  int    error_count = 0;
  string first_error = "";

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s), first: %s", error_count, first_error);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= error_stop)
      $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count == error_stop) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------

  // A local generator keeps the placements of a seed identical in every
  // simulator and independent of a reseeded $urandom.
  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return low + int'(random_state[47:16] % (64'(high) - 64'(low) + 1));
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random_range(0, 1000000)) / 1000000.0;
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  // Every clk_core edge falls on a whole or half picosecond and every
  // clk_pix edge a quarter picosecond off that grid, so the two never
  // coincide and the edge counts have no same-time ordering to rely on.
  task automatic start_clocks();
    real pix_phase;
    pix_phase = 2.0 + real'(random_range(0, 2499)) * 0.001 + 0.00025;
    $display("clk_core %0.4f ns, clk_pix %0.4f ns, clk_pix phase %0.5f ns", core_period, PIX_PERIOD, pix_phase);
    fork
      begin
        #2.0;
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(pix_phase);
        forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
      end
    join_none
  endtask

  // Reset edges sit an eighth of a picosecond off the picosecond grid,
  // so they never meet a clock edge either.
  task automatic wait_until(real target);
    #($ceil(target * 1000.0) / 1000.0 + 0.000125 - $realtime);
  endtask

  task automatic wait_phase(real low, real high);
    wait_until($realtime + random_ns(low, high));
  endtask

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------

  typedef logic [33:0] input_beat_t;
  typedef logic [65:0] output_beat_t;

  logic [35:0] input_file  [BEAT_LIMIT];
  logic [67:0] output_file [BEAT_LIMIT];

  function automatic string case_path(string name, int segment, string direction);
    return $sformatf("%s/%s.%0d.%s.hex", case_dir, name, segment, direction);
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_input(string name, int segment, ref input_beat_t beats[$]);
    string path;
    int    count;
    path = case_path(name, segment, "in");
    beats.delete();
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < BEAT_LIMIT; i++)
      input_file[i] = '0;
    $readmemh(path, input_file);
    count = -1;
    for (int i = 0; i < BEAT_LIMIT; i++) begin
      if (input_file[i] == INPUT_END) begin
        count = i;
        break;
      end
      if (input_file[i][35:34] != 2'b00)
        fail($sformatf("%s line %0d: bits beyond tuser", path, i + 1));
      beats.push_back(input_file[i][33:0]);
    end
    if (count < 0)
      fail($sformatf("%s has no end marker", path));
  endtask

  task automatic load_output(string name, int segment, ref output_beat_t beats[$]);
    string path;
    int    count;
    path = case_path(name, segment, "out");
    beats.delete();
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < BEAT_LIMIT; i++)
      output_file[i] = '0;
    $readmemh(path, output_file);
    count = -1;
    for (int i = 0; i < BEAT_LIMIT; i++) begin
      if (output_file[i] == OUTPUT_END) begin
        count = i;
        break;
      end
      if (output_file[i][67:66] != 2'b00)
        fail($sformatf("%s line %0d: bits beyond tuser", path, i + 1));
      beats.push_back(output_file[i][65:0]);
    end
    if (count < 0)
      fail($sformatf("%s has no end marker", path));
  endtask

  // ---------------------------------------------------------------
  // Stream structure
  // ---------------------------------------------------------------

  typedef struct {
    int first;
    int last;
  } packet_t;

  // Packets whose first beat has tuser low
  function automatic void find_pixel_packets(ref input_beat_t beats[$], ref packet_t packets[$]);
    int first;
    packets.delete();
    first = 0;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i][32]) begin
        if (!beats[first][33])
          packets.push_back('{first: first, last: i});
        first = i + 1;
      end
    end
  endfunction

  function automatic int count_leading_packets(ref output_beat_t beats[$]);
    int count;
    bit packet_start;
    count = 0;
    packet_start = 1'b1;
    foreach (beats[i]) begin
      if (packet_start && beats[i][65])
        count++;
      packet_start = beats[i][64];
    end
    return count;
  endfunction

  // Largest ROI of the configuration packets, for the watchdog
  function automatic int largest_roi(ref input_beat_t beats[$]);
    int largest;
    int position;
    largest = 64;
    position = -1;
    foreach (beats[i]) begin
      if (position < 0 && beats[i][33])
        position = 0;
      if (position == 1 && int'(beats[i][15:0]) * int'(beats[i][31:16]) > largest
          && beats[i][15:0] <= 256 && beats[i][31:16] <= 64)
        largest = int'(beats[i][15:0]) * int'(beats[i][31:16]);
      if (position >= 0)
        position++;
      if (beats[i][32])
        position = -1;
    end
    return largest;
  endfunction

  function automatic void set_idle_limit(int pixels);
    longint limit;
    limit = 10 * 4 * longint'(pixels) + 20 * 2000 + 20000;
    if (limit > idle_limit)
      idle_limit = limit;
  endfunction

  // ---------------------------------------------------------------
  // Expected output
  // ---------------------------------------------------------------

  // Up to two candidate streams are followed at once, for a reset whose
  // outcome hangs on a timing that the ports do not show. A beat is good
  // when it matches a live candidate, and candidates that differ drop out.
  output_beat_t expect_stream [2][$];
  string        expect_name   [2][$];
  int           expect_offset [2][$];
  int           expect_at     [2];
  bit           expect_live   [2];

  function automatic void clear_expected();
    for (int c = 0; c < 2; c++) begin
      expect_stream[c].delete();
      expect_name[c].delete();
      expect_offset[c].delete();
      expect_at[c] = 0;
      expect_live[c] = 1'b0;
    end
  endfunction

  function automatic void append_expected(int c, string name, ref output_beat_t beats[$]);
    int base;
    base = expect_stream[c].size();
    foreach (beats[i]) begin
      expect_stream[c].push_back(beats[i]);
      expect_name[c].push_back(name);
      expect_offset[c].push_back(base);
    end
    expect_live[c] = 1'b1;
  endfunction

  function automatic bit expected_complete();
    for (int c = 0; c < 2; c++)
      if (expect_live[c] && expect_at[c] >= expect_stream[c].size())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string expected_position(int c);
    int at;
    at = expect_at[c];
    if (at >= expect_stream[c].size())
      return $sformatf("beyond the end of the expected stream (%0d beats)", expect_stream[c].size());
    return $sformatf("%s beat %0d", expect_name[c][at], at - expect_offset[c][at]);
  endfunction

  function automatic bit leading_start(int c, int at);
    if (!expect_stream[c][at][65])
      return 1'b0;
    if (at == 0)
      return 1'b1;
    return expect_stream[c][at - 1][64] || expect_name[c][at - 1] != expect_name[c][at];
  endfunction

  // Height beats that follow the leading packet starting at 'at'
  function automatic int heights_after(int c, int at);
    int count;
    count = 0;
    for (int i = at + 5; i < expect_stream[c].size(); i++) begin
      if (expect_stream[c][i][65])
        break;
      count++;
      if (expect_stream[c][i][64])
        break;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------
  // Output observation
  // ---------------------------------------------------------------

  longint core_cycle        = 0;
  real    pix_edge_time     = 0.0;
  longint last_activity     = 0;
  bit     checks_armed      = 1'b0;
  int     output_beats      = 0;
  int     leading_packets   = 0;
  bit     mapping_enabled   = 1'b0;
  longint pixel_last_cycle [$];

  // Per-frame record of the current leading packet
  int     frame_heights     = 0;
  int     height_beats_seen = 0;
  bit     frame_template    = 1'b0;
  longint beat0_cycle       = 0;
  longint first_height_cycle = 0;
  int     frame_solve       = 0;
  int     frame_number      = -1;
  bit     solve_waits [int];
  logic [4:0] leading_status [$];
  bit     output_packet_start = 1'b1;

  // Figures
  int     solve_by_size   [int];
  longint latency_low     [int];
  longint latency_high    [int];
  longint latency_largest = 0;
  real    interval_largest = 0.0;
  int     template_frames = 0;

  function automatic void note_leading(output_beat_t beat, int c, int at);
    bit no_template;
    int solve_count;
    no_template = beat[0];
    solve_count = int'(beat[63:44]);
    frame_number = leading_packets;
    leading_status.push_back(beat[4:0]);
    leading_packets++;
    frame_template = !no_template;
    frame_solve = solve_count;
    beat0_cycle = core_cycle;
    height_beats_seen = 0;
    frame_heights = no_template ? 0 : heights_after(c, at);
    $display("%0.3f ns leading packet %0d: sequence %0d status %02h solve_cycles %0d",
             $realtime, frame_number, beat[31:16], beat[4:0], solve_count);
    if (no_template && solve_count != 0)
      fail($sformatf("%s: solve_cycles %0d in a leading packet without a template", expected_position(c), solve_count));
    if (!no_template) begin
      template_frames++;
      if (solve_count == 0)
        fail($sformatf("%s: solve_cycles is 0 in a leading packet with a template", expected_position(c)));

      // The schedule has no data-dependent step, so the count is eight
      // passes at 4 cycles a pixel and a fixed part, for every frame.
      // The fixed part is that of the 11-lane schedule as built. A frame
      // that waited complete for its processing counts the wait too.
      if (solve_waits.exists(frame_number)) begin
        if (solve_count <= PIXEL_SOLVE * 4 * frame_heights + FIXED_SOLVE)
          fail($sformatf("%s: solve_cycles %0d, not above %0d for %0d pixels after a wait", expected_position(c),
                         solve_count, PIXEL_SOLVE * 4 * frame_heights + FIXED_SOLVE, 4 * frame_heights));
      end
      else if (solve_count != PIXEL_SOLVE * 4 * frame_heights + FIXED_SOLVE)
        fail($sformatf("%s: solve_cycles %0d, not %0d for %0d pixels", expected_position(c), solve_count,
                       PIXEL_SOLVE * 4 * frame_heights + FIXED_SOLVE, 4 * frame_heights));
      if (ready_held) begin
        if (!solve_by_size.exists(frame_heights))
          solve_by_size[frame_heights] = solve_count;
        else if (solve_by_size[frame_heights] != solve_count)
          fail($sformatf("%s: solve_cycles %0d differs from %0d of an earlier frame of the same size",
                         expected_position(c), solve_count, solve_by_size[frame_heights]));
      end
    end
  endfunction

  function automatic void note_height(output_beat_t beat);
    longint latency;
    longint crossing;
    real    interval;
    int     pixels;
    if (!frame_template)
      return;
    if (height_beats_seen == 0) begin
      first_height_cycle = core_cycle;
      if (mapping_enabled && frame_number < pixel_last_cycle.size()) begin
        latency = core_cycle - pixel_last_cycle[frame_number];
        crossing = latency - frame_solve - (core_cycle - beat0_cycle);
        $display("%0.3f ns frame %0d: port latency %0d clk_core cycles, leading to first height %0d, crossing %0d",
                 $realtime, frame_number, latency, core_cycle - beat0_cycle, crossing);
        if (frame_figures) begin
          $display("FIGURE frame_latency_port_cycles %0d", latency);
          $display("FIGURE frame_latency_core_cycles %0d", longint'(frame_solve) + core_cycle - beat0_cycle);
        end
        if (crossing < CROSSING_LOW || crossing > CROSSING_HIGH)
          fail($sformatf("frame %0d: port latency %0d less solve_cycles %0d and %0d cycles from the leading packet leaves %0d crossing cycles, not %0d to %0d",
                         frame_number, latency, frame_solve, core_cycle - beat0_cycle, crossing, CROSSING_LOW, CROSSING_HIGH));
        if (!latency_low.exists(frame_heights)) begin
          latency_low[frame_heights] = latency;
          latency_high[frame_heights] = latency;
        end
        if (latency < latency_low[frame_heights])
          latency_low[frame_heights] = latency;
        if (latency > latency_high[frame_heights])
          latency_high[frame_heights] = latency;
        if (latency > latency_largest)
          latency_largest = latency;
        if (latency_high[frame_heights] - latency_low[frame_heights] > 1)
          fail($sformatf("frame %0d: port latency spread %0d to %0d exceeds one cycle",
                         frame_number, latency_low[frame_heights], latency_high[frame_heights]));
        if (frame_heights == FULL_ROI_BEATS && latency > LATENCY_LIMIT)
          fail($sformatf("frame %0d: port latency %0d exceeds %0d", frame_number, latency, LATENCY_LIMIT));
      end
    end
    height_beats_seen++;
    if (beat[64] && ready_held && frame_heights > 1) begin
      // Heights leave four to a beat, so the first and the last beat carry
      // the 4th and the last pixel, which are 4 * (beats - 1) intervals apart.
      pixels = 4 * frame_heights;
      interval = real'(core_cycle - first_height_cycle) / real'(pixels - 4);
      $display("%0.3f ns frame %0d: %0d heights in %0d cycles, pixel interval %0.4f",
               $realtime, frame_number, pixels, core_cycle - first_height_cycle, interval);
      if (interval > interval_largest)
        interval_largest = interval;
    end
  endfunction

  function automatic void take_output(output_beat_t beat);
    bit           matched;
    int           chosen;
    int           primary;
    bit           similar [2];
    output_beat_t mask;
    output_beat_t wanted;
    string        report;
    output_beats++;
    last_activity = core_cycle;
    matched = 1'b0;
    chosen = -1;
    primary = expect_live[0] ? 0 : 1;
    similar = '{1'b0, 1'b0};
    report = "";
    for (int c = 0; c < 2; c++) begin
      if (!expect_live[c])
        continue;
      if (expect_at[c] >= expect_stream[c].size()) begin
        report = {report, $sformatf(" [%s: got %h]", expected_position(c), beat)};
        expect_live[c] = 1'b0;
        continue;
      end
      mask = leading_start(c, expect_at[c]) ? SOLVE_MASK : '1;
      wanted = expect_stream[c][expect_at[c]];
      if ((beat & mask) == (wanted & mask)) begin
        if (!matched) begin
          matched = 1'b1;
          chosen = c;
        end
      end
      else begin
        report = {report, $sformatf(" [%s: expected %h got %h]", expected_position(c), wanted, beat)};
        expect_live[c] = 1'b0;
        similar[c] = beat[65:64] == wanted[65:64] && (!leading_start(c, expect_at[c]) || beat[31:0] == wanted[31:0]);
      end
    end
    if (!matched) begin
      fail($sformatf("output beat %0d of the run differs:%s", output_beats - 1, report));
      // Candidates with the same packet structure and status stay, or the
      // first one does, so that later beats are still compared in place.
      chosen = similar[1] && !similar[0] ? 1 : primary;
      for (int c = 0; c < 2; c++)
        if (similar[c] || c == chosen)
          expect_live[c] = 1'b1;
    end
    if (beat[65] && output_packet_start && expect_at[chosen] < expect_stream[chosen].size())
      note_leading(beat, chosen, expect_at[chosen]);
    else if (!beat[65])
      note_height(beat);
    for (int c = 0; c < 2; c++)
      if (expect_live[c])
        expect_at[c]++;
    output_packet_start = beat[64];
  endfunction

  // ---------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------

  // A stalled beat must stay, with tvalid, until tready. Only a core
  // reset ends the obligation.
  bit           output_stalled = 1'b0;
  output_beat_t stalled_beat   = '0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (checks_armed) begin
      if (!rst_core_n) begin
        output_stalled = 1'b0;
        if (m_axis_tvalid)
          fail("m_axis_tvalid high at a clk_core edge while rst_core_n is low");
      end
      else begin
        if (output_stalled)
          output_held : assert (m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == stalled_beat)
            else fail($sformatf("m_axis beat %h changed or tvalid fell while tready was low", stalled_beat));
        output_stalled = m_axis_tvalid && !m_axis_tready;
        stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (m_axis_tvalid && m_axis_tready)
          take_output({m_axis_tuser, m_axis_tlast, m_axis_tdata});
      end
    end
  end

  // Accepted input beats, and the clk_core count at each last pixel beat
  bit input_packet_start = 1'b1;
  bit input_packet_pixels = 1'b0;
  int accepted_beats = 0;

  always @(posedge clk_pix) begin
    pix_edge_time = $realtime;
    if (checks_armed && s_axis_tready) begin
      if (!rst_pix_n || !rst_core_n)
        fail("s_axis_tready high at a clk_pix edge while a reset is low");
      else if (s_axis_tvalid) begin
        accepted_beats++;
        last_activity = core_cycle;
        if (input_packet_start)
          input_packet_pixels = !s_axis_tuser;
        input_packet_start = s_axis_tlast;
        if (s_axis_tlast && input_packet_pixels)
          pixel_last_cycle.push_back(core_cycle);
      end
    end
  end

  always @(posedge s_axis_tready)
    if (checks_armed && (!rst_pix_n || !rst_core_n))
      fail("s_axis_tready rose while a reset is low");

  always @(posedge m_axis_tvalid)
    if (checks_armed && !rst_core_n)
      fail("m_axis_tvalid rose while rst_core_n is low");

  // ---------------------------------------------------------------
  // Output backpressure
  // ---------------------------------------------------------------

  int ready_mode      = 0;
  bit ready_next      = 1'b1;
  int ready_remaining = 0;

  task automatic drive_ready();
    forever begin
      @(posedge clk_core);
      if (ready_remaining == 0) begin
        ready_mode = int'(random_range(0, 4));
        case (ready_mode)
          0: ready_remaining = int'(random_range(50, 400));
          1: ready_remaining = int'(random_range(200, 3000));
          2: ready_remaining = int'(random_range(1, 20));
          3: ready_remaining = int'(random_range(100, 1500));
          default: ready_remaining = int'(random_range(20, 200));
        endcase
      end
      ready_remaining--;
      case (ready_mode)
        0: ready_next = random_range(0, 1) == 1;
        1: ready_next = 1'b0;
        2: ready_next = 1'b0;
        3: ready_next = 1'b1;
        default: ready_next = random_range(0, 3) != 0;
      endcase
      #(DRIVE_DELAY);
      m_axis_tready = ready_next;
    end
  endtask

  // ---------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------

  input_beat_t stimulus [$];
  int          drive_index = 0;
  bit          drive_busy  = 1'b0;
  bit          drive_abort = 1'b0;

  function automatic int gap_length();
    int draw;
    if (!input_gaps)
      return 0;
    draw = int'(random_range(0, 999));
    if (draw < 700)
      return 0;
    if (draw < 980)
      return int'(random_range(1, 4));
    return int'(random_range(20, 300));
  endfunction

  // Inputs change DRIVE_DELAY after the clock edge and never at it,
  // because a simulator may otherwise let the design see the new value at
  // the edge that should still take the old one.
  task automatic drive_beats(int first, int last, bit first_without_gap);
    int gap;
    bit taken;
    drive_busy = 1'b1;
    drive_index = first;
    while (drive_index <= last && !drive_abort) begin
      gap = (first_without_gap && drive_index == first) ? 0 : gap_length();
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) begin
          @(posedge clk_pix);
          #(DRIVE_DELAY);
          if (drive_abort)
            break;
        end
        if (drive_abort)
          break;
      end
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[drive_index];
      do begin
        @(posedge clk_pix);
        taken = s_axis_tready && rst_pix_n && rst_core_n;
        #(DRIVE_DELAY);
      end while (!taken && !drive_abort);
      if (taken)
        drive_index++;
    end
    s_axis_tvalid = 1'b0;
    drive_busy = 1'b0;
  endtask

  task automatic stop_driver();
    if (drive_busy) begin
      drive_abort = 1'b1;
      wait_driver(1);
    end
    drive_abort = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  // The flag is polled, because a level wait on a variable set inside a
  // forked task is mistranslated by some simulator versions.
  task automatic wait_driver(int poll_cycles);
    while (drive_busy)
      repeat (poll_cycles)
        @(posedge clk_pix);
    #(2.0 * DRIVE_DELAY);
  endtask

  task automatic wait_driver_index(int index);
    while (drive_busy && drive_index < index)
      @(posedge clk_pix);
    #(2.0 * DRIVE_DELAY);
  endtask

  task automatic start_driver(int first, int last);
    drive_busy = 1'b1;
    fork
      drive_beats(first, last, 1'b1);
    join_none
    #0;
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic check_core_release(real release_time);
    #(3.0 * core_period + 3.0 * PIX_PERIOD + 0.001);
    if (rst_core_n && rst_pix_n && !s_axis_tready)
      fail($sformatf("s_axis_tready still low 3 clk_core + 3 clk_pix cycles after rst_core_n rose at %0.3f ns",
                     release_time));
  endtask

  task automatic check_pix_release(real release_time);
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_pix);
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high before the third clk_pix edge after rst_pix_n rose at %0.3f ns",
                       release_time));
    end
    #0.01;
    if (rst_core_n && rst_pix_n && !s_axis_tready)
      fail($sformatf("s_axis_tready did not rise on the third clk_pix edge after rst_pix_n rose at %0.3f ns",
                     release_time));
  endtask

  task automatic check_fall_at_once(bit core);
    #0.001;
    if (s_axis_tready)
      fail("s_axis_tready did not fall at once on a reset");
    if (core && m_axis_tvalid)
      fail("m_axis_tvalid did not fall at once on rst_core_n");
  endtask

  // Both resets, at the start and between repetitions
  task automatic reset_both(ref output_beat_t next_expected[$], input string next_name,
                            ref input_beat_t next_stimulus[$], input int held_back);
    real release_time;
    wait_phase(0.0, PIX_PERIOD);
    rst_core_n = 1'b0;
    wait_phase(0.0, 1.0);
    rst_pix_n = 1'b0;
    clear_expected();
    append_expected(0, next_name, next_expected);
    output_packet_start = 1'b1;
    input_packet_start = 1'b1;
    check_fall_at_once(1'b1);
    stop_driver();
    stimulus = next_stimulus;
    start_driver(0, stimulus.size() - 1 - held_back);
    repeat (int'(random_range(4, 10)))
      @(posedge clk_pix);
    repeat (int'(random_range(4, 10)))
      @(posedge clk_core);
    wait_phase(0.0, PIX_PERIOD);
    if (random_range(0, 1) == 1) begin
      rst_pix_n = 1'b1;
      wait_phase(0.0, 4.0);
      rst_core_n = 1'b1;
    end
    else begin
      rst_core_n = 1'b1;
      wait_phase(0.0, 4.0);
      rst_pix_n = 1'b1;
    end
    release_time = $realtime;
    fork
      check_core_release(release_time);
    join_none
  endtask

  // After a reset the rest of an interrupted pixel packet is still sent
  // ahead of the next segment, and the ingest must discard those beats.
  // Two pixel beats without tlast follow the rest. Its tlast must not end
  // the discard, because parsing resumes only at a beat with tuser high.
  task automatic follow_on(ref input_beat_t next_stimulus[$]);
    input_beat_t rest [$];
    for (int i = drive_index; i < stimulus.size() && !stimulus[i][33]; i++) begin
      rest.push_back(stimulus[i]);
      if (stimulus[i][32])
        break;
    end
    if (rest.size() > 0) begin
      $display("%0d beats of the interrupted pixel packet and 2 stray pixel beats follow the reset", rest.size());
      rest.push_back({2'b00, 32'h5A3C_C3A5});
      rest.push_back({2'b00, 32'hA5C3_3C5A});
    end
    stimulus = {rest, next_stimulus};
  endtask

  // Core reset alone. The next segment's first beat is presented before
  // the release, so it is taken at the first edge with tready high.
  task automatic reset_core_alone(int width, ref output_beat_t next_expected[$], input string next_name,
                                  ref input_beat_t next_stimulus[$]);
    real assert_time;
    real release_time;
    rst_core_n = 1'b0;
    assert_time = $realtime;
    $display("%0.3f ns rst_core_n low for %0d clk_core cycles, %0d input beats and %0d output beats so far",
             $realtime, width, drive_index, output_beats);
    clear_expected();
    append_expected(0, next_name, next_expected);
    output_packet_start = 1'b1;
    input_packet_start = 1'b1;
    check_fall_at_once(1'b1);
    stop_driver();
    follow_on(next_stimulus);
    start_driver(0, stimulus.size() - 1);
    while ($realtime < assert_time + real'(width) * core_period)
      @(posedge clk_core);
    wait_phase(0.0, core_period);
    rst_core_n = 1'b1;
    release_time = $realtime;
    fork
      check_core_release(release_time);
    join_none
  endtask

  // Pixel reset alone, with the output stream carrying on. Without
  // rest_sent the source drops the rest of an interrupted packet. The
  // last 'held_back' beats are left for the caller to present.
  task automatic reset_pix_alone(int width, ref input_beat_t next_stimulus[$], input bit rest_sent = 1'b1,
                                 input int held_back = 0);
    real assert_time;
    real release_time;
    rst_pix_n = 1'b0;
    assert_time = $realtime;
    $display("%0.3f ns rst_pix_n low for %0d clk_pix cycles, %0d input beats and %0d output beats so far",
             $realtime, width, drive_index, output_beats);
    input_packet_start = 1'b1;
    check_fall_at_once(1'b0);
    stop_driver();
    if (rest_sent)
      follow_on(next_stimulus);
    else
      stimulus = next_stimulus;
    start_driver(0, stimulus.size() - 1 - held_back);
    while ($realtime < assert_time + real'(width) * PIX_PERIOD)
      @(posedge clk_pix);
    wait_phase(0.0, PIX_PERIOD);
    rst_pix_n = 1'b1;
    release_time = $realtime;
    fork
      check_pix_release(release_time);
    join_none
  endtask

  // ---------------------------------------------------------------
  // Completion and watchdog
  // ---------------------------------------------------------------

  task automatic wait_for_completion(string what);
    longint start;
    start = core_cycle;
    while (drive_busy || !expected_complete())
      #(100.0 * core_period);
    // Nothing may follow the expected stream
    repeat (TAIL_CYCLES)
      @(posedge clk_core);
    $display("%0.3f ns %s complete after %0d clk_core cycles, %0d input and %0d output beats in the run",
             $realtime, what, core_cycle - start, accepted_beats, output_beats);
  endtask

  task automatic wait_core_cycles(longint cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------
  // Single-segment cases
  // ---------------------------------------------------------------

  input_beat_t  segment_in  [$];
  output_beat_t segment_out [$];

  task automatic run_case(string name);
    packet_t pixel_packets [$];
    load_input(name, 0, segment_in);
    load_output(name, 0, segment_out);
    if (error_count > 0)
      finish_run();
    find_pixel_packets(segment_in, pixel_packets);
    set_idle_limit(largest_roi(segment_in));
    mapping_enabled = ready_held && pixel_packets.size() == count_leading_packets(segment_out);
    $display("%s: %0d input beats, %0d expected output beats, %0d leading packets, latency measured %0d",
             name, segment_in.size(), segment_out.size(), count_leading_packets(segment_out), mapping_enabled);
    clear_expected();
    append_expected(0, $sformatf("%s.0.out", name), segment_out);
    stimulus = segment_in;
    start_driver(0, stimulus.size() - 1);
    wait_for_completion(name);
  endtask

  // ---------------------------------------------------------------
  // Core reset repetitions
  // ---------------------------------------------------------------

  task automatic run_reset_core();
    input_beat_t  before_in  [$];
    output_beat_t before_out [$];
    input_beat_t  after_in   [$];
    output_beat_t after_out  [$];
    packet_t      pixel_packets [$];
    packet_t      frame;
    int           solve_known;
    int           first_leading;
    int           placement;
    int           width;
    int           beat;
    load_input("reset_core", 0, before_in);
    load_output("reset_core", 0, before_out);
    load_input("reset_core", 1, after_in);
    load_output("reset_core", 1, after_out);
    if (error_count > 0)
      finish_run();
    find_pixel_packets(before_in, pixel_packets);
    if (pixel_packets.size() < 2) begin
      fail("reset_core.0.in holds fewer than two pixel packets");
      finish_run();
    end
    frame = pixel_packets[1];
    set_idle_limit(largest_roi(before_in));
    set_idle_limit(largest_roi(after_in));
    solve_known = 0;

    // During output first, so the solve length is known for the next
    for (placement = 0; placement < 4; placement++) begin
      if (placement > 0)
        reset_both(before_out, "reset_core.0.out", before_in, 0);
      else begin
        clear_expected();
        append_expected(0, "reset_core.0.out", before_out);
        stimulus = before_in;
        start_driver(0, stimulus.size() - 1);
      end
      first_leading = leading_packets;
      width = (placement == 0) ? 4 : int'(random_range(4, 12));
      case (placement)
        0: begin
          beat = int'(random_range(1, 200));
          $display("placement: during F1's height packet, after %0d height beats", beat);
          while (leading_packets < first_leading + 2)
            #(100.0 * core_period);
          while (height_beats_seen < beat)
            @(posedge clk_core);
          solve_known = frame_solve;

          // Assert inside a cycle that shows a valid beat
          do begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
          end while (!m_axis_tvalid);
          wait_phase(0.0, core_period - 3.0 * DRIVE_DELAY);
        end
        1: begin
          beat = int'(random_range(16, 150));
          $display("placement: during F1's last solve, %0d cycles before its leading packet", beat);
          wait_driver_index(frame.last + 1);
          wait_core_cycles(longint'(solve_known) - beat);
          if (leading_packets >= first_leading + 2)
            fail("reset_core: F1's leading packet came before the planned reset during its solve");
          wait_phase(0.0, core_period);
        end
        2: begin
          beat = int'(random_range(frame.first + 1, frame.last));
          $display("placement: inside F1's pixel packet, at input beat %0d", beat);
          wait_driver_index(beat);
          wait_phase(0.0, PIX_PERIOD);
        end
        default: begin
          $display("placement: after the last beat of segment 0, in the middle of F2's configuration");
          wait_driver(1);
          repeat (int'(random_range(0, 40)))
            @(posedge clk_pix);
          wait_phase(0.0, PIX_PERIOD);
        end
      endcase
      reset_core_alone(width, after_out, "reset_core.1.out", after_in);
      wait_for_completion($sformatf("reset_core placement %0d", placement));
    end
  endtask

  // ---------------------------------------------------------------
  // Pixel reset repetitions
  // ---------------------------------------------------------------

  task automatic run_reset_pix();
    input_beat_t  early_in   [$];
    output_beat_t early_out  [$];
    input_beat_t  after_in   [$];
    output_beat_t after_out  [$];
    input_beat_t  late_in    [$];
    output_beat_t late_out   [$];
    input_beat_t  late_after_in  [$];
    output_beat_t late_after_out [$];
    packet_t      pixel_packets [$];
    packet_t      frame;
    int           placement;
    int           width;
    int           beat;
    real          offset;
    load_input("reset_pix", 0, early_in);
    load_output("reset_pix", 0, early_out);
    load_input("reset_pix", 1, after_in);
    load_output("reset_pix", 1, after_out);
    load_input("reset_pix_late", 0, late_in);
    load_output("reset_pix_late", 0, late_out);
    load_input("reset_pix_late", 1, late_after_in);
    load_output("reset_pix_late", 1, late_after_out);
    if (error_count > 0)
      finish_run();
    if (late_after_in.size() != after_in.size())
      fail("reset_pix_late.1.in differs from reset_pix.1.in in length");
    else
      for (int i = 0; i < after_in.size(); i++)
        if (late_after_in[i] != after_in[i]) begin
          fail($sformatf("reset_pix_late.1.in differs from reset_pix.1.in at beat %0d", i));
          break;
        end
    for (int i = 0; i < early_in.size(); i++)
      if (early_in[i] != late_in[i]) begin
        fail($sformatf("reset_pix_late.0.in differs from reset_pix.0.in at beat %0d", i));
        break;
      end
    find_pixel_packets(late_in, pixel_packets);
    if (pixel_packets.size() < 3) begin
      fail("reset_pix_late.0.in holds fewer than three pixel packets");
      finish_run();
    end
    frame = pixel_packets[2];
    set_idle_limit(largest_roi(late_in));
    set_idle_limit(largest_roi(after_in));

    for (placement = 0; placement < 4; placement++) begin
      clear_expected();
      if (placement == 0) begin
        stimulus = late_in;
        start_driver(0, stimulus.size() - 2);
      end
      else if (placement == 3)
        reset_both(early_out, "reset_pix.0.out", early_in, 0);
      else
        reset_both(late_out, "reset_pix_late.0.out", late_in, placement == 1 ? 1 : 0);
      clear_expected();
      width = (placement == 1) ? 4 : int'(random_range(4, 10));
      case (placement)
        0: begin
          // The last beat is presented by hand, and rst_pix_n falls
          // shortly before the edge that would take it.
          offset = random_ns(0.1, 0.9);
          $display("placement: %0.3f ns before the clk_pix edge that would accept F2's last beat", offset);
          append_expected(0, "reset_pix.0.out", early_out);
          append_expected(0, "reset_pix.1.out", after_out);
          wait_driver(1);
          s_axis_tvalid = 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[stimulus.size() - 1];
          while (!s_axis_tready) begin
            @(posedge clk_pix);
            #(DRIVE_DELAY);
          end
          wait_until(pix_edge_time + PIX_PERIOD - offset);
        end
        1: begin
          offset = random_ns(0.1, 2.4);
          $display("placement: %0.3f ns after the clk_pix edge that accepted F2's last beat", offset);
          append_expected(0, "reset_pix_late.0.out", late_out);
          append_expected(0, "reset_pix_late.1.out", late_after_out);
          append_expected(1, "reset_pix.0.out", early_out);
          append_expected(1, "reset_pix.1.out", after_out);
          // The last beat is presented by hand too, to time the reset from
          // the edge that takes it.
          wait_driver(1);
          s_axis_tvalid = 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[stimulus.size() - 1];
          do
            @(posedge clk_pix);
          while (!s_axis_tready);
          drive_index = stimulus.size();
          #(DRIVE_DELAY);
          s_axis_tvalid = 1'b0;
          wait_until(pix_edge_time + offset);
        end
        2: begin
          beat = int'(random_range(16, 60));
          $display("placement: %0d clk_pix cycles after F2's last beat", beat);
          append_expected(0, "reset_pix_late.0.out", late_out);
          append_expected(0, "reset_pix_late.1.out", late_after_out);
          wait_driver(4);
          repeat (beat)
            @(posedge clk_pix);
          wait_phase(0.0, PIX_PERIOD);
        end
        default: begin
          beat = int'(random_range(frame.first + 32, early_in.size()));
          $display("placement: inside F2's pixel packet, after %0d input beats", beat);
          append_expected(0, "reset_pix.0.out", early_out);
          append_expected(0, "reset_pix.1.out", after_out);
          wait_driver_index(beat);
          wait_phase(0.0, PIX_PERIOD);
        end
      endcase
      reset_pix_alone(width, after_in);
      wait_for_completion($sformatf("reset_pix placement %0d", placement));
      if (placement == 1)
        $display("reset_pix placement 1: F2 completed %0d", expect_live[0]);
    end
  endtask

  // ---------------------------------------------------------------
  // Pixel reset with a complete frame waiting
  // ---------------------------------------------------------------

  // Position of beat 0 of leading packet 'number' in a stream
  function automatic int leading_index(ref output_beat_t beats[$], input int number);
    int count;
    bit packet_start;
    count = 0;
    packet_start = 1'b1;
    foreach (beats[i]) begin
      if (packet_start && beats[i][65]) begin
        if (count == number)
          return i;
        count++;
      end
      packet_start = beats[i][64];
    end
    return -1;
  endfunction

  task automatic run_reset_pix_queued();
    input_beat_t  before_in   [$];
    output_beat_t before_out  [$];
    input_beat_t  after_in    [$];
    output_beat_t after_out   [$];
    output_beat_t marked      [$];
    output_beat_t cleared     [$];
    packet_t      pixel_packets [$];
    int           waiting;
    int           first_after;
    int           position;
    int           quiet;
    int           last_index;
    int           dropped_count;
    int           dropped_at;
    load_input("reset_pix_queued", 0, before_in);
    load_output("reset_pix_queued", 0, before_out);
    load_input("reset_pix_queued", 1, after_in);
    load_output("reset_pix_queued", 1, after_out);
    if (error_count > 0)
      finish_run();

    // Segment 0 ends with the frame to be dropped, after the waiting one
    find_pixel_packets(before_in, pixel_packets);
    waiting = pixel_packets.size() - 2;
    first_after = count_leading_packets(before_out);
    if (waiting < 2 || first_after != waiting + 1 || count_leading_packets(after_out) < 2) begin
      fail("reset_pix_queued: case files do not hold the expected frames");
      finish_run();
    end
    set_idle_limit(largest_roi(before_in));
    set_idle_limit(largest_roi(after_in));

    // The model sets dropped in the next frame that it completes. At the
    // ports the bit goes to the first leading packet whose beat 0 enters
    // the output FIFO after the reset. That is the waiting frame's, or the
    // stalled frame's before it when none of its beats found room, which
    // the ports do not show, so both streams are followed.
    cleared = after_out;
    cleared[0][1] = 1'b0;
    clear_expected();
    for (int c = 0; c < 2; c++) begin
      marked = before_out;
      position = leading_index(marked, waiting - c);
      marked[position][1] = 1'b1;
      append_expected(c, "reset_pix_queued.0.out", marked);
      append_expected(c, "reset_pix_queued.1.out", cleared);
    end

    // Fill the output with leading packets and stall the input
    ready_held = 1'b0;
    m_axis_tready = 1'b0;
    stimulus = before_in;
    start_driver(0, stimulus.size() - 1);
    quiet = 0;
    last_index = drive_index;
    while (drive_busy && quiet < STALL_CYCLES) begin
      @(posedge clk_pix);
      quiet = (drive_index == last_index) ? quiet + 1 : 0;
      last_index = drive_index;
    end
    $display("%0.3f ns input stalled after %0d of %0d beats, frame %0d ends at beat %0d",
             $realtime, drive_index, stimulus.size(), waiting, pixel_packets[waiting].last);

    // A waiting frame leaves exactly the FIFO's depth of beats behind it
    if (!drive_busy || s_axis_tready || drive_index != pixel_packets[waiting].last + 1 + INPUT_DEPTH) begin
      fail($sformatf("reset_pix_queued: input stalled after %0d beats, not %0d with frame %0d waiting",
                     drive_index, pixel_packets[waiting].last + 1 + INPUT_DEPTH, waiting));
      finish_run();
    end

    wait_phase(0.0, PIX_PERIOD);
    reset_pix_alone(int'(random_range(4, 10)), after_in);
    repeat (int'(random_range(20, 200)))
      @(posedge clk_core);
    #(DRIVE_DELAY);
    m_axis_tready = 1'b1;
    wait_for_completion("reset_pix_queued");

    // Status of every leading packet at the port
    dropped_count = 0;
    dropped_at = -1;
    foreach (leading_status[i])
      if (leading_status[i][1]) begin
        dropped_count++;
        dropped_at = i;
      end
    $display("reset_pix_queued: %0d leading packets, dropped in %0d of them, last at packet %0d",
             leading_status.size(), dropped_count, dropped_at);
    if (leading_status.size() != first_after + count_leading_packets(after_out))
      fail($sformatf("reset_pix_queued: %0d leading packets, not %0d", leading_status.size(),
                     first_after + count_leading_packets(after_out)));
    else begin
      if (dropped_count != 1 || (dropped_at != waiting && dropped_at != waiting - 1))
        fail($sformatf("reset_pix_queued: dropped set in %0d leading packets, last at %0d, not once at %0d or %0d",
                       dropped_count, dropped_at, waiting - 1, waiting));
      if (!leading_status[first_after][0])
        fail($sformatf("reset_pix_queued: leading packet %0d, the first complete frame after the drop, has a template",
                       first_after));
    end
  endtask

  // ---------------------------------------------------------------
  // Pixel resets with no frame in flight, and behind stray beats
  // ---------------------------------------------------------------

  // Holds tready low for 'cycles' clk_core cycles from the transfer of
  // height beat 'beat' of leading packet 'packet' of the run
  task automatic stall_after_height(int packet, int beat, int cycles);
    do begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
    end while (frame_number < packet || (frame_number == packet && height_beats_seen < beat));
    m_axis_tready = 1'b0;
    $display("%0.3f ns m_axis_tready low for %0d clk_core cycles after height beat %0d of leading packet %0d",
             $realtime, cycles, height_beats_seen, frame_number);
    repeat (cycles)
      @(posedge clk_core);
    #(DRIVE_DELAY);
    m_axis_tready = 1'b1;
  endtask

  // Waits until the driver has passed beat 'first' and then had no beat
  // taken for STALL_CYCLES clk_pix cycles, and checks that exactly the
  // FIFO's depth of beats from 'first' on waits
  task automatic wait_stray_stall(int first, string what);
    int quiet;
    int last_index;
    wait_driver_index(first);
    quiet = 0;
    last_index = drive_index;
    while (drive_busy && quiet < STALL_CYCLES) begin
      @(posedge clk_pix);
      quiet = (drive_index == last_index) ? quiet + 1 : 0;
      last_index = drive_index;
    end
    $display("%0.3f ns %s: input stalled after %0d of %0d beats, stray beats from beat %0d",
             $realtime, what, drive_index, stimulus.size(), first);
    if (!drive_busy || s_axis_tready || drive_index != first + INPUT_DEPTH)
      fail($sformatf("%s: input stalled after %0d beats, not %0d with the stray beats waiting unread",
                     what, drive_index, first + INPUT_DEPTH));
  endtask

  function automatic void check_status(int packet, int bit_index, bit value, string what);
    string name;
    name = bit_index == 0 ? "no_template" : "dropped";
    if (packet >= leading_status.size())
      fail($sformatf("reset_pix_stray: leading packet %0d (%s) missing", packet, what));
    else if (leading_status[packet][bit_index] != value)
      fail($sformatf("reset_pix_stray: leading packet %0d (%s) has %s = %0d, not %0d", packet, what, name,
                     leading_status[packet][bit_index], value));
  endfunction

  // Presents the last beat of the stimulus, the first beat of a
  // configuration packet, and lowers rst_pix_n 'low' to 'high' ns after
  // the clk_pix edge that accepts it. Leading packet 'packet' belongs to
  // the frame ahead, which is being solved and must not have left.
  task automatic reset_after_config_beat(int packet, real low, real high, ref input_beat_t next_stimulus[$],
                                         input int held_back);
    longint accept_cycle;
    wait_driver(1);

    // The wait lets the ingest read the frame's last pixel beat, which
    // might otherwise still wait in a full FIFO when the reset comes.
    repeat (INPUT_DEPTH)
      @(posedge clk_pix);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b1;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[stimulus.size() - 1];
    do
      @(posedge clk_pix);
    while (!(s_axis_tready && rst_pix_n && rst_core_n));
    accept_cycle = core_cycle;
    drive_index = stimulus.size();
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;

    // Fall before the beat can have crossed
    wait_until(pix_edge_time + random_ns(low, high));
    $display("%0.3f ns rst_pix_n falls %0.3f ns and %0d clk_core edges after the edge that accepted a configuration beat",
             $realtime, $realtime - pix_edge_time, core_cycle - accept_cycle);
    if (leading_packets != packet)
      fail($sformatf("reset_pix_stray: %0d leading packets before the reset after a configuration beat, not %0d",
                     leading_packets, packet));
    reset_pix_alone(int'(random_range(4, 5)), next_stimulus, 1'b0, held_back);
  endtask

  // Segment 0 ends with a short configuration packet, which is dropped
  // during the solve of the frame before, and the reset follows that
  // frame's heights with the ingest discarding up to the next
  // configuration. Segments 1 and 2 end with stray pixel beats that wait
  // unread behind a complete frame, and segment 2 with a configuration
  // packet behind them. Segments 3 and 4 end with the first beat of a
  // configuration packet, which is in the FIFO's crossing at the reset.
  task automatic run_reset_pix_stray();
    input_beat_t  first_in   [$];
    output_beat_t first_out  [$];
    input_beat_t  second_in  [$];
    output_beat_t second_out [$];
    input_beat_t  third_in   [$];
    output_beat_t third_out  [$];
    input_beat_t  fourth_in  [$];
    output_beat_t fourth_out [$];
    input_beat_t  fifth_in   [$];
    output_beat_t fifth_out  [$];
    input_beat_t  sixth_in   [$];
    output_beat_t sixth_out  [$];
    packet_t      pixel_packets [$];
    int           first_leading;
    int           stray_first;
    int           behind_first;
    load_input("reset_pix_stray", 0, first_in);
    load_output("reset_pix_stray", 0, first_out);
    load_input("reset_pix_stray", 1, second_in);
    load_output("reset_pix_stray", 1, second_out);
    load_input("reset_pix_stray", 2, third_in);
    load_output("reset_pix_stray", 2, third_out);
    load_input("reset_pix_stray", 3, fourth_in);
    load_output("reset_pix_stray", 3, fourth_out);
    load_input("reset_pix_stray", 4, fifth_in);
    load_output("reset_pix_stray", 4, fifth_out);
    load_input("reset_pix_stray", 5, sixth_in);
    load_output("reset_pix_stray", 5, sixth_out);
    if (error_count > 0)
      finish_run();
    if (count_leading_packets(first_out) != 2 || count_leading_packets(second_out) != 5
        || count_leading_packets(third_out) != 3 || count_leading_packets(fourth_out) != 2
        || count_leading_packets(fifth_out) != 2 || count_leading_packets(sixth_out) != 2) begin
      fail("reset_pix_stray: case files do not hold the expected frames");
      finish_run();
    end
    find_pixel_packets(second_in, pixel_packets);
    stray_first = pixel_packets[pixel_packets.size() - 1].first;
    find_pixel_packets(third_in, pixel_packets);
    behind_first = pixel_packets[pixel_packets.size() - 1].first;
    set_idle_limit(largest_roi(first_in));
    set_idle_limit(largest_roi(second_in));
    set_idle_limit(largest_roi(third_in));
    set_idle_limit(largest_roi(fourth_in));
    set_idle_limit(largest_roi(fifth_in));
    set_idle_limit(largest_roi(sixth_in));

    reset_both(first_out, "reset_pix_stray.0.out", first_in, 0);
    append_expected(0, "reset_pix_stray.1.out", second_out);
    append_expected(0, "reset_pix_stray.2.out", third_out);
    append_expected(0, "reset_pix_stray.3.out", fourth_out);
    append_expected(0, "reset_pix_stray.4.out", fifth_out);
    append_expected(0, "reset_pix_stray.5.out", sixth_out);
    first_leading = leading_packets;

    // The frames before the stray beats wait for their processing
    solve_waits[first_leading + 6] = 1'b1;
    solve_waits[first_leading + 9] = 1'b1;
    fork
      begin
        stall_after_height(first_leading + 4, STRAY_HOLD_BEAT, STRAY_HOLD_CYCLES);
        stall_after_height(first_leading + 7, STRAY_HOLD_BEAT, STRAY_HOLD_CYCLES);
      end
    join_none

    // No frame in flight, the short packet's drop already reported
    wait_driver(1);
    while (expect_at[0] < first_out.size())
      @(posedge clk_core);
    repeat (int'(random_range(20, 200)))
      @(posedge clk_core);
    wait_phase(0.0, PIX_PERIOD);
    reset_pix_alone(int'(random_range(4, 6)), second_in, 1'b0);

    // Stray beats waiting unread
    wait_stray_stall(stray_first, "reset_pix_stray segment 1");
    wait_phase(0.0, PIX_PERIOD);
    reset_pix_alone(int'(random_range(4, 6)), third_in, 1'b0);

    // A configuration packet waiting behind stray beats
    wait_stray_stall(behind_first, "reset_pix_stray segment 2");
    wait_phase(0.0, PIX_PERIOD);
    reset_pix_alone(int'(random_range(4, 6)), fourth_in, 1'b0, 1);

    // A configuration beat accepted just before the fall, within one
    // clk_core period of either grade and then close to the edge
    reset_after_config_beat(first_leading + 11, 0.3, 0.85, fifth_in, 1);
    reset_after_config_beat(first_leading + 13, 0.1, 0.2, sixth_in, 0);
    wait_for_completion("reset_pix_stray");

    // Status at the port
    check_status(first_leading + 1, 1, 1'b1, "the frame solved while the short packet was dropped");
    check_status(first_leading + 2, 1, 1'b0, "the first frame after the reset");
    check_status(first_leading + 2, 0, 1'b1, "the first frame after the reset");
    check_status(first_leading + 3, 0, 1'b0, "the second frame after the reset");
    check_status(first_leading + 6, 1, 1'b0, "the frame ahead of the stray beats");
    check_status(first_leading + 7, 0, 1'b0, "the first frame after the reset over stray beats");
    check_status(first_leading + 9, 1, 1'b1, "the frame ahead of the waiting configuration");
    check_status(first_leading + 10, 1, 1'b0, "the first frame after the reset over a configuration");
    check_status(first_leading + 10, 0, 1'b1, "the first frame after the reset over a configuration");
    check_status(first_leading + 11, 0, 1'b0, "the second frame after the reset over a configuration");
    check_status(first_leading + 11, 1, 1'b1, "the frame solved as the reset met a crossing configuration beat");
    check_status(first_leading + 12, 1, 1'b0, "the first frame after the reset over a crossing beat");
    check_status(first_leading + 12, 0, 1'b1, "the first frame after the reset over a crossing beat");
    check_status(first_leading + 13, 0, 1'b0, "the second frame after the reset over a crossing beat");
    check_status(first_leading + 13, 1, 1'b1, "the frame solved as the reset met a beat 100 to 200 ps old");
    check_status(first_leading + 14, 1, 1'b0, "the first frame after the reset over a beat 100 to 200 ps old");
    check_status(first_leading + 14, 0, 1'b1, "the first frame after the reset over a beat 100 to 200 ps old");
    check_status(first_leading + 15, 0, 1'b0, "the second frame after the reset over a beat 100 to 200 ps old");
  endtask

  // ---------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------

  task automatic report_figures();
    if (template_frames < 2)
      fail($sformatf("workload: %0d frames with a template, at least two needed", template_frames));
    if (!mapping_enabled || latency_largest == 0)
      fail("workload: frame latency not measured");
    $display("FIGURE frame_latency_cycles %0d", latency_largest);
    if (interval_largest == real'(int'(interval_largest)))
      $display("FIGURE pixel_interval_cycles %0d", int'(interval_largest));
    else
      $display("FIGURE pixel_interval_cycles %0.4f", interval_largest);
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("error_stop=%d", error_stop));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_range(0, 1));
    $display("rpu_tb: test %s, seed %0d", test_name, seed);
    start_clocks();

    // Power-up reset, both domains
    #0.5;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    checks_armed = 1'b1;
    check_fall_at_once(1'b1);
    #20.0;
    repeat (int'(random_range(4, 12)))
      @(posedge clk_pix);
    wait_phase(0.0, PIX_PERIOD);
    rst_pix_n = 1'b1;
    wait_phase(0.0, 3.0);
    rst_core_n = 1'b1;

    case (test_name)
      "workload": begin
        frame_figures = 1'b1;
        run_case("workload");
        report_figures();
      end
      "stalls": begin
        input_gaps = 1'b1;
        ready_held = 1'b0;
        fork
          drive_ready();
        join_none
        run_case("stalls");
      end
      "reset_core": run_reset_core();
      "reset_pix": run_reset_pix();
      "reset_pix_queued": begin
        run_reset_pix_queued();
        run_reset_pix_stray();
      end
      "malformed", "small", "origin", "edges", "projective", "flat", "dropped": begin
        input_gaps = 1'b1;
        run_case(test_name);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Watchdog on port silence and simulated time
  initial begin
    #10.0;
    forever begin
      #(1000.0 * core_period);
      if (checks_armed && core_cycle - last_activity > idle_limit) begin
        $display("watchdog: no transfer for %0d clk_core cycles, next output %s", core_cycle - last_activity,
                 expected_position(0));
        fail($sformatf("watchdog: no transfer for %0d clk_core cycles; input beat %0d of %0d, next output %s",
                       core_cycle - last_activity, drive_index, stimulus.size(), expected_position(0)));
        finish_run();
      end
      if ($realtime > 5.0e6) begin
        $display("watchdog: 5 ms of simulated time");
        fail("watchdog: 5 ms of simulated time");
        finish_run();
      end
    end
  end

endmodule
