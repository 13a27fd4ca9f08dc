// mancos_tm testbench
`timescale 1ns/1ps

module mancos_tm_tb;

  import tm_tb_pkg::*;

  localparam int MAX_ITS      = 16384;
  localparam int MAX_TPC      = 65536;
  localparam int MAX_EXPECTED = 65536;
  localparam int MAX_RING     = 4096;
  localparam int MAX_SEGMENTS = 1024;
  localparam int IDLE_BASE    = 100000;
  localparam int COMPACTION_CYCLES = 5000;
  localparam int PASS_QUIET_CYCLES = 1200;

  localparam int STOP_NONE    = 0;
  localparam int STOP_BEATS   = 1;
  localparam int STOP_MATCH   = 2;
  localparam int STOP_TRAILER = 3;

  // Clocks
  real period_ns;
  real ring_period_ns;
  real core_reset_ns;
  real ring_reset_ns;
  real both_reset_ns;

  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.709;
    return value;
  endfunction

  int period_ps;
  int first_edge_ps;

  initial begin
    int high_ps;
    period_ps = int'(clock_period() * 1000.0);
    high_ps = period_ps / 2;
    first_edge_ps = period_ps - high_ps;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Start ring_clk at an odd phase so that its edges drift against clk.
  localparam int RING_FIRST_EDGE_PS = 1373;

  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_EDGE_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // Ports
  logic         its_tvalid;
  logic         its_tready;
  logic [511:0] its_tdata;
  logic         its_tlast;
  logic         tpc_tvalid;
  logic         tpc_tready;
  logic [511:0] tpc_tdata;
  logic         tpc_tlast;
  logic         match_tvalid;
  logic         match_tready;
  logic [63:0]  match_tdata;
  logic         match_tlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  mancos_tm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .its_tvalid     (its_tvalid),
    .its_tready     (its_tready),
    .its_tdata      (its_tdata),
    .its_tlast      (its_tlast),
    .tpc_tvalid     (tpc_tvalid),
    .tpc_tready     (tpc_tready),
    .tpc_tdata      (tpc_tdata),
    .tpc_tlast      (tpc_tlast),
    .match_tvalid   (match_tvalid),
    .match_tready   (match_tready),
    .match_tdata    (match_tdata),
    .match_tlast    (match_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tm_axis_source #(.DEPTH(MAX_ITS)) its_source (
    .clk    (clk),
    .tvalid (its_tvalid),
    .tdata  (its_tdata),
    .tlast  (its_tlast),
    .tready (its_tready)
  );

  tm_axis_source #(.DEPTH(MAX_TPC)) tpc_source (
    .clk    (clk),
    .tvalid (tpc_tvalid),
    .tdata  (tpc_tdata),
    .tlast  (tpc_tlast),
    .tready (tpc_tready)
  );

  tm_ring_agent ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // Random numbers, the same sequence in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Case data
  // The bench runs from the project's root, so it reads the cases of the
  // patched copy there unless +cases= names another folder.
  localparam string CASE_ROOT = "tests/cases";

  string case_root;
  string case_name;
  string case_dir;
  int its_count;
  int tpc_count;
  int ring_count;
  int expected_count;
  int segment_count;

  logic [67:0]  expected [MAX_EXPECTED];
  logic [63:0]  ring_operations [MAX_RING];
  logic [63:0]  segment_info [MAX_SEGMENTS];
  logic [31:0]  segment_starts [MAX_SEGMENTS];
  logic [447:0] counter_lines [MAX_SEGMENTS];
  logic [31:0]  count_lines [5];

  int  segment_first   [MAX_SEGMENTS];
  int  segment_trailer [MAX_SEGMENTS];
  int  first_operation      [MAX_SEGMENTS + 2];
  bit  gated           [MAX_SEGMENTS];
  logic [15:0] segment_cut [MAX_SEGMENTS];
  logic [63:0] trailer_seen [MAX_SEGMENTS];

  // Count data lines, leaving out comments and blank lines
  function automatic int data_lines(input string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      int i;
      i = 0;
      while (i < line.len() && (line.getc(i) == " " || line.getc(i) == "\t" ||
                                line.getc(i) == "\n" || line.getc(i) == "\r"))
        i++;
      if (i == line.len())
        continue;
      if (i + 1 < line.len() && line.getc(i) == "/" && line.getc(i + 1) == "/")
        continue;
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic void check_file(input string name, input int entries, input int limit,
                                     input bit may_be_empty);
    int lines;
    lines = data_lines({case_dir, "/", name});
    if (lines < 0)
      fail($sformatf("case file %s/%s is missing", case_dir, name));
    if (lines != entries)
      fail($sformatf("case file %s/%s holds %0d entries, counts.hex says %0d", case_dir, name,
                     lines, entries));
    if (entries == 0 && !may_be_empty)
      fail($sformatf("case file %s/%s is empty", case_dir, name));
    if (entries > limit)
      fail($sformatf("case file %s/%s holds %0d entries, the testbench takes %0d", case_dir, name,
                     entries, limit));
  endfunction

  function automatic logic [7:0] segment_number(input int k);
    return segment_info[k][7:0];
  endfunction

  task automatic load_case();
    int lines;
    int trailers;

    case_dir = {case_root, "/", case_name};
    $display("case %s", case_dir);

    lines = data_lines({case_dir, "/counts.hex"});
    if (lines < 0)
      fail($sformatf("case file %s/counts.hex is missing", case_dir));
    if (lines != 5)
      fail($sformatf("case file %s/counts.hex holds %0d entries, expected 5", case_dir, lines));
    $readmemh({case_dir, "/counts.hex"}, count_lines);
    its_count = count_lines[0];
    tpc_count = count_lines[1];
    ring_count = count_lines[2];
    expected_count = count_lines[3];
    segment_count = count_lines[4];

    check_file("its.hex", its_count, MAX_ITS, 1'b0);
    check_file("tpc.hex", tpc_count, MAX_TPC, 1'b0);
    check_file("ring.hex", ring_count, MAX_RING, 1'b1);
    check_file("expected.hex", expected_count, MAX_EXPECTED, 1'b0);
    check_file("segments.hex", segment_count, MAX_SEGMENTS, 1'b0);
    check_file("counters.hex", segment_count, MAX_SEGMENTS, 1'b0);
    check_file("starts.hex", segment_count, MAX_SEGMENTS, 1'b0);

    its_source.load({case_dir, "/its.hex"}, its_count);
    tpc_source.load({case_dir, "/tpc.hex"}, tpc_count);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, expected_count - 1);
    $readmemh({case_dir, "/segments.hex"}, segment_info, 0, segment_count - 1);
    $readmemh({case_dir, "/counters.hex"}, counter_lines, 0, segment_count - 1);
    $readmemh({case_dir, "/starts.hex"}, segment_starts, 0, segment_count - 1);
    if (ring_count > 0)
      $readmemh({case_dir, "/ring.hex"}, ring_operations, 0, ring_count - 1);

    // Split the expected stream at its trailers
    trailers = 0;
    for (int i = 0; i < expected_count; i++) begin
      if ($isunknown(expected[i]))
        fail($sformatf("expected.hex line %0d is not hexadecimal", i));
      if (expected[i][64] !== (expected[i][63:62] == 2'b01))
        fail($sformatf("expected.hex line %0d (%h): TLAST and beat type disagree", i, expected[i]));
      if (i == 0 || expected[i - 1][64]) begin
        if (trailers >= segment_count)
          fail("expected.hex holds more segments than segments.hex");
        segment_first[trailers] = i;
      end
      if (expected[i][64]) begin
        segment_trailer[trailers] = i;
        if (expected[i][60:53] !== segment_number(trailers))
          fail($sformatf("expected.hex trailer %0d carries segment %0d, segments.hex says %0d",
                         trailers, expected[i][60:53], segment_number(trailers)));
        trailers++;
      end
    end
    if (trailers != segment_count || !expected[expected_count - 1][64])
      fail($sformatf("expected.hex holds %0d complete segments, segments.hex %0d", trailers,
                     segment_count));

    // Group the ring operations by segment
    for (int k = 0; k <= segment_count + 1; k++)
      first_operation[k] = ring_count;
    for (int i = ring_count - 1; i >= 0; i--) begin
      int k;
      k = int'(ring_operations[i][63:56]);
      if ($isunknown(ring_operations[i]) || k > segment_count)
        fail($sformatf("ring.hex line %0d (%h) is not valid", i, ring_operations[i]));
      for (int j = 0; j <= k; j++)
        first_operation[j] = i;
    end
    for (int i = 1; i < ring_count; i++) begin
      if (ring_operations[i][63:56] < ring_operations[i - 1][63:56])
        fail($sformatf("ring.hex line %0d is out of segment order", i));
      if (ring_operations[i][63:56] == ring_operations[i - 1][63:56] &&
          ring_operations[i][55] && !ring_operations[i - 1][55])
        fail($sformatf("ring.hex line %0d: early operation after a late one of its segment", i));
    end

    // Check where each segment starts on both streams
    for (int k = 0; k < segment_count; k++) begin
      if (start_beat(1'b0, k) >= its_count || start_beat(1'b1, k) >= tpc_count ||
          (k > 0 && (start_beat(1'b0, k) <= start_beat(1'b0, k - 1) ||
                     start_beat(1'b1, k) <= start_beat(1'b1, k - 1))))
        fail($sformatf("starts.hex line %0d (%h) is not valid", k, segment_starts[k]));
      if (!its_source.beats[start_beat(1'b0, k)][FLAG_FIRST] ||
          !tpc_source.beats[start_beat(1'b1, k)][FLAG_FIRST])
        fail($sformatf("starts.hex line %0d (%h) points at a beat without the first flag", k,
                       segment_starts[k]));
    end

    $display("case %s: %0d ITS beats, %0d TPC beats, %0d ring operations, %0d match beats in %0d segments",
             case_name, its_count, tpc_count, ring_count, expected_count, segment_count);
  endtask

  function automatic int start_beat(input bit tpc, input int k);
    return tpc ? int'(segment_starts[k][15:0]) : int'(segment_starts[k][31:16]);
  endfunction

  function automatic bit has_operations(input int k);
    return first_operation[k] < first_operation[k + 1];
  endfunction

  // Tell whether a segment needs the ring for more than a read of ID
  function automatic bit configures_first_segment(input int k);
    for (int i = first_operation[k]; i < first_operation[k + 1]; i++)
      if (ring_operations[i][54:48] != 7'h02 || ring_operations[i][47:32] != REG_ID)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_early_operations(input int k);
    return has_operations(k) && k > 0 && ring_operations[first_operation[k]][55];
  endfunction

  // Test settings
  string test_name;
  int seed;
  int ready_percent = 0;
  bit hold_for_counters;
  bit counters_each_trailer;
  bit check_contention;
  int inject_segment;
  int lanes;

  // Match stream checking
  bit case_active = 1'b0;
  int check_segment = 0;
  int check_line = 0;
  int trailers_done = 0;
  int case_match_beats = 0;
  int segment_matches;
  bit have_key;
  logic [38:0] last_key;
  bit its_used [1024];
  bit tpc_used [8192];
  bit expect_reset_trailer = 1'b0;
  int reset_trailers = 0;
  int beats_compared = 0;

  function automatic void clear_used();
    for (int i = 0; i < 1024; i++)
      its_used[i] = 1'b0;
    for (int i = 0; i < 8192; i++)
      tpc_used[i] = 1'b0;
    have_key = 1'b0;
    segment_matches = 0;
  endfunction

  // The fewest passes hold only for the lane count that the case was made for.
  function automatic int fewest_passes(input int k);
    if (int'(segment_info[k][15:8]) != lanes)
      return 1;
    return int'(segment_info[k][47:32]);
  endfunction

  function automatic int most_passes(input int k);
    return int'(segment_info[k][63:48]);
  endfunction

  function automatic void check_passes(input int k, input longint passes, input string what);
    if (passes < fewest_passes(k) || passes > most_passes(k))
      fail($sformatf("segment %0d: %s gives %0d scoring passes, expected %0d to %0d", k, what, passes,
                     fewest_passes(k), most_passes(k)));
  endfunction

  function automatic void check_property_beat(input logic [64:0] beat);
    logic [63:0] data;
    logic [67:0] model_trailer;
    logic [38:0] key;
    data = beat[63:0];
    model_trailer = expected[segment_trailer[check_segment]];
    if (!beat[64]) begin
      if (data[63:48] !== 16'h0 || data[31:29] !== 3'h0 || data[15:10] !== 6'h0)
        fail($sformatf("segment %0d match %0d: reserved bits set in %h", check_segment,
                       segment_matches, data));
      key = {data[47:32], data[9:0], data[28:16]};
      if (data[47:32] >= segment_cut[check_segment])
        fail($sformatf("segment %0d match %0d (%h): chi-square %h not below the cut %h",
                       check_segment, segment_matches, data, data[47:32],
                       segment_cut[check_segment]));
      if (have_key && key <= last_key)
        fail($sformatf("segment %0d match %0d (%h): key not above the previous key %h",
                       check_segment, segment_matches, data, last_key));
      if (its_used[data[9:0]])
        fail($sformatf("segment %0d match %0d (%h): ITS track %0d sent twice", check_segment,
                       segment_matches, data, data[9:0]));
      if (tpc_used[data[28:16]])
        fail($sformatf("segment %0d match %0d (%h): TPC track %0d sent twice", check_segment,
                       segment_matches, data, data[28:16]));
      its_used[data[9:0]] = 1'b1;
      tpc_used[data[28:16]] = 1'b1;
      last_key = key;
      have_key = 1'b1;
      segment_matches++;
      if (segment_info[check_segment][31:16] != 16'hFFFF &&
          segment_matches > int'(segment_info[check_segment][31:16]))
        fail($sformatf("segment %0d: %0d matches, more than its %0d candidates", check_segment,
                       segment_matches, segment_info[check_segment][31:16]));
    end else begin
      if (data[63:61] !== 3'b010 || data[3:0] !== 4'h0)
        fail($sformatf("segment %0d trailer %h: wrong type or reserved bits", check_segment, data));
      if (data[60:53] !== model_trailer[60:53])
        fail($sformatf("segment %0d trailer %h: segment number %0d, expected %0d", check_segment,
                       data, data[60:53], model_trailer[60:53]));
      if (int'(data[52:42]) != segment_matches)
        fail($sformatf("segment %0d trailer %h: match count %0d, %0d matches were sent",
                       check_segment, data, data[52:42], segment_matches));
      if (data[41:32] !== model_trailer[41:32] || data[31:18] !== model_trailer[31:18])
        fail($sformatf("segment %0d trailer %h: ITS drops %0d and TPC drops %0d, expected %0d and %0d",
                       check_segment, data, data[41:32], data[31:18], model_trailer[41:32],
                       model_trailer[31:18]));
    end
  endfunction

  function automatic void check_match_beat(input logic [64:0] beat);
    if (beat[64] !== (beat[63:62] == 2'b01))
      fail($sformatf("match beat %h: TLAST %b on a beat of type %b", beat[63:0], beat[64],
                     beat[63:62]));
    if (expect_reset_trailer) begin
      if (beat !== RESET_TRAILER)
        fail($sformatf("first match beat after rst_n release: expected reset trailer %h, got %h",
                       RESET_TRAILER, beat));
      expect_reset_trailer = 1'b0;
      reset_trailers++;
      return;
    end
    if (!case_active || check_segment >= segment_count)
      fail($sformatf("unexpected match beat %h (tlast %b) after %0d segments", beat[63:0], beat[64],
                     trailers_done));
    if (!beat[64])
      case_match_beats++;
    check_property_beat(beat);

    // Compare every bit but the pass count, which is checked against its bounds.
    if (check_line > segment_trailer[check_segment] ||
        {beat[64:18], beat[3:0]} !== {expected[check_line][64:18], expected[check_line][3:0]} ||
        (!beat[64] && beat[17:4] !== expected[check_line][17:4]))
      fail($sformatf("segment %0d beat %0d (expected.hex line %0d): expected %h, got %h",
                     check_segment, check_line - segment_first[check_segment], check_line,
                     expected[check_line][64:0], beat));
    if (beat[64]) begin
      check_passes(check_segment, beat[17:4], "the trailer");
      $display("%t: segment %0d done, %0d matches, %0d scoring passes", $realtime, check_segment,
               beat[52:42], beat[17:4]);
    end
    check_line++;
    beats_compared++;
    if (beat[64]) begin
      trailer_seen[check_segment] = beat[63:0];
      check_segment++;
      trailers_done++;
      if (check_segment < segment_count)
        check_line = segment_first[check_segment];
      clear_used();
    end
  endfunction

  // Watch the ports: reset windows, AXI rules, match beats, activity
  int fall_edges = 0;
  int rise_edges = 0;
  bit released_once = 1'b0;
  int discarded_at_reset = 0;
  int idle_cycles = 0;
  longint idle_limit = 300000;
  logic previous_match_valid = 1'b0;
  logic previous_match_ready = 1'b0;
  logic previous_match_last;
  logic [63:0] previous_match_data;

  always @(posedge clk) begin
    bit its_move;
    bit tpc_move;
    bit match_move;
    its_move = its_tvalid === 1'b1 && its_tready === 1'b1;
    tpc_move = tpc_tvalid === 1'b1 && tpc_tready === 1'b1;
    match_move = match_tvalid === 1'b1 && match_tready === 1'b1;

    if (rst_n !== 1'b1) begin
      rise_edges = 0;
      fall_edges++;
      if (fall_edges >= 4) begin
        if (its_tready !== 1'b0 || tpc_tready !== 1'b0 || match_tvalid !== 1'b0)
          fail($sformatf("at clk edge %0d after rst_n fell: its_tready %b tpc_tready %b match_tvalid %b, all must be low",
                         fall_edges, its_tready, tpc_tready, match_tvalid));
        if (fall_edges == 4)
          case_active = 1'b0;
      end else if (its_move || tpc_move) begin
        discarded_at_reset++;
      end
    end else begin
      fall_edges = 0;
      if (rise_edges < 1000000)
        rise_edges++;
      if (rise_edges == 1) begin
        expect_reset_trailer = 1'b1;
        released_once = 1'b1;
      end
      if (rise_edges <= 4 && (its_tready !== 1'b0 || tpc_tready !== 1'b0))
        fail($sformatf("at clk edge %0d after rst_n rose: its_tready %b tpc_tready %b, must stay low to edge 4",
                       rise_edges, its_tready, tpc_tready));
      if (rise_edges > 4) begin
        if ($isunknown({its_tready, tpc_tready, match_tvalid}))
          fail($sformatf("unknown handshake output: its_tready %b tpc_tready %b match_tvalid %b",
                         its_tready, tpc_tready, match_tvalid));
        if (match_tvalid && $isunknown({match_tlast, match_tdata}))
          fail($sformatf("match beat with unknown bits: tlast %b data %h", match_tlast, match_tdata));
      end
      if (rise_edges > 1 && previous_match_valid === 1'b1 && previous_match_ready !== 1'b1 &&
          (match_tvalid !== 1'b1 || match_tdata !== previous_match_data || match_tlast !== previous_match_last))
        fail($sformatf("match beat changed before it was taken: was %b %h, now valid %b %b %h",
                       previous_match_last, previous_match_data, match_tvalid, match_tlast, match_tdata));
    end

    // Beats before the first release come from the power-up state and are not judged.
    if (match_move && released_once)
      check_match_beat({match_tlast, match_tdata});

    if (its_move || tpc_move || match_move || ring_in_valid === 1'b1 || ring_out_valid === 1'b1)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > idle_limit)
      fail($sformatf("no activity on any port for %0d clk cycles", idle_limit));

    previous_match_valid = match_tvalid;
    previous_match_ready = match_tready;
    previous_match_last = match_tlast;
    previous_match_data = match_tdata;
  end

  // Drive match_tready, with occasional long stalls
  int stall_cycles = 0;

  initial
    match_tready = 1'b0;

  always @(posedge clk) begin
    if (ready_percent >= 100) begin
      match_tready <= 1'b1;
    end else if (stall_cycles > 0) begin
      stall_cycles--;
      match_tready <= 1'b0;
    end else if (next_random() % 400 == 0) begin
      stall_cycles = random_range(8, 96);
      match_tready <= 1'b0;
    end else begin
      match_tready <= (next_random() % 100) < ready_percent;
    end
  end

  // Configuration as the testbench has set it
  logic [31:0] staged [64];
  logic [15:0] active_cut;
  bit staged_dirty;

  function automatic void clear_configuration();
    for (int a = 0; a < 64; a++)
      staged[a] = staging_default(16'(a));
    active_cut = 16'h0100;
    staged_dirty = 1'b0;
  endfunction

  // Waiting
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reset_trailer();
    int cycles;
    cycles = 0;
    while (rise_edges < 2) begin
      @(posedge clk);
      if (++cycles > 100000)
        fail("rst_n release not seen");
    end
    cycles = 0;
    while (expect_reset_trailer) begin
      @(posedge clk);
      if (++cycles > 5000)
        fail("no reset trailer within 5000 clk cycles of the rst_n release");
    end
  endtask

  // Resets

  // Keep reset edges 40 ps clear of both rising clock edges. At the same
  // instant as a clock edge, the testbench and the synchronizer could count
  // that edge differently.
  task automatic clear_of_clock_edges();
    for (int tries = 0; tries < 20; tries++) begin
      longint now_ps;
      longint clk_phase;
      longint ring_phase;
      now_ps = longint'($realtime * 1000.0);
      clk_phase = (now_ps - first_edge_ps + 1000 * period_ps) % period_ps;
      ring_phase = (now_ps - RING_FIRST_EDGE_PS + 4000000) % 4000;
      if (clk_phase >= 40 && clk_phase <= period_ps - 40 && ring_phase >= 40 && ring_phase <= 3960)
        return;
      #0.047;
    end
  endtask

  task automatic set_core_reset(input logic level);
    clear_of_clock_edges();
    rst_n = level;
  endtask

  task automatic set_ring_reset(input logic level);
    clear_of_clock_edges();
    ring_rst_n = level;
  endtask

  task automatic set_both_resets(input logic level);
    clear_of_clock_edges();
    rst_n = level;
    ring_rst_n = level;
  endtask

  task automatic initial_reset();
    logic [31:0] status;
    #(both_reset_ns + 0.217);
    set_ring_reset(1'b1);
    #0.311;
    set_core_reset(1'b1);
    clear_configuration();
    wait_reset_trailer();
    ring.wait_edges(10);
    ring.acquire();
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ring.read(REG_STATUS, status);
    ring.release_ring();
    lanes = int'(status[19:16]);
    // The sizing parameter may be set below its planned range of 2 to 6.
    if (lanes < 1 || lanes > 6)
      fail($sformatf("STATUS %h gives LANES %0d, outside 1 to 6", status, lanes));
    // Allow a whole segment's scoring without port activity, with margin.
    idle_limit = IDLE_BASE;
    for (int k = 0; k < segment_count; k++) begin
      longint candidates;
      candidates = counter_lines[k][32 * CNT_CANDIDATES_SCORED +: 32];
      if (candidates != 32'hFFFF_FFFF && IDLE_BASE + 2 * candidates / lanes > idle_limit)
        idle_limit = IDLE_BASE + 2 * candidates / lanes;

      // A pass can hold a compaction for every 112 candidates after the first 240.
      if (most_passes(k) > 1 &&
          IDLE_BASE + COMPACTION_CYCLES * (longint'(segment_info[k][31:16]) / 112 + 2) > idle_limit)
        idle_limit = IDLE_BASE + COMPACTION_CYCLES * (longint'(segment_info[k][31:16]) / 112 + 2);
    end
    $display("%t: out of reset, LANES %0d, idle limit %0d clk cycles", $realtime, lanes, idle_limit);
  endtask

  // Assert rst_n alone at minimum length. With keep_valid both TVALIDs stay
  // high through the reset; with restart the case begins again so that beat 0
  // is presented in the first cycle after the release.
  task automatic core_reset(input bit keep_valid, input bit restart);
    real asserted_at;
    if (keep_valid) begin
      its_source.hold_valid = 1'b1;
      tpc_source.hold_valid = 1'b1;
      its_source.limit = its_source.count;
      tpc_source.limit = tpc_source.count;
      its_source.running = 1'b1;
      tpc_source.running = 1'b1;
      @(posedge clk);
      #(period_ns * random_range(10, 90) / 100.0);
    end
    set_core_reset(1'b0);
    asserted_at = $realtime;
    $display("%t: rst_n asserted (%0d ITS and %0d TPC beats taken, %0d segments checked)", $realtime,
             its_source.moved, tpc_source.moved, trailers_done);
    while (fall_edges < 4)
      @(posedge clk);
    clear_configuration();
    if (restart && configures_first_segment(0)) begin
      // The case needs ring operations before its first beat, so a beat that
      // alignment discards is presented at the release instead.
      its_source.limit = its_source.stray_index + 1;
      tpc_source.limit = tpc_source.stray_index + 1;
      its_source.restart(its_source.stray_index);
      tpc_source.restart(tpc_source.stray_index);
    end else if (restart) begin
      arm_case();
      its_source.restart(0);
      tpc_source.restart(0);
    end else begin
      its_source.running = 1'b0;
      tpc_source.running = 1'b0;
      its_source.restart(its_source.position);
      tpc_source.restart(tpc_source.position);
    end
    #(asserted_at + core_reset_ns - $realtime);
    its_source.hold_valid = 1'b0;
    tpc_source.hold_valid = 1'b0;
    its_source.hold_once = keep_valid;
    tpc_source.hold_once = keep_valid;
    set_core_reset(1'b1);
    wait_clk(2);
    if (restart && configures_first_segment(0)) begin
      int cycles;
      cycles = 0;
      while (its_source.position <= its_source.stray_index ||
             tpc_source.position <= tpc_source.stray_index) begin
        @(posedge clk);
        if (++cycles > 5000)
          fail("beat presented at the rst_n release not taken within 5000 cycles");
      end
      begin_case();
    end
  endtask

  task automatic core_reset_pulse();
    set_core_reset(1'b0);
    #(core_reset_ns);
    set_core_reset(1'b1);
    clear_configuration();
  endtask

  task automatic ring_reset_pulse();
    set_ring_reset(1'b0);
    #(ring_reset_ns);
    set_ring_reset(1'b1);
  endtask

  // Case control
  int next_gate;
  int beats_at_start;

  task automatic arm_case();
    check_segment = 0;
    check_line = 0;
    trailers_done = 0;
    case_match_beats = 0;
    clear_used();
    for (int k = 0; k < segment_count; k++)
      segment_cut[k] = active_cut;
    next_gate = 1;
    set_limits();
    case_active = 1'b1;
    beats_at_start = its_source.moved + tpc_source.moved;
  endtask

  // Hold both streams before the next segment that needs the ring first
  function automatic void set_limits();
    int g;
    g = next_gate;
    while (g < segment_count && !gated[g])
      g++;
    its_source.limit = (g < segment_count) ? start_beat(1'b0, g) : its_source.count;
    tpc_source.limit = (g < segment_count) ? start_beat(1'b1, g) : tpc_source.count;
  endfunction

  // Early operations of segment k run while segment k-1 is scored, the
  // others once its trailer has been received.
  task automatic run_operations(input int k, input bit early);
    for (int i = first_operation[k]; i < first_operation[k + 1]; i++) begin
      logic [7:0] op;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      if (k > 0 && ring_operations[i][55] != early)
        continue;
      op = {1'b0, ring_operations[i][54:48]};
      address = ring_operations[i][47:32];
      data = ring_operations[i][31:0];
      ring.acquire();
      case (op)
        8'h01: begin
          ring.write_expect(address, data, STATUS_DONE);
          if (is_staging(address)) begin
            staged[address[5:0]] = data;
            staged_dirty = 1'b1;
          end
        end
        8'h02: begin
          ring.read(address, read_data);
          if (read_data !== data)
            fail($sformatf("ring.hex line %0d: register %h reads %h, expected %h", i, address,
                           read_data, data));
        end
        8'h03: begin
          ring.write_expect(REG_CONTROL, 32'h1, STATUS_DONE);
          active_cut = staged[REG_CHI2_CUT][15:0];
          staged_dirty = 1'b0;
        end
        8'h04: ring.write_expect(address, data, STATUS_REFUSED);
        default: fail($sformatf("ring.hex line %0d: unknown operation %h", i, op));
      endcase
      ring.release_ring();
    end
    for (int j = k; j < segment_count; j++)
      segment_cut[j] = active_cut;
  endtask

  task automatic wait_streams_at_limit();
    int cycles;
    cycles = 0;
    while (its_source.position < its_source.limit || tpc_source.position < tpc_source.limit ||
           !its_source.idle() || !tpc_source.idle()) begin
      @(posedge clk);
      if (++cycles > idle_limit)
        fail("streams did not deliver their beats up to the next stop");
    end
  endtask

  task automatic serve_begin_case();
    its_source.running = 1'b0;
    tpc_source.running = 1'b0;
    arm_case();
    run_operations(0, 1'b0);
    its_source.running = 1'b1;
    tpc_source.running = 1'b1;
    its_source.restart(0);
    tpc_source.restart(0);
    if (inject_segment == 0)
      inject_pending_commit(0);
  endtask

  function automatic bit stop_now(input int mode, input int argument);
    case (mode)
      STOP_BEATS:   return its_source.moved + tpc_source.moved - beats_at_start >= argument;
      STOP_MATCH:   return case_match_beats > 0;
      STOP_TRAILER: return trailers_done >= argument;
      default:      return 1'b0;
    endcase
  endfunction

  task automatic wait_segments(input int segments, input int mode, input int argument,
                               output bit stopped);
    stopped = 1'b0;
    while (trailers_done < segments) begin
      if (stop_now(mode, argument)) begin
        stopped = 1'b1;
        return;
      end
      @(posedge clk);
    end
    stopped = stop_now(mode, argument);
  endtask

  // Run the case on from where it stands, until it ends or the stop
  // condition holds
  task automatic serve_continue_case(input int mode, input int argument, output bit stopped);
    for (int k = next_gate; k < segment_count; k++) begin
      if (gated[k] || counters_each_trailer) begin
        if (has_early_operations(k)) begin
          wait_streams_at_limit();
          run_operations(k, 1'b1);
        end
        wait_segments(k, mode, argument, stopped);
        if (stopped)
          return;
        if (hold_for_counters || counters_each_trailer)
          serve_counters(k - 1, gated[k]);
        if (gated[k]) begin
          run_operations(k, 1'b0);
          next_gate = k + 1;
          set_limits();
          if (inject_segment == k)
            inject_pending_commit(k);
        end
      end
    end
    next_gate = segment_count;
    if (has_early_operations(segment_count)) begin
      wait_streams_at_limit();
      run_operations(segment_count, 1'b1);
    end
    wait_segments(segment_count, mode, argument, stopped);
    if (stopped && trailers_done < segment_count)
      return;
    stopped = 1'b0;
    if (hold_for_counters || counters_each_trailer)
      serve_counters(segment_count - 1, 1'b1);
    run_operations(segment_count, 1'b0);
    $display("%t: case %s complete, %0d segments and %0d beats checked", $realtime, case_name,
             trailers_done, beats_compared);
  endtask

  task automatic run_case();
    bit stopped;
    begin_case();
    continue_case(STOP_NONE, 0, stopped);
  endtask

  // The case procedures run in one process for the same reason as ring
  // accesses, so that the build does not copy them into every caller.
  localparam int COMMAND_BEGIN    = 1;
  localparam int COMMAND_CONTINUE = 2;
  localparam int COMMAND_COUNTERS = 3;
  localparam int COMMAND_CLEARED  = 4;

  int command = 0;
  int command_mode;
  int command_argument;
  string command_text;
  bit command_result;

  initial begin
    forever begin
      wait (command != 0);
      command_result = 1'b0;
      case (command)
        COMMAND_BEGIN:    serve_begin_case();
        COMMAND_CONTINUE: serve_continue_case(command_mode, command_argument, command_result);
        COMMAND_COUNTERS: serve_counters(command_argument, command_mode != 0);
        COMMAND_CLEARED:  serve_cleared_state(command_text);
        default:          fail($sformatf("unknown command %0d", command));
      endcase
      command = 0;
    end
  end

  task automatic run_command(input int code, input int mode, input int argument, input string text,
                             output bit result);
    wait (command == 0);
    command_mode = mode;
    command_argument = argument;
    command_text = text;
    command = code;
    wait (command == 0);
    result = command_result;
  endtask

  task automatic begin_case();
    bit result;
    run_command(COMMAND_BEGIN, 0, 0, "", result);
  endtask

  task automatic continue_case(input int mode, input int argument, output bit stopped);
    run_command(COMMAND_CONTINUE, mode, argument, "", stopped);
  endtask

  task automatic check_counters(input int k, input bit held);
    bit result;
    run_command(COMMAND_COUNTERS, held, k, "", result);
  endtask

  task automatic check_cleared_state(input string what);
    bit result;
    run_command(COMMAND_CLEARED, 0, 0, what, result);
  endtask

  // Counters after a trailer
  longint candidates_total;
  longint scoring_cycles_total;

  task automatic serve_counters(input int k, input bit held);
    logic [31:0] value [COUNTERS];
    logic [31:0] status;
    logic [31:0] expected_value;
    logic [63:0] trailer;
    ring.acquire();
    for (int i = 0; i < COUNTERS; i++)
      ring.read(REG_COUNTER_FIRST + 16'(i), value[i]);
    if (held)
      ring.read(REG_STATUS, status);
    ring.release_ring();

    // SEGMENTS_DONE and SEGMENTS_DISCARDED are live, so they are compared only
    // while the next segment is held back.
    for (int i = 0; i < COUNTERS; i++) begin
      expected_value = counter_lines[k][32 * i +: 32];
      if (!held && (i == CNT_SEGMENTS_DONE || i == CNT_SEGMENTS_DISCARDED))
        continue;
      if (expected_value !== 32'hFFFF_FFFF && value[i] !== expected_value)
        fail($sformatf("segment %0d: %s reads %0d, expected %0d", k, counter_name(i), value[i],
                       expected_value));
    end

    trailer = trailer_seen[k];
    if (trailer[41:32] !== saturate(value[CNT_ITS_INDEX_DROPS], 1023))
      fail($sformatf("segment %0d: trailer ITS drops %0d, ITS_INDEX_DROPS %0d", k, trailer[41:32],
                     value[CNT_ITS_INDEX_DROPS]));
    if (trailer[31:18] !== saturate(longint'(value[CNT_TPC_INDEX_DROPS]) +
                                    longint'(value[CNT_TPC_SLICE_DROPS]), 16383))
      fail($sformatf("segment %0d: trailer TPC drops %0d, TPC_INDEX_DROPS %0d + TPC_SLICE_DROPS %0d",
                     k, trailer[31:18], value[CNT_TPC_INDEX_DROPS], value[CNT_TPC_SLICE_DROPS]));
    if (trailer[17:4] !== saturate(value[CNT_SCORING_PASSES], 16383))
      fail($sformatf("segment %0d: trailer scoring passes %0d, SCORING_PASSES %0d", k,
                     trailer[17:4], value[CNT_SCORING_PASSES]));
    check_passes(k, value[CNT_SCORING_PASSES], "SCORING_PASSES");
    if (trailer[52:42] !== value[CNT_MATCHES][10:0] || value[CNT_MATCHES][31:11] != 0)
      fail($sformatf("segment %0d: trailer match count %0d, MATCHES %0d", k, trailer[52:42],
                     value[CNT_MATCHES]));
    if (held && status[15:8] !== segment_number(k))
      fail($sformatf("segment %0d: STATUS %h gives last closed segment %0d, expected %0d", k,
                     status, status[15:8], segment_number(k)));
    // Each lane scores at most one candidate a cycle, and every pair under
    // the cut is scored in the first pass.
    if (longint'(value[CNT_CANDIDATES_SCORED]) > lanes * longint'(value[CNT_SCORING_CYCLES]) ||
        longint'(value[CNT_LANE_BUSY]) > lanes * longint'(value[CNT_SCORING_CYCLES]))
      fail($sformatf("segment %0d: CANDIDATES_SCORED %0d or LANE_BUSY_CYCLES %0d above LANES %0d x SCORING_CYCLES %0d",
                     k, value[CNT_CANDIDATES_SCORED], value[CNT_LANE_BUSY], lanes,
                     value[CNT_SCORING_CYCLES]));
    if (value[CNT_LANE_CONTENTION] > value[CNT_LANE_BUSY] ||
        value[CNT_UNDER_CUT] > value[CNT_CANDIDATES_SCORED])
      fail($sformatf("segment %0d: LANE_CONTENTION_CYCLES %0d above LANE_BUSY_CYCLES %0d, or CANDIDATES_UNDER_CUT %0d above CANDIDATES_SCORED %0d",
                     k, value[CNT_LANE_CONTENTION], value[CNT_LANE_BUSY], value[CNT_UNDER_CUT],
                     value[CNT_CANDIDATES_SCORED]));
    if (check_contention) begin
      if (value[CNT_CANDIDATES_SCORED] !== value[CNT_LANE_BUSY])
        fail($sformatf("segment %0d: CANDIDATES_SCORED %0d differs from LANE_BUSY_CYCLES %0d", k,
                       value[CNT_CANDIDATES_SCORED], value[CNT_LANE_BUSY]));
      if (value[CNT_LANE_CONTENTION] !== 0)
        fail($sformatf("segment %0d: LANE_CONTENTION_CYCLES %0d in a contention-free segment", k,
                       value[CNT_LANE_CONTENTION]));
    end
    candidates_total += value[CNT_CANDIDATES_SCORED];
    scoring_cycles_total += value[CNT_SCORING_CYCLES];
    $display("%t: segment %0d counters: candidates %0d, under the cut %0d, passes %0d, scoring cycles %0d, lane busy %0d, contention %0d, matches %0d",
             $realtime, k, value[CNT_CANDIDATES_SCORED], value[CNT_UNDER_CUT],
             value[CNT_SCORING_PASSES], value[CNT_SCORING_CYCLES], value[CNT_LANE_BUSY],
             value[CNT_LANE_CONTENTION], value[CNT_MATCHES]);
  endtask

  // STATUS, counters and staging registers as a reset leaves them
  task automatic serve_cleared_state(input string what);
    logic [31:0] status;
    ring.acquire();
    ring.read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[15:8] !== 8'h0 || int'(status[19:16]) != lanes)
      fail($sformatf("%s: STATUS reads %h, expected no commit pending, segment 0 and LANES %0d", what,
                     status, lanes));
    for (int i = 0; i < COUNTERS; i++)
      ring.read_check(REG_COUNTER_FIRST + 16'(i), 32'hFFFF_FFFF, 32'h0,
                      $sformatf("%s: %s", what, counter_name(i)));
    for (int a = 16'h10; a < 16'h40; a++)
      if (is_staging(16'(a)))
        ring.read_check(16'(a), staging_mask(16'(a)), staging_default(16'(a)),
                        $sformatf("%s: staging register", what));
    ring.release_ring();
    $display("%t: %s: STATUS, counters and staging registers at their reset values", $realtime, what);
  endtask

  // Commit while a segment's beats are inside the block, then expect a refused staging write
  task automatic inject_pending_commit(input int k);
    int its_stop;
    int tpc_stop;
    logic [31:0] status;
    its_stop = start_beat(1'b0, k) + 2;
    tpc_stop = start_beat(1'b1, k) + 2;
    its_source.limit = its_stop;
    tpc_source.limit = tpc_stop;
    wait_streams_at_limit();
    wait_clk(40);

    ring.acquire();
    ring.write_expect(REG_CONTROL, 32'h1, STATUS_DONE);
    ring.read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("segment %0d: STATUS %h shows no commit pending after a commit during ingest", k,
                     status));
    ring.write_expect(REG_CHI2_CUT, 32'h0, STATUS_REFUSED);
    ring.read_check(REG_CHI2_CUT, 32'h0000_FFFF, staged[REG_CHI2_CUT],
                    "CHI2_CUT after a refused staging write");
    ring.release_ring();
    $display("%t: segment %0d: commit pending during ingest, staging write refused", $realtime, k);
    set_limits();
  endtask

  // Tests
  task automatic test_basic();
    initial_reset();
    run_case();
    if (!hold_for_counters)
      check_counters(segment_count - 1, 1'b1);
  endtask

  // Run once with each segment held for its counters, then again back to
  // back, so that every trailer must carry its own segment's drops while the
  // next ingest runs.
  task automatic test_limits();
    test_basic();
    core_reset(1'b0, 1'b0);
    wait_reset_trailer();
    ring.wait_edges(10);
    hold_for_counters = 1'b0;
    for (int k = 0; k < segment_count; k++)
      gated[k] = k > 0 && has_operations(k);
    run_case();
  endtask

  task automatic test_workload();
    real figure;
    candidates_total = 0;
    scoring_cycles_total = 0;
    initial_reset();
    run_case();
    if (scoring_cycles_total == 0 || lanes == 0)
      fail("workload: no scoring cycles counted");
    figure = real'(candidates_total) / (real'(lanes) * real'(scoring_cycles_total));
    $display("workload: %0d candidates scored by %0d lanes in %0d scoring cycles", candidates_total,
             lanes, scoring_cycles_total);
    $display("FIGURE candidates_per_lane_cycle %0.4f", figure);
    if (figure < 0.95)
      fail($sformatf("candidates per lane cycle %0.4f is below 0.95", figure));
  endtask

  // Pick the first segment whose beats arrive with the staging copy equal to
  // the active one, or the last segment, after which a commit changes nothing.
  task automatic pick_inject_segment();
    bit dirty;
    inject_segment = -1;
    dirty = 1'b0;
    for (int k = 0; k < segment_count && inject_segment < 0; k++) begin
      for (int i = first_operation[k]; i < first_operation[k + 1]; i++) begin
        if (ring_operations[i][54:48] == 7'h01 && is_staging(ring_operations[i][47:32]))
          dirty = 1'b1;
        if (ring_operations[i][54:48] == 7'h03)
          dirty = 1'b0;
      end
      if ((!dirty || k == segment_count - 1) && its_source.opens_long_segment(start_beat(1'b0, k)) &&
          tpc_source.opens_long_segment(start_beat(1'b1, k)))
        inject_segment = k;
    end
    if (inject_segment < 0)
      fail("no segment of the case suits a commit during ingest");
    $display("commit during ingest of segment %0d", inject_segment);
  endtask

  task automatic test_align();
    bit stopped;
    initial_reset();
    run_case();
    core_reset(1'b0, 1'b0);
    wait_reset_trailer();
    ring.wait_edges(10);
    begin_case();
    continue_case(STOP_BEATS, random_range(2, (its_count + tpc_count) / 2), stopped);
    core_reset(1'b1, 1'b1);
    wait_reset_trailer();
    continue_case(STOP_NONE, 0, stopped);
  endtask

  task automatic test_ring();
    initial_reset();
    check_cleared_state("after power-up reset");
    check_register_map();
    check_forwarding();
    check_busy_drop();
    core_reset_pulse();
    wait_reset_trailer();
    ring.wait_edges(10);
    check_cleared_state("after rst_n");
    pick_inject_segment();
    run_case();
  endtask

  task automatic check_register_map();
    logic [31:0] written [64];
    logic [15:0] unmapped [13];
    logic [31:0] read_data;

    ring.acquire();
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // Write every staging register, then read all back, twice
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 16'h10; a < 16'h40; a++) begin
        if (!is_staging(16'(a)))
          continue;
        written[a] = (pass == 0) ? next_random() : ~written[a];
        ring.write_expect(16'(a), written[a], STATUS_DONE);
        staged[a] = written[a];
        staged_dirty = 1'b1;
      end
      for (int a = 16'h10; a < 16'h40; a++)
        if (is_staging(16'(a)))
          ring.read_check(16'(a), staging_mask(16'(a)), written[a], "staging read-back");
    end

    // Refuse writes to read-only registers
    ring.write_expect(REG_ID, 32'h1234_5678, STATUS_NO_REGISTER);
    ring.write_expect(REG_STATUS, 32'hFFFF_FFFF, STATUS_NO_REGISTER);
    for (int i = 0; i < COUNTERS; i += 4)
      ring.write_expect(REG_COUNTER_FIRST + 16'(i), 32'h0000_0055, STATUS_NO_REGISTER);
    ring.write_expect(REG_UNDER_CUT, 32'h0000_0055, STATUS_NO_REGISTER);
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    for (int i = 0; i < COUNTERS; i++)
      ring.read_check(REG_COUNTER_FIRST + 16'(i), 32'hFFFF_FFFF, 32'h0, "counter after a write");

    // Refuse addresses outside the map
    unmapped = '{16'h0003, 16'h000F, 16'h0016, 16'h0017, 16'h001A, 16'h001F, 16'h004E, 16'h004F,
                 16'h0100, 16'h1010, 16'h4011, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring.read_expect_status(unmapped[i], STATUS_NO_REGISTER, read_data);
      ring.write_expect(unmapped[i], 32'hA5A5_5A5A, STATUS_NO_REGISTER);
    end
    for (int a = 16'h10; a < 16'h40; a++)
      if (is_staging(16'(a)))
        ring.read_check(16'(a), staging_mask(16'(a)), written[a],
                        "staging register after writes outside the map");
    ring.release_ring();
    $display("%t: register map checked", $realtime);
  endtask

  // Requests for other nodes and responses pass through two cycles later
  task automatic check_forwarding();
    logic [55:0] sent [6];
    logic [55:0] expected_frame;
    logic [55:0] frame;
    longint edge_in;
    longint edge_out;
    bit aborted;
    int edges;

    ring.acquire();
    sent[0] = make_frame(frame_header(FRAME_READ, 2'b00, 4'd1), REG_ID, 32'h0);
    sent[1] = make_frame(frame_header(FRAME_WRITE, 2'b00, 4'd5), REG_CHI2_CUT, 32'h0000_0ABC);
    sent[2] = make_frame(frame_header(FRAME_RESPONSE, 2'b10, 4'd7), 16'h1234, 32'hDEAD_BEEF);
    sent[3] = make_frame(frame_header(FRAME_WRITE, 2'b00, 4'd15), REG_WINDOW, 32'h0000_0001);
    sent[4] = make_frame(frame_header(FRAME_RESPONSE, 2'b00, 4'd0), REG_CHI2_CUT, 32'h0000_0100);
    sent[5] = make_frame(frame_header(FRAME_READ, 2'b00, 4'd2), REG_STATUS, 32'h0);
    ring.clear_in_log();
    for (int i = 0; i < 6; i++)
      ring.send_frame(sent[i], i < 5, 1'b0, aborted);
    edges = 0;
    while (ring.out_frames.size() < 6 && edges < 60) begin
      @(posedge ring_clk);
      edges++;
    end
    if (ring.out_frames.size() != 6 || ring.in_frames.size() != 6)
      fail($sformatf("forwarding: %0d frames sent, %0d came out on ring_out", ring.in_frames.size(),
                     ring.out_frames.size()));
    for (int i = 0; i < 6; i++) begin
      expected_frame = sent[i];
      if (sent[i][7:6] != FRAME_RESPONSE)
        expected_frame[3:0] = sent[i][3:0] - 4'd1;
      frame = ring.out_frames.pop_front();
      edge_out = ring.out_edges.pop_front();
      edge_in = ring.in_edges[i];
      if (frame !== expected_frame)
        fail($sformatf("forwarding: frame %0d sent as %h came out as %h, expected %h", i, sent[i],
                       frame, expected_frame));
      if (edge_out != edge_in + 2)
        fail($sformatf("forwarding: frame %0d came out %0d ring_clk cycles after it went in", i,
                       edge_out - edge_in));
    end
    ring.wait_edges(60);
    ring.expect_no_frame("after forwarded frames");
    ring.read_check(REG_CHI2_CUT, 32'h0000_FFFF, staged[REG_CHI2_CUT], "CHI2_CUT after a forwarded write");
    ring.read_check(REG_WINDOW, 32'h31, staged[REG_WINDOW], "WINDOW after a forwarded write");

    // Send a frame to pass on and a request back to back
    ring.clear_in_log();
    ring.send_frame(sent[0], 1'b1, 1'b0, aborted);
    ring.send_frame(make_frame(frame_header(FRAME_READ, 2'b00, 4'd0), REG_ID, 32'h0), 1'b0, 1'b0,
                    aborted);
    edges = 0;
    while (ring.out_frames.size() < 2 && edges < 400) begin
      @(posedge ring_clk);
      edges++;
    end
    if (ring.out_frames.size() != 2)
      fail($sformatf("forwarded frame and request: %0d frames came out, expected 2",
                     ring.out_frames.size()));
    frame = ring.out_frames.pop_front();
    edge_out = ring.out_edges.pop_front();
    expected_frame = sent[0];
    expected_frame[3:0] = 4'd0;
    if (frame !== expected_frame || edge_out != ring.in_edges[0] + 2)
      fail($sformatf("forwarded frame before a request came out as %h after %0d cycles, expected %h",
                     frame, edge_out - ring.in_edges[0], expected_frame));
    frame = ring.out_frames.pop_front();
    void'(ring.out_edges.pop_front());
    if (frame !== make_frame(frame_header(FRAME_RESPONSE, STATUS_DONE, frame[3:0]), REG_ID, ID_VALUE))
      fail($sformatf("response to a request after a forwarded frame: %h", frame));

    // Drop a frame cut short
    ring.send_partial(make_frame(frame_header(FRAME_READ, 2'b00, 4'd0), REG_ID, 32'h0), 4);
    ring.wait_edges(80);
    ring.expect_no_frame("after an incomplete request");
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after an incomplete request");
    ring.release_ring();
    $display("%t: forwarding checked", $realtime);
  endtask

  // A frame that arrives after the last byte of a request to this node, up to
  // the edge that samples byte 4 of the response on ring_out, is dropped whole,
  // and the response keeps the request's address and data; a later frame is
  // taken or forwarded as usual (interface, section Register ring). The second
  // frame follows the request after every gap from 0 to BUSY_GAPS - 1 idle
  // cycles, so that it arrives at each cycle of the request and past it.
  localparam int BUSY_GAPS = 24;

  task automatic check_busy_drop();
    logic [55:0] request;
    logic [55:0] second;
    logic [55:0] expected_frame;
    logic [55:0] frame;
    logic [31:0] value;
    longint second_edge;
    longint response_edge;
    longint edge_out;
    string what;
    bit aborted;
    bit write;
    bit late;
    int edges;
    int dropped;
    int handled;

    ring.acquire();
    ring.expect_no_frame("before requests with a second frame");
    dropped = 0;
    handled = 0;
    for (int gap = 0; gap < BUSY_GAPS; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        write = ((gap + kind) % 2) == 1;
        value = next_random();
        if (write)
          request = make_frame(frame_header(FRAME_WRITE, 2'b00, 4'd0), REG_CHI2_CUT, value);
        else
          request = make_frame(frame_header(FRAME_READ, 2'b00, 4'd0), REG_ID, 32'h0);
        case (kind)
          0: second = make_frame(frame_header(FRAME_WRITE, 2'b00, 4'd3), 16'hA55A, ~value);
          1: second = make_frame(frame_header(FRAME_RESPONSE, 2'b10, 4'd0), 16'h3CC3, 32'h5A5A_A5A5);
          default: second = make_frame(frame_header(FRAME_READ, 2'b00, 4'd0), REG_STATUS, 32'hC3C3_3C3C);
        endcase
        what = $sformatf("%s of %h followed after %0d idle cycles by frame %h",
                         write ? "write" : "read", request[23:8], gap, second);

        // The request, the gap and the second frame
        ring.clear_in_log();
        ring.send_frame(request, gap == 0, 1'b0, aborted);
        if (gap > 1)
          ring.wait_edges(gap - 1);
        ring.send_frame(second, 1'b0, 1'b0, aborted);
        ring.wait_edges(1);

        // The response comes first, whatever the second frame is
        edges = 0;
        while (ring.out_frames.size() < 1 && edges < 400) begin
          @(posedge ring_clk);
          edges++;
        end
        if (ring.out_frames.size() < 1 || ring.in_frames.size() != 2) begin
          fail($sformatf("%s: %0d frames in, no response", what, ring.in_frames.size()));
          break;
        end
        frame = ring.out_frames.pop_front();
        response_edge = ring.out_edges.pop_front();
        second_edge = ring.in_edges[1];
        if (write)
          expected_frame = make_frame(frame_header(FRAME_RESPONSE, STATUS_DONE, 4'd0), REG_CHI2_CUT,
                                      value);
        else
          expected_frame = make_frame(frame_header(FRAME_RESPONSE, STATUS_DONE, 4'd0), REG_ID,
                                      ID_VALUE);
        if (frame !== expected_frame)
          fail($sformatf("%s: response %h, expected %h", what, frame, expected_frame));
        if (write) begin
          staged[REG_CHI2_CUT] = value;
          staged_dirty = 1'b1;
        end

        // The second frame is dropped up to byte 4 of the response
        late = second_edge > response_edge + 4;
        if (late) begin
          while (ring.out_frames.size() < 1 && edges < 400) begin
            @(posedge ring_clk);
            edges++;
          end
          if (ring.out_frames.size() < 1) begin
            fail($sformatf("%s: the second frame arrived %0d edges after the response and was lost",
                           what, second_edge - response_edge));
            continue;
          end
          frame = ring.out_frames.pop_front();
          edge_out = ring.out_edges.pop_front();
          case (kind)
            0: begin
              expected_frame = second;
              expected_frame[3:0] = second[3:0] - 4'd1;
            end
            1: expected_frame = second;
            default: expected_frame = make_frame(frame_header(FRAME_RESPONSE, STATUS_DONE, 4'd0),
                                                 REG_STATUS, frame[55:24]);
          endcase
          if (frame !== expected_frame)
            fail($sformatf("%s: after the response came %h, expected %h", what, frame,
                           expected_frame));
          if (kind < 2 && edge_out != second_edge + 2)
            fail($sformatf("%s: the second frame came out %0d ring_clk cycles after it went in",
                           what, edge_out - second_edge));
          handled++;
        end else begin
          dropped++;
        end
        ring.wait_edges(40);
        ring.expect_no_frame($sformatf("after the %s", what));
      end
    end
    if (dropped == 0 || handled == 0)
      fail($sformatf("second frames: %0d dropped and %0d handled, expected some of each", dropped,
                     handled));
    ring.read_check(REG_CHI2_CUT, staging_mask(REG_CHI2_CUT), staged[REG_CHI2_CUT],
                    "CHI2_CUT after requests with a second frame");
    ring.release_ring();
    $display("%t: second frames during a request checked, %0d dropped, %0d taken or forwarded",
             $realtime, dropped, handled);
  endtask

  task automatic test_core_reset();
    bit stopped;
    logic [1:0] status;
    bit got;
    logic [31:0] read_data;

    initial_reset();

    // Reset mid-traffic with TVALID high
    begin_case();
    continue_case(STOP_BEATS, random_range(2, (its_count + tpc_count) / 2), stopped);
    core_reset(1'b1, 1'b1);
    wait_reset_trailer();

    // Reset while the arbiter sends matches
    continue_case(STOP_MATCH, 0, stopped);
    core_reset(1'b1, 1'b1);
    wait_reset_trailer();

    // Reset after a segment, with a value staged
    continue_case(STOP_TRAILER, 1, stopped);
    ring.acquire();
    ring.access(1'b1, REG_CHI2_CUT, 32'h0000_0ABC, 1'b0, 1'b0, got, status, read_data);
    if (status !== STATUS_DONE && status !== STATUS_REFUSED)
      fail($sformatf("staging write before reset: status %b", status));
    ring.release_ring();
    core_reset(1'b1, 1'b0);
    wait_reset_trailer();
    ring.wait_edges(10);
    check_cleared_state("after a mid-traffic rst_n");

    // Reset during ring handshakes
    sweep_core_reset_on_ring(1'b0);
    sweep_core_reset_on_ring(1'b1);

    // Reset mid-traffic, then run the whole case
    begin_case();
    continue_case(STOP_BEATS, random_range(2, its_count + tpc_count - 1), stopped);
    core_reset(1'b1, 1'b1);
    wait_reset_trailer();
    continue_case(STOP_NONE, 0, stopped);
    $display("%0d beats moved in the first three edges of resets and were discarded",
             discarded_at_reset);
  endtask

  // rst_n at every clk cycle of a ring read or write, from the request to
  // after the response, and at every ring_clk cycle before the request; the
  // ring side must always answer.
  task automatic sweep_core_reset_on_ring(input bit write);
    real start_time;
    real access_ns;
    real offset;
    real step;
    int points;
    int refused;
    int done;
    logic [15:0] address;

    address = write ? REG_CHI2_CUT : REG_ID;
    ring.acquire();
    start_time = $realtime;
    ring.read_check(address, write ? 32'h0000_FFFF : 32'hFFFF_FFFF, write ? 32'h100 : ID_VALUE,
                    "before the sweep");
    access_ns = $realtime - start_time;
    step = period_ns * 0.97;
    points = 0;
    refused = 0;
    done = 0;
    for (offset = -core_reset_ns - 2 * ring_period_ns; offset <= access_ns + ring_period_ns;
         offset += (offset < -ring_period_ns) ? ring_period_ns - 0.113 : step) begin
      bit got;
      logic [1:0] status;
      logic [31:0] read_data;
      logic [31:0] value;
      value = 32'h0000_0200 + points;
      fork
        begin
          if (offset < 0)
            #(-offset);
          ring.access(write, address, value, 1'b0, 1'b0, got, status, read_data);
        end
        begin
          if (offset > 0)
            #(offset);
          core_reset_pulse();
        end
      join
      if (status != STATUS_DONE && status != STATUS_CORE_RESET)
        fail($sformatf("ring %s with rst_n at %0.3f ns: status %b", write ? "write" : "read", offset,
                       status));
      if (!write && status == STATUS_DONE && read_data !== ID_VALUE)
        fail($sformatf("ring read of ID with rst_n at %0.3f ns: status 00 with data %h", offset,
                       read_data));
      if (status == STATUS_DONE)
        done++;
      else
        refused++;
      wait_reset_trailer();
      ring.wait_edges(10);
      if (write) begin
        logic [31:0] read_back;
        ring.read(address, read_back);
        if (read_back[15:0] !== 16'h0100 && read_back[15:0] !== value[15:0])
          fail($sformatf("CHI2_CUT reads %h after a write of %h cut by rst_n at %0.3f ns", read_back,
                         value, offset));
        if (read_back[15:0] === value[15:0] && status != STATUS_DONE)
          fail($sformatf("write of %h with rst_n at %0.3f ns took effect but answered status %b",
                         value, offset, status));
        staged[REG_CHI2_CUT] = read_back;
      end
      points++;
    end
    ring.release_ring();
    $display("%t: rst_n at %0d points of a ring %s: %0d answered 00, %0d answered 11", $realtime,
             points, write ? "write" : "read", done, refused);
    if (refused == 0 || done == 0)
      fail("the rst_n sweep did not reach both outcomes");
  endtask

  task automatic test_ring_reset();
    fork
      run_case();
      begin
        wait_clk(50);
        sweep_ring_reset(1'b0);
        sweep_ring_reset(1'b1);
        ring_reset_during_frame();
        frame_after_ring_reset();
      end
    join
    check_configuration_kept();
  endtask

  // ring_rst_n at every ring_clk cycle of an access while the core keeps matching
  task automatic sweep_ring_reset(input bit write);
    real start_time;
    real access_ns;
    real offset;
    int points;
    int answered;
    logic [15:0] address;

    address = write ? REG_CHI2_CUT : REG_ID;
    ring.acquire();
    start_time = $realtime;
    ring.read_check(address, write ? 32'h0000_FFFF : 32'hFFFF_FFFF,
                    write ? staged[REG_CHI2_CUT] : ID_VALUE, "before the ring reset sweep");
    access_ns = $realtime - start_time;
    points = 0;
    answered = 0;
    for (offset = 0.0; offset <= access_ns + ring_period_ns; offset += ring_period_ns - 0.131) begin
      bit got;
      logic [1:0] status;
      logic [31:0] read_data;
      logic [31:0] value;
      logic [31:0] old_value;
      old_value = staged[REG_CHI2_CUT];
      value = {16'h0, old_value[15:0] ^ 16'h0F00 ^ 16'(points)};
      fork
        ring.access(write, address, value, 1'b1, 1'b1, got, status, read_data);
        begin
          #(offset);
          ring_reset_pulse();
        end
      join
      ring.wait_edges(24);
      ring.expect_no_frame("after a ring reset");
      if (got) begin
        answered++;
        if (status !== STATUS_DONE)
          fail($sformatf("ring %s with ring_rst_n at %0.3f ns: status %b", write ? "write" : "read",
                         offset, status));
        if (!write && read_data !== ID_VALUE)
          fail($sformatf("ring read of ID with ring_rst_n at %0.3f ns returned %h", offset, read_data));
      end
      if (write) begin
        logic [31:0] read_back;
        ring.read(address, read_back);
        if (read_back[15:0] !== old_value[15:0] && read_back[15:0] !== value[15:0])
          fail($sformatf("CHI2_CUT reads %h after a write of %h cut by ring_rst_n, was %h", read_back,
                         value, old_value));
        if (got && read_back[15:0] !== value[15:0])
          fail($sformatf("write of %h answered 00 but CHI2_CUT reads %h", value, read_back));
        if (read_back[15:0] !== old_value[15:0])
          ring.write_expect(address, old_value, STATUS_DONE);
      end
      points++;
    end
    ring.release_ring();
    $display("%t: ring_rst_n at %0d points of a ring %s, %0d answered", $realtime, points,
             write ? "write" : "read", answered);
  endtask

  // A whole request sent while the ring node is in reset has no effect
  task automatic ring_reset_during_frame();
    bit aborted;
    ring.acquire();
    @(posedge ring_clk);
    #(ring_period_ns * 0.35);
    set_ring_reset(1'b0);
    ring.send_frame(make_frame(frame_header(FRAME_WRITE, 2'b00, 4'd0), REG_CHI2_CUT,
                               32'h0000_0777), 1'b0, 1'b0, aborted);
    ring.wait_edges(1);
    #(ring_period_ns * 0.2);
    set_ring_reset(1'b1);
    ring.wait_edges(60);
    ring.expect_no_frame("after a request sent during ring reset");
    ring.read_check(REG_CHI2_CUT, 32'h0000_FFFF, staged[REG_CHI2_CUT],
                    "CHI2_CUT after a request sent during ring reset");
    ring.release_ring();
  endtask

  // A request whose first byte arrives at the first ring_clk edge after the release
  task automatic frame_after_ring_reset();
    bit got;
    logic [1:0] status;
    logic [31:0] read_data;
    ring.acquire();
    @(posedge ring_clk);
    #(ring_period_ns * 0.35);
    set_ring_reset(1'b0);
    ring.wait_edges(8);
    fork
      ring.access(1'b0, REG_ID, 32'h0, 1'b1, 1'b0, got, status, read_data);
      begin
        #(ring_period_ns * 1.35);
        set_ring_reset(1'b1);
      end
    join
    // Accept a lost frame here, because the interface gives no rule for a
    // frame that starts in the first cycle after the release.
    if (got && (status !== STATUS_DONE || read_data !== ID_VALUE))
      fail($sformatf("read in the first ring cycle after ring_rst_n: status %b data %h", status,
                     read_data));
    ring.wait_edges(24);
    ring.expect_no_frame("after the first request following a ring reset");
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "read after the first ring cycle request");
    ring.release_ring();
    $display("%t: request in the first ring cycle after ring_rst_n %s", $realtime,
             got ? "answered" : "lost, the next one answered");
  endtask

  task automatic check_configuration_kept();
    ring.acquire();
    for (int a = 16'h10; a < 16'h40; a++)
      if (is_staging(16'(a)))
        ring.read_check(16'(a), staging_mask(16'(a)), staged[a], "staging register after ring resets");
    ring.release_ring();
  endtask

  task automatic test_both_resets();
    bit stopped;
    initial_reset();
    for (int round = 0; round < 3; round++) begin
      bit got;
      logic [1:0] status;
      logic [31:0] read_data;
      begin_case();
      continue_case(STOP_BEATS, random_range(2, its_count + tpc_count - 1), stopped);
      its_source.hold_valid = 1'b1;
      tpc_source.hold_valid = 1'b1;
      its_source.limit = its_source.count;
      tpc_source.limit = tpc_source.count;
      ring.acquire();
      fork
        begin
          #(random_range(0, 40000) / 1000.0);
          ring.access(1'b0, REG_ID, 32'h0, 1'b1, 1'b1, got, status, read_data);
        end
        begin
          #(random_range(0, 40000) / 1000.0);
          set_both_resets(1'b0);
          $display("%t: rst_n and ring_rst_n asserted (%0d ITS and %0d TPC beats taken)", $realtime,
                   its_source.moved, tpc_source.moved);
          #(both_reset_ns - 3 * period_ns);
          clear_configuration();
          its_source.running = 1'b0;
          tpc_source.running = 1'b0;
          its_source.restart(its_source.position);
          tpc_source.restart(tpc_source.position);
          #(3 * period_ns);
          its_source.hold_valid = 1'b0;
          tpc_source.hold_valid = 1'b0;
          set_both_resets(1'b1);
        end
      join
      if (got && status != STATUS_DONE && status != STATUS_CORE_RESET)
        fail($sformatf("read of ID cut by both resets: status %b", status));
      if (got && status == STATUS_DONE && read_data !== ID_VALUE)
        fail($sformatf("read of ID cut by both resets: status 00 with data %h", read_data));
      ring.wait_edges(24);
      ring.expect_no_frame("after both resets");
      ring.release_ring();
      wait_reset_trailer();
      ring.wait_edges(10);
      if (round == 1)
        check_cleared_state("after both resets");
    end
    run_case();
  endtask

  // rst_n in a later scoring pass of segment 0, then segment 1 from its first beat
  task automatic test_pass_reset();
    int cycles;
    int quiet;
    int sent;
    initial_reset();
    begin_case();

    // Wait for the matches of the first pass, then for a quiet match stream
    cycles = 0;
    while (case_match_beats == 0) begin
      @(posedge clk);
      if (++cycles > idle_limit)
        fail("pass_reset: no match of the first pass");
    end
    quiet = 0;
    while (quiet < PASS_QUIET_CYCLES) begin
      @(posedge clk);
      quiet = (match_tvalid === 1'b1) ? 0 : quiet + 1;
      if (trailers_done > 0)
        fail("pass_reset: segment 0 ended with no later pass to reset in");
    end
    sent = case_match_beats;
    if (sent < 128)
      fail($sformatf("pass_reset: %0d matches before the match stream went quiet, a pass arbitrates at least 128",
                     sent));
    wait_clk(random_range(0, 1000));
    if (trailers_done > 0 || case_match_beats != sent)
      fail("pass_reset: segment 0 went on sending before rst_n");
    $display("%t: rst_n in a later pass of segment %0d, after %0d of its %0d matches", $realtime,
             segment_number(0), sent, segment_trailer[0] - segment_first[0]);
    core_reset(1'b0, 1'b0);
    wait_reset_trailer();
    ring.wait_edges(10);

    // Send segment 1 and expect it matched exactly
    check_segment = 1;
    check_line = segment_first[1];
    trailers_done = 1;
    case_match_beats = 0;
    clear_used();
    next_gate = segment_count;
    its_source.limit = its_source.count;
    tpc_source.limit = tpc_source.count;
    its_source.restart(start_beat(1'b0, 1));
    tpc_source.restart(start_beat(1'b1, 1));
    its_source.running = 1'b1;
    tpc_source.running = 1'b1;
    case_active = 1'b1;
    cycles = 0;
    while (trailers_done < segment_count) begin
      @(posedge clk);
      if (++cycles > idle_limit)
        fail("pass_reset: segment 1 not finished after the reset");
    end
    check_counters(1, 1'b0);
  endtask

  // CANDIDATES_UNDER_CUT from reset, after every segment, and in the first
  // cycle after each reset ends
  task automatic test_under_cut();
    logic [31:0] count;
    initial_reset();
    ring.acquire();
    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, 32'h0, "CANDIDATES_UNDER_CUT after power-up reset");
    ring.write_expect(REG_UNDER_CUT, 32'hFFFF_FFFF, STATUS_NO_REGISTER);
    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, 32'h0, "CANDIDATES_UNDER_CUT after a refused write");
    ring.release_ring();

    run_case();
    count = counter_lines[segment_count - 1][32 * CNT_UNDER_CUT +: 32];
    if (count == 32'h0 || count == 32'hFFFF_FFFF)
      fail($sformatf("case %s leaves CANDIDATES_UNDER_CUT at %h, which a reset cannot be seen to clear",
                     case_name, count));
    under_cut_after_ring_reset(count);
    under_cut_after_core_reset();
  endtask

  // A read whose first byte arrives at the first ring_clk edge after
  // ring_rst_n rises. The core keeps its counters through a ring reset.
  task automatic under_cut_after_ring_reset(input logic [31:0] count);
    bit got;
    logic [1:0] status;
    logic [31:0] read_data;
    string outcome;
    ring.acquire();
    @(posedge ring_clk);
    #(ring_period_ns * 0.35);
    set_ring_reset(1'b0);
    ring.wait_edges(8);
    fork
      ring.access(1'b0, REG_UNDER_CUT, 32'h0, 1'b1, 1'b0, got, status, read_data);
      begin
        #(ring_period_ns * 1.35);
        set_ring_reset(1'b1);
      end
    join

    // Accept a lost frame, as for ID, since the interface gives no rule for
    // a frame that starts in the first cycle after the release.
    if (got && (status !== STATUS_DONE || read_data !== count))
      fail($sformatf("CANDIDATES_UNDER_CUT read in the first ring cycle after ring_rst_n: status %b data %h, expected 00 and %h",
                     status, read_data, count));
    ring.wait_edges(24);
    ring.expect_no_frame("after a read in the first ring cycle after ring_rst_n");
    ring.read_check(REG_UNDER_CUT, 32'hFFFF_FFFF, count, "CANDIDATES_UNDER_CUT after ring_rst_n");
    ring.release_ring();
    outcome = got ? "answered" : "lost";
    $display("%t: CANDIDATES_UNDER_CUT read in the first ring cycle after ring_rst_n %s, %0d kept",
             $realtime, outcome, count);
  endtask

  // A read whose first byte arrives at the first ring_clk edge after rst_n
  // rises, with rst_n held for its minimum length and a margin for the
  // edge clearance of set_core_reset
  task automatic under_cut_after_core_reset();
    bit got;
    logic [1:0] status;
    logic [31:0] read_data;
    int edges;
    ring.acquire();
    @(posedge ring_clk);
    #(ring_period_ns * 0.35);
    set_core_reset(1'b0);
    $display("%t: rst_n asserted for a read in the first ring cycle after its release", $realtime);
    edges = int'($ceil((core_reset_ns + 1.0) / ring_period_ns)) - 1;
    ring.wait_edges(edges);
    clear_configuration();
    fork
      ring.access(1'b0, REG_UNDER_CUT, 32'h0, 1'b0, 1'b0, got, status, read_data);
      begin
        #(ring_period_ns * 1.35);
        set_core_reset(1'b1);
      end
    join
    if (status !== STATUS_DONE || read_data !== 32'h0)
      fail($sformatf("CANDIDATES_UNDER_CUT read in the first ring cycle after rst_n: status %b data %h, expected 00 and 0",
                     status, read_data));
    ring.read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_n");
    ring.release_ring();
    wait_reset_trailer();
    $display("%t: CANDIDATES_UNDER_CUT read 0 in the first ring cycle after rst_n", $realtime);
  endtask

  // Checks at the end of every test
  task automatic end_of_test();
    wait_clk(300);
    ring.expect_no_frame("at the end of the test");
    if (trailers_done != segment_count)
      fail($sformatf("%0d of %0d segments received", trailers_done, segment_count));
    if (its_tvalid || tpc_tvalid)
      fail("stream sources still hold beats at the end of the test");
    $display("%t: test %s passed, %0d match beats checked, %0d reset trailers", $realtime, test_name,
             beats_compared, reset_trailers);
  endtask

  // Settings of one test
  int time_limit_us;

  task automatic set_up_test();
    beats_compared = 0;
    reset_trailers = 0;
    case (test_name)
      "workload", "limits", "overflow", "contention_free", "commit", "align", "ring", "full", "shared",
      "boundary", "pass_reset", "first_order":
        case_name = test_name;
      "pass_reset_counters":
        case_name = "pass_reset";
      default:
        case_name = "basic";
    endcase
    void'($value$plusargs("case=%s", case_name));

    ready_percent = 75;
    its_source.gap_percent = 25;
    tpc_source.gap_percent = 25;
    hold_for_counters = 1'b1;
    counters_each_trailer = 1'b0;
    check_contention = 1'b0;
    inject_segment = -1;
    time_limit_us = 1000;
    case (test_name)
      "basic": begin
        ready_percent = 60;
        its_source.gap_percent = 35;
        tpc_source.gap_percent = 35;
        hold_for_counters = 1'b0;
      end
      "workload": begin
        ready_percent = 100;
        its_source.gap_percent = 0;
        tpc_source.gap_percent = 0;
        hold_for_counters = 1'b0;
        counters_each_trailer = 1'b1;
        time_limit_us = 2000;
      end
      "contention_free": check_contention = 1'b1;
      "core_reset", "ring_reset", "both_resets": hold_for_counters = 1'b0;
      default: ;
    endcase
    void'($value$plusargs("max_us=%d", time_limit_us));
  endtask

  task automatic run_test();
    case (test_name)
      "basic", "overflow", "contention_free", "commit", "full", "shared", "boundary",
      "pass_reset_counters", "first_order": test_basic();
      "limits":          test_limits();
      "workload":        test_workload();
      "align":           test_align();
      "ring":            test_ring();
      "core_reset":      test_core_reset();
      "ring_reset":      begin
        initial_reset();
        test_ring_reset();
      end
      "both_resets":     test_both_resets();
      "pass_reset":      test_pass_reset();
      "under_cut":       test_under_cut();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Stop a test that runs past its own limit
  real deadline_ns = 0.0;

  initial begin
    forever begin
      #1000.0;
      if (deadline_ns > 0.0 && $realtime > deadline_ns)
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, time_limit_us));
    end
  end

  // Main
  initial begin
    string list;
    string tests [$];
    int from;
    period_ns = clock_period();
    ring_period_ns = 4.0;
    core_reset_ns = (64 * period_ns > 8 * ring_period_ns) ? 64 * period_ns : 8 * ring_period_ns;
    ring_reset_ns = (16 * period_ns > 8 * ring_period_ns) ? 16 * period_ns : 8 * ring_period_ns;
    both_reset_ns = (core_reset_ns > ring_reset_ns) ? core_reset_ns : ring_reset_ns;

    if (!$value$plusargs("test=%s", list))
      list = "basic";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = CASE_ROOT;
    if (!$value$plusargs("seed=%d", seed))
      seed = int'($urandom % 1000) + 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    void'(next_random());
    its_source.seed(seed * 7 + 1);
    tpc_source.seed(seed * 13 + 5);

    // split the test list at commas
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (tests[t]) begin
      test_name = tests[t];

      // Each test begins from both resets, as at power-up
      if (t > 0)
        set_both_resets(1'b0);
      set_up_test();
      $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns, rst_n %0.3f ns, ring_rst_n %0.3f ns",
               test_name, seed, period_ns, ring_period_ns, core_reset_ns, ring_reset_ns);
      load_case();
      for (int k = 0; k < segment_count; k++)
        gated[k] = k > 0 && (hold_for_counters || has_operations(k));
      for (int k = 0; k < segment_count; k++)
        if (has_early_operations(k) && !gated[k])
          fail("early ring operations need the streams held");
      clear_configuration();
      deadline_ns = $realtime + time_limit_us * 1000.0;
      run_test();
      end_of_test();
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
