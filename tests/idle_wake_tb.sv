// lisboa-acq idle wake testbench

module lisboa_acq_idle_wake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acq_pkg::CORR_SPAN;

  // Vector capacity
  localparam int MAX_BEATS = 65536;
  localparam int MAX_EVENTS = 65536;
  localparam int MAX_EXPECT = 131072;
  localparam int MAX_META = 4096;
  localparam int MAX_PULSES = 256;
  localparam int MAX_END_CYCLE = 4000000;
  localparam int MAX_SPANS = 16;

  // Event kinds
  localparam int KIND_NCR = 1;
  localparam int KIND_RESET = 2;
  localparam int KIND_READY = 3;
  localparam int KIND_TEST = 4;
  localparam int KIND_END = 255;

  // Output streams
  localparam int STREAMS = 17;
  localparam int STATUS_STREAM = 16;

  // Run control
  localparam int NEVER = 1 << 30;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int PROGRESS_INTERVAL = 5000;
  localparam int MAX_FAILURES = 20;
  localparam int MAX_DIFFERENCES = 3;
  localparam int LATENCY_LIMIT = 128;

  // Idle span bounds
  // Full rate is 124 sample beats in 1,000 cycles, and the bound of 120 leaves room for configuration
  // beats and a reset inside a span.
  localparam int MIN_IDLE_CYCLES = 3000;
  localparam int MIN_IDLE_BEATS_PER_THOUSAND = 120;

  // PLAN header fields
  localparam logic [15:0] MARKER = 16'hA5C3;
  localparam logic [7:0] TYPE_PLAN = 8'd1;

  // Judge the ports, and offer beats, only once the power-on reset has surely acted. rst_n is low
  // from time 0 without a falling edge, so a synchronizer that starts set may clear only at the
  // first clock edge, one edge later than after a later fall of rst_n.
  localparam int FIRST_READY_CYCLE = 4;
  localparam int FIRST_OUTPUT_CYCLE = 5;

  // Edges from the release of rst_n to s_axis_tready high: two synchronizer flops and the reset
  // pipeline, or the pipeline alone when test_mode bypasses the synchronizer
  localparam int RELEASE_EDGES = 4;
  localparam int TEST_RELEASE_EDGES = 2;
  localparam int TEST_MODE_GUARD = 4;

  // Ports
  logic clk;
  logic rst_n;
  logic ncr_ref;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [4:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [3:0] m_axis_tid;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lisboa_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ncr_ref(ncr_ref),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns = 1.0;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns > 0.0) begin
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    end
  end

  // Vectors
  logic [191:0] beat_memory [MAX_BEATS];
  logic [63:0] event_memory [MAX_EVENTS];
  logic [79:0] expect_memory [MAX_EXPECT];
  logic [31:0] meta_memory [MAX_META];
  int beat_accepted [MAX_BEATS];
  int beat_count;
  int event_count;
  int expect_count;
  int meta_count;
  string test_name;

  // Reset pulses
  int pulse_fall [MAX_PULSES];
  int pulse_rise [MAX_PULSES];
  int pulse_release [MAX_PULSES];
  int pulse_count;

  // Latency probes with their exact figures
  int probe_count;
  int probe_beat [MAX_META];
  int probe_carrier [MAX_META];
  int probe_expected [MAX_META];
  int probe_latency [MAX_META];

  // Idle spans and the wake-up after each
  int span_count;
  int span_first [MAX_SPANS];
  int span_last [MAX_SPANS];
  int span_beats [MAX_SPANS];
  logic [15:0] span_carriers [MAX_SPANS];
  int wake_span;
  bit wake_plan_seen;
  bit wake_output_seen;
  bit header_next;

  // Expected streams, as expect.hex entries ordered by stream
  int stream_order [MAX_EXPECT];
  int stream_base [STREAMS];
  int stream_total [STREAMS];
  int expect_next [STREAMS];
  int stream_bursts [STREAMS];
  int stream_burst_beat [STREAMS];
  bit burst_clean [STREAMS];
  int last_kind [STREAMS];

  // Run state
  int end_cycle;
  int event_index;
  int next_beat;
  bit source_busy;
  bit previous_valid;
  bit previous_ready;
  logic [79:0] previous_beat;
  int output_first_valid;
  bit watchdog_armed;
  real watchdog_ns;
  bit verdict_given;

  // Results
  int beats_in;
  int beats_out;
  int bursts_checked;
  int bursts_exact;
  int status_checked;
  int mismatches;
  int release_transfers;
  int failures;
  string first_failure;

  // Record a failure
  task automatic fail(int cycle, string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    if (failures <= MAX_FAILURES) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endtask

  // Decode beat fields
  function automatic string describe(logic [79:0] beat);
    logic [63:0] data;
    data = beat[63:0];
    case (beat[71:70])
      2'd0: return $sformatf("tick %0d theta_end %0d delta %0d amp %0d drops %0d", data[15:0],
                             data[31:16], $signed(data[47:32]), data[59:48], data[63:60]);
      2'd1: return $sformatf("I0 %0d Q0 %0d I1 %0d Q1 %0d", $signed(data[15:0]),
                             $signed(data[31:16]), $signed(data[47:32]), $signed(data[63:48]));
      2'd2: return $sformatf("C_i %0d C_q %0d n0 %0d p %0d set %0d L %0d", $signed(data[19:0]),
                             $signed(data[39:20]), data[47:40], data[48], data[49],
                             32'(data[57:50]) + 1);
      default: return $sformatf("bad %0d refused_plan %0d refused_coef %0d dropped %0d slot %0d",
                                data[11:0], data[23:12], data[35:24], data[47:36], data[63:48]);
    endcase
  endfunction

  function automatic string beat_text(logic [79:0] beat);
    return $sformatf("tid %0d tuser %0d tlast %0d tdata %016h (%s)", beat[75:72], beat[71:70],
                     beat[69], beat[63:0], describe(beat));
  endfunction

  function automatic int beat_stream(logic [79:0] beat);
    if (beat[71:70] == 2'd3) begin
      return STATUS_STREAM;
    end
    return int'(beat[75:72]);
  endfunction

  function automatic string stream_name(int stream);
    if (stream == STATUS_STREAM) begin
      return "status";
    end
    return $sformatf("carrier %0d", stream);
  endfunction

  // Reset windows seen at the ports
  function automatic bit ready_low_expected(int cycle);
    for (int i = 0; i < pulse_count; i++) begin
      if (cycle >= pulse_fall[i] + 2 && cycle <= pulse_rise[i] + pulse_release[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit output_blocked(int cycle);
    for (int i = 0; i < pulse_count; i++) begin
      if (cycle >= pulse_fall[i] + 3 && cycle <= pulse_rise[i] + pulse_release[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit first_after_release(int cycle);
    for (int i = 0; i < pulse_count; i++) begin
      if (pulse_rise[i] != NEVER && cycle == pulse_rise[i] + pulse_release[i] + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the idle span of a cycle
  function automatic int span_at(int cycle);
    for (int i = 0; i < span_count; i++) begin
      if (cycle >= span_first[i] && cycle <= span_last[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Check that a vector file exists
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the run's vectors
  task automatic load_vectors();
    string directory;
    bit level;
    bit test_level;
    int cycle;
    int test_cycle;
    int kind;
    int stream;
    int position;
    int span_word;

    directory = {"tests/cases/", test_name, "/"};
    foreach (beat_memory[i]) begin
      beat_memory[i] = '1;
      beat_accepted[i] = -1;
    end
    foreach (event_memory[i]) begin
      event_memory[i] = '1;
    end
    foreach (expect_memory[i]) begin
      expect_memory[i] = '1;
    end
    foreach (meta_memory[i]) begin
      meta_memory[i] = '1;
    end

    // Read files
    if (!file_exists({directory, "beats.hex"}) || !file_exists({directory, "events.hex"}) ||
        !file_exists({directory, "expect.hex"}) || !file_exists({directory, "meta.hex"})) begin
      fail(0, $sformatf("vector files missing in %s", directory));
      return;
    end
    $readmemh({directory, "beats.hex"}, beat_memory);
    $readmemh({directory, "events.hex"}, event_memory);
    $readmemh({directory, "expect.hex"}, expect_memory);
    $readmemh({directory, "meta.hex"}, meta_memory);

    // Count entries up to the first unwritten one
    beat_count = 0;
    while (beat_count < MAX_BEATS && beat_memory[beat_count] !== '1) begin
      beat_count++;
    end
    event_count = 0;
    while (event_count < MAX_EVENTS && event_memory[event_count] !== '1) begin
      event_count++;
    end
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_memory[expect_count] !== '1) begin
      expect_count++;
    end
    meta_count = 0;
    while (meta_count < MAX_META && meta_memory[meta_count] !== '1) begin
      meta_count++;
    end
    if (beat_count == MAX_BEATS || event_count == MAX_EVENTS || expect_count == MAX_EXPECT ||
        meta_count == MAX_META) begin
      fail(0, "a vector file fills its whole array and may have been cut");
    end

    // Check beats
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beat_memory[i]) || beat_memory[i][159:134] != 0) begin
        fail(0, $sformatf("beats.hex entry %0d is malformed", i + 1));
        return;
      end
    end

    // Check events and find the reset pulses
    end_cycle = -1;
    level = 1'b0;
    pulse_count = 1;
    pulse_fall[0] = 0;
    pulse_rise[0] = NEVER;
    pulse_release[0] = RELEASE_EDGES;
    for (int i = 0; i < event_count; i++) begin
      cycle = int'(event_memory[i][63:32]);
      kind = int'(event_memory[i][31:24]);
      if ($isunknown(event_memory[i]) || event_memory[i][23:1] != 0 || cycle < 0 ||
          !(kind == KIND_NCR || kind == KIND_RESET || kind == KIND_READY || kind == KIND_TEST ||
            kind == KIND_END)) begin
        fail(0, $sformatf("events.hex entry %0d is malformed", i + 1));
        return;
      end
      if (i > 0 && cycle < int'(event_memory[i - 1][63:32])) begin
        fail(0, $sformatf("events.hex entry %0d is out of cycle order", i + 1));
        return;
      end
      if (kind == KIND_END && end_cycle < 0) begin
        end_cycle = cycle;
      end
      if (kind == KIND_RESET && end_cycle < 0) begin
        if (level && !event_memory[i][0]) begin
          if (pulse_count == MAX_PULSES) begin
            fail(0, "too many reset pulses");
            return;
          end
          pulse_fall[pulse_count] = cycle;
          pulse_rise[pulse_count] = NEVER;
          pulse_release[pulse_count] = RELEASE_EDGES;
          pulse_count++;
        end
        if (!level && event_memory[i][0]) begin
          pulse_rise[pulse_count - 1] = cycle;
        end
        level = event_memory[i][0];
      end
    end
    if (end_cycle < 0) begin
      fail(0, "events.hex has no end event");
      return;
    end

    // Check test_mode changes
    // A change of test_mode near a reset edge would pulse the internal reset, so the vectors keep clear of it.
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_memory[i][31:24]) != KIND_TEST || int'(event_memory[i][63:32]) >= end_cycle) begin
        continue;
      end
      test_cycle = int'(event_memory[i][63:32]);
      for (int j = 0; j < pulse_count; j++) begin
        if ((j > 0 && test_cycle >= pulse_fall[j] - TEST_MODE_GUARD &&
             test_cycle <= pulse_fall[j] + TEST_MODE_GUARD) ||
            (pulse_rise[j] != NEVER && test_cycle >= pulse_rise[j] - TEST_MODE_GUARD &&
             test_cycle <= pulse_rise[j] + TEST_MODE_GUARD)) begin
          fail(0, $sformatf("events.hex entry %0d changes test_mode within %0d cycles of a reset edge", i + 1,
                            TEST_MODE_GUARD));
          return;
        end
      end
    end

    // Find the test_mode level at each release
    for (int j = 0; j < pulse_count; j++) begin
      test_level = 1'b0;
      for (int i = 0; i < event_count; i++) begin
        if (int'(event_memory[i][31:24]) == KIND_TEST && int'(event_memory[i][63:32]) <= pulse_rise[j]) begin
          test_level = event_memory[i][0];
        end
      end
      pulse_release[j] = test_level ? TEST_RELEASE_EDGES : RELEASE_EDGES;
    end
    if (end_cycle > MAX_END_CYCLE) begin
      fail(0, $sformatf("end event at cycle %0d is past the bench's limit", end_cycle));
      return;
    end

    // Sort expected beats into streams
    for (int i = 0; i < expect_count; i++) begin
      if ($isunknown(expect_memory[i]) || expect_memory[i][79:76] != 0 ||
          expect_memory[i][68:64] != 0) begin
        fail(0, $sformatf("expect.hex entry %0d is malformed", i + 1));
        return;
      end
      stream = beat_stream(expect_memory[i]);
      stream_total[stream]++;
    end
    position = 0;
    for (int i = 0; i < STREAMS; i++) begin
      stream_base[i] = position;
      position += stream_total[i];
      stream_total[i] = 0;
    end
    for (int i = 0; i < expect_count; i++) begin
      stream = beat_stream(expect_memory[i]);
      stream_order[stream_base[stream] + stream_total[stream]] = i;
      stream_total[stream]++;
    end

    // Check run constants
    if (meta_count < 4) begin
      fail(0, "meta.hex has fewer than four words");
      return;
    end
    if (meta_memory[0] != CORR_SPAN) begin
      fail(0, $sformatf("meta.hex gives P = %0d but the design has CORR_SPAN = %0d",
                        meta_memory[0], CORR_SPAN));
      return;
    end
    probe_count = int'(meta_memory[3]);
    if (probe_count < 0 || meta_count < 4 + 3 * probe_count) begin
      fail(0, "meta.hex lists fewer latency probes than it announces");
      return;
    end
    for (int i = 0; i < probe_count; i++) begin
      probe_beat[i] = int'(meta_memory[4 + 3 * i]);
      probe_carrier[i] = int'(meta_memory[5 + 3 * i]);
      probe_expected[i] = int'(meta_memory[6 + 3 * i]);
      probe_latency[i] = -1;
      if (probe_expected[i] <= 0 || probe_expected[i] > 4 * LATENCY_LIMIT) begin
        fail(0, $sformatf("latency probe %0d has no valid expected latency", i));
        return;
      end
      if (probe_beat[i] < 0 || probe_beat[i] >= beat_count || probe_carrier[i] > 15 ||
          beat_memory[probe_beat[i]][132] ||
          beat_memory[probe_beat[i]][131:128] != probe_carrier[i][3:0]) begin
        fail(0, $sformatf("latency probe %0d names beat %0d, which is no sample beat of carrier %0d",
                          i, probe_beat[i], probe_carrier[i]));
        return;
      end
    end

    // Read the idle spans after the probes
    span_word = 4 + 3 * probe_count;
    if (meta_count <= span_word) begin
      fail(0, "meta.hex lists no idle span");
      return;
    end
    span_count = int'(meta_memory[span_word]);
    if (span_count < 1 || span_count > MAX_SPANS || meta_count < span_word + 1 + 2 * span_count) begin
      fail(0, "meta.hex lists fewer idle spans than it announces");
      return;
    end
    for (int i = 0; i < span_count; i++) begin
      span_first[i] = int'(meta_memory[span_word + 1 + 2 * i]);
      span_last[i] = int'(meta_memory[span_word + 2 + 2 * i]);
      span_beats[i] = 0;
      span_carriers[i] = '0;
      if (span_last[i] - span_first[i] + 1 < MIN_IDLE_CYCLES || span_last[i] >= end_cycle ||
          (i > 0 && span_first[i] <= span_last[i - 1])) begin
        fail(0, $sformatf("idle span %0d (cycles %0d to %0d) is out of order, too late or under %0d cycles",
                          i, span_first[i], span_last[i], MIN_IDLE_CYCLES));
        return;
      end
    end
  endtask

  // Follow configuration headers and count idle beats
  // A reset clears the parser, so the next configuration beat after one is a header.
  task automatic note_input(int cycle, logic [191:0] beat);
    int span;
    span = span_at(cycle);
    if (beat[132]) begin
      if (header_next && beat[15:0] == MARKER && beat[23:16] == TYPE_PLAN) begin
        if (span >= 0) begin
          fail(cycle, $sformatf("a PLAN header is accepted inside idle span %0d", span));
        end else if (wake_span >= 0 && !wake_plan_seen) begin
          wake_plan_seen = 1'b1;
          $display("wake %0d: first PLAN header accepted at cycle %0d, %0d cycles after the idle span",
                   wake_span, cycle, cycle - span_last[wake_span]);
        end
      end
      header_next = beat[133];
    end else if (span >= 0) begin
      span_beats[span]++;
      span_carriers[span][beat[131:128]] = 1'b1;
    end
  endtask

  // Report the idle spans as they begin and end
  task automatic note_span(int cycle);
    int span_cycles;
    for (int i = 0; i < span_count; i++) begin
      if (cycle == span_first[i]) begin
        $display("idle span %0d: cycles %0d to %0d, sample beats only, no output expected", i,
                 span_first[i], span_last[i]);
      end
      if (cycle == span_last[i]) begin
        span_cycles = span_last[i] - span_first[i] + 1;
        $display("idle span %0d ends at cycle %0d: %0d cycles, %0d sample beats, carriers %04h", i, cycle,
                 span_cycles, span_beats[i], span_carriers[i]);
        if (span_beats[i] * 1000 < span_cycles * MIN_IDLE_BEATS_PER_THOUSAND ||
            span_carriers[i] != 16'hFFFF) begin
          fail(cycle, $sformatf("idle span %0d: %0d sample beats in %0d cycles from carriers %04h, below full rate",
                                i, span_beats[i], span_cycles, span_carriers[i]));
        end
        if (wake_span >= 0 && !wake_plan_seen) begin
          fail(cycle, $sformatf("no PLAN header follows idle span %0d", wake_span));
        end
        wake_span = i;
        wake_plan_seen = 1'b0;
        wake_output_seen = 1'b0;
      end
    end
  endtask

  // Apply the events of one cycle
  task automatic apply_events(int cycle);
    while (event_index < event_count && int'(event_memory[event_index][63:32]) <= cycle) begin
      case (int'(event_memory[event_index][31:24]))
        KIND_NCR: ncr_ref = event_memory[event_index][0];
        KIND_RESET: rst_n = event_memory[event_index][0];
        KIND_READY: m_axis_tready = event_memory[event_index][0];
        KIND_TEST: test_mode = event_memory[event_index][0];
        default: ;
      endcase
      event_index++;
    end
  endtask

  // Offer the next input beat
  task automatic drive_source(int cycle);
    if (!source_busy && next_beat < beat_count && cycle >= FIRST_READY_CYCLE &&
        int'(beat_memory[next_beat][191:160]) <= cycle) begin
      s_axis_tdata = beat_memory[next_beat][127:0];
      s_axis_tuser = beat_memory[next_beat][132:128];
      s_axis_tlast = beat_memory[next_beat][133];
      source_busy = 1'b1;
    end
    s_axis_tvalid = source_busy;
  endtask

  // Match a burst's first sample beat to its latency probe
  task automatic match_probe(int carrier, int first_valid);
    int chosen;
    chosen = -1;
    for (int i = 0; i < probe_count; i++) begin
      if (chosen < 0 && probe_carrier[i] == carrier && probe_latency[i] < 0 &&
          beat_accepted[probe_beat[i]] >= 0 && beat_accepted[probe_beat[i]] < first_valid) begin
        chosen = i;
      end
    end
    if (chosen >= 0) begin
      probe_latency[chosen] = first_valid - beat_accepted[probe_beat[chosen]];
      $display("latency probe %0d: carrier %0d, window closed at cycle %0d, first sample beat valid at cycle %0d, %0d cycles, expected exactly %0d, at most %0d",
               chosen, carrier, beat_accepted[probe_beat[chosen]], first_valid,
               probe_latency[chosen], probe_expected[chosen], LATENCY_LIMIT);
    end
  endtask

  // Check one output beat against its stream
  task automatic take_beat(int cycle, logic [79:0] got);
    int stream;
    int position;
    int kind;
    int index;
    bit matched;
    logic [79:0] expected;

    stream = beat_stream(got);
    kind = int'(got[71:70]);
    position = expect_next[stream];
    beats_out++;
    matched = 1'b0;

    if (position >= stream_total[stream]) begin
      mismatches++;
      if (mismatches <= MAX_DIFFERENCES) begin
        $display("UNEXPECTED beat at cycle %0d on stream %s after its %0d expected beats", cycle,
                 stream_name(stream), stream_total[stream]);
        $display("  got      %s", beat_text(got));
      end
      fail(cycle, $sformatf("stream %s: beat %0d is not expected", stream_name(stream), position));
    end else begin
      index = stream_order[stream_base[stream] + position];
      expected = expect_memory[index];
      matched = (got === expected);
      if (!matched) begin
        mismatches++;
        if (mismatches <= MAX_DIFFERENCES) begin
          $display("MISMATCH at cycle %0d on stream %s, beat %0d of the stream (burst %0d, beat %0d of the burst), expect.hex entry %0d",
                   cycle, stream_name(stream), position, stream_bursts[stream],
                   stream_burst_beat[stream], index + 1);
          $display("  expected %s", beat_text(expected));
          $display("  got      %s", beat_text(got));
          $display("  tdata bits that differ %016h", expected[63:0] ^ got[63:0]);
        end
        fail(cycle, $sformatf("stream %s, beat %0d: expected %s, got %s", stream_name(stream),
                              position, beat_text(expected), beat_text(got)));
      end
      expect_next[stream]++;
    end

    // Count bursts
    if (stream == STATUS_STREAM) begin
      status_checked++;
    end else begin
      if (kind == 0) begin
        burst_clean[stream] = matched;
      end else begin
        burst_clean[stream] = burst_clean[stream] && matched;
      end
      if (kind == 1 && last_kind[stream] == 0) begin
        match_probe(stream, output_first_valid);
      end
      stream_burst_beat[stream]++;
      if (kind == 2) begin
        bursts_checked++;
        if (burst_clean[stream]) begin
          bursts_exact++;
        end
        burst_clean[stream] = 1'b0;
        stream_bursts[stream]++;
        stream_burst_beat[stream] = 0;
      end
      last_kind[stream] = kind;
    end
  endtask

  // Judge the ports just before a rising edge
  task automatic sample_cycle(int cycle);
    logic ready_in;
    logic valid_out;
    logic [79:0] got;

    ready_in = s_axis_tready;
    valid_out = m_axis_tvalid;
    got = {4'b0, m_axis_tid, m_axis_tuser, m_axis_tlast, 5'b0, m_axis_tdata};

    // Check the input handshake
    if (cycle >= FIRST_READY_CYCLE) begin
      if ($isunknown(ready_in)) begin
        fail(cycle, "s_axis_tready is unknown");
      end else if (ready_low_expected(cycle) && ready_in) begin
        fail(cycle, "s_axis_tready is high while the reset is active");
      end else if (!ready_low_expected(cycle) && !ready_in) begin
        fail(cycle, "s_axis_tready is low outside the reset");
      end
      if (first_after_release(cycle) && source_busy) begin
        if (ready_in === 1'b1) begin
          release_transfers++;
        end else begin
          fail(cycle, "a beat offered in the first cycle after release is not accepted");
        end
      end
      if (ready_low_expected(cycle)) begin
        header_next = 1'b1;
      end
      if (source_busy && ready_in === 1'b1) begin
        note_input(cycle, beat_memory[next_beat]);
        beat_accepted[next_beat] = cycle;
        beats_in++;
        next_beat++;
        source_busy = 1'b0;
      end
    end

    // Check the output handshake
    if (cycle >= FIRST_OUTPUT_CYCLE) begin
      if ($isunknown(valid_out)) begin
        fail(cycle, "m_axis_tvalid is unknown");
      end else begin
        if (output_blocked(cycle) && valid_out) begin
          fail(cycle, "m_axis_tvalid is high while the reset is active");
        end
        if (cycle > FIRST_OUTPUT_CYCLE && previous_valid && !previous_ready &&
            !output_blocked(cycle)) begin
          if (!valid_out) begin
            fail(cycle, "m_axis_tvalid fell before its beat was accepted");
          end else if (got !== previous_beat) begin
            fail(cycle, $sformatf("m_axis beat changed while stalled: was %s, now %s",
                                  beat_text(previous_beat), beat_text(got)));
          end
        end
        if (valid_out) begin
          if ($isunknown(got)) begin
            fail(cycle, "m_axis_tdata, tid, tuser or tlast is unknown while tvalid is high");
          end
          if (span_at(cycle) >= 0) begin
            fail(cycle, $sformatf("m_axis_tvalid is high inside idle span %0d", span_at(cycle)));
          end
          if (wake_span >= 0 && !wake_output_seen) begin
            wake_output_seen = 1'b1;
            $display("wake %0d: first output beat valid at cycle %0d (%s)", wake_span, cycle, beat_text(got));
          end
          if (!(previous_valid && !previous_ready)) begin
            output_first_valid = cycle;
          end
          if (m_axis_tready) begin
            take_beat(cycle, got);
          end
        end
      end
      previous_valid = (valid_out === 1'b1);
      previous_ready = m_axis_tready;
      previous_beat = got;
    end
    note_span(cycle);
  endtask

  // Close the run
  task automatic finish_run(int cycle, bit simulated);
    int remaining;

    if (verdict_given) begin
      return;
    end
    // Check what is still missing
    if (simulated) begin
      if (source_busy || next_beat < beat_count) begin
        fail(cycle, $sformatf("%0d input beats were never accepted", beat_count - next_beat));
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        remaining = stream_total[stream] - expect_next[stream];
        if (remaining > 0) begin
          $display("MISSING on stream %s: %0d expected beats never came, the first is", stream_name(stream),
                   remaining);
          $display("  expected %s",
                   beat_text(expect_memory[stream_order[stream_base[stream] + expect_next[stream]]]));
          fail(cycle, $sformatf("stream %s: %0d expected beats missing from beat %0d on",
                                stream_name(stream), remaining, expect_next[stream]));
        end
      end
    end

    // Check that every wake-up was seen
    if (simulated && span_count > 0 && cycle > span_last[span_count - 1] && !wake_plan_seen) begin
      fail(cycle, $sformatf("no PLAN header follows idle span %0d", span_count - 1));
    end

    // Report the run
    $display("SUMMARY test %s: %0d cycles, beats in %0d of %0d, beats out %0d of %0d expected, bursts checked %0d, exact %0d, status beats %0d, idle spans %0d, transfers at release %0d",
             test_name, cycle, beats_in, beat_count, beats_out, expect_count, bursts_checked,
             bursts_exact, status_checked, span_count, release_transfers);

    // Check latency
    // Each probe closes with no other burst queued and no other write on its bank, so its figure is exact.
    for (int i = 0; i < probe_count && simulated; i++) begin
      if (probe_latency[i] < 0) begin
        fail(cycle, $sformatf("latency probe %0d (beat %0d, carrier %0d) saw no sample beat", i,
                              probe_beat[i], probe_carrier[i]));
        continue;
      end
      if (probe_latency[i] != probe_expected[i]) begin
        fail(cycle, $sformatf("latency probe %0d (carrier %0d): first sample beat after %0d cycles, expected exactly %0d",
                              i, probe_carrier[i], probe_latency[i], probe_expected[i]));
      end
      if (probe_latency[i] > LATENCY_LIMIT) begin
        fail(cycle, $sformatf("latency probe %0d (carrier %0d): first sample beat after %0d cycles, over the limit of %0d",
                              i, probe_carrier[i], probe_latency[i], LATENCY_LIMIT));
      end
    end

    // Give the verdict
    verdict_given = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("FAIL REASON test %s, %0d failures, the first: %s", test_name, failures, first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Step through the cycles
  task automatic run_cycles();
    int cycle;

    $display("test %s: P %0d, %0d input beats, %0d events, %0d expected beats, %0d bursts offered, %0d latency probes, %0d idle spans, end at cycle %0d, period %0.3f ns",
             test_name, CORR_SPAN, beat_count, event_count, expect_count, meta_memory[1], probe_count,
             span_count, end_cycle, period_ns);

    // Arm the watchdog
    watchdog_ns = (real'(end_cycle) + real'(WATCHDOG_MARGIN)) * period_ns;
    watchdog_armed = 1'b1;

    // Drive on the falling edge and judge a quarter period before the rising edge
    cycle = 0;
    apply_events(cycle);
    while (cycle < end_cycle && failures < MAX_FAILURES && !verdict_given) begin
      drive_source(cycle);
      #(period_ns / 4.0);
      sample_cycle(cycle);
      if (cycle > 0 && cycle % PROGRESS_INTERVAL == 0) begin
        $display("progress cycle %0d: beats in %0d of %0d, beats out %0d of %0d, bursts checked %0d",
                 cycle, beats_in, beat_count, beats_out, expect_count, bursts_checked);
      end
      @(negedge clk);
      cycle++;
      apply_events(cycle);
    end
    finish_run(cycle, 1'b1);
  endtask

  // Stop a run that overruns its end event
  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("FAIL REASON test %s: watchdog, the run passed its end event by %0d cycles",
               test_name, WATCHDOG_MARGIN);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run
  initial begin
    // Drive the quiet levels
    rst_n = 1'b0;
    ncr_ref = 1'b0;
    m_axis_tready = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Clear the run state
    beat_count = 0;
    event_count = 0;
    expect_count = 0;
    meta_count = 0;
    pulse_count = 0;
    probe_count = 0;
    span_count = 0;
    wake_span = -1;
    wake_plan_seen = 1'b0;
    wake_output_seen = 1'b0;
    header_next = 1'b1;
    end_cycle = 0;
    event_index = 0;
    next_beat = 0;
    source_busy = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat = '0;
    output_first_valid = 0;
    watchdog_armed = 1'b0;
    watchdog_ns = 0.0;
    verdict_given = 1'b0;
    beats_in = 0;
    beats_out = 0;
    bursts_checked = 0;
    bursts_exact = 0;
    status_checked = 0;
    mismatches = 0;
    release_transfers = 0;
    failures = 0;
    first_failure = "";
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_base[stream] = 0;
      stream_total[stream] = 0;
      expect_next[stream] = 0;
      stream_bursts[stream] = 0;
      stream_burst_beat[stream] = 0;
      burst_clean[stream] = 1'b0;
      last_kind[stream] = 2;
    end

    // Read the run's name and vectors
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "";
    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail(0, "no +test=NAME given");
    end else if (period_ns <= 0.0) begin
      fail(0, "+period_ns must be positive");
    end else begin
      load_vectors();
    end
    if (failures > 0) begin
      finish_run(0, 1'b0);
    end else begin
      run_cycles();
    end
  end

endmodule
