// Four-state reset bench

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Vector capacity
  localparam int MAX_BEATS = 65536;
  localparam int MAX_EVENTS = 65536;

  // Event kinds
  localparam int KIND_NCR = 1;
  localparam int KIND_RESET = 2;
  localparam int KIND_READY = 3;
  localparam int KIND_END = 255;

  // Reset phase, in cycles
  // rst_n is low from time 0. The mode and handshake inputs stay unknown for
  // the first MODE_CYCLE cycles, as they may be while a system powers up.
  // The reset pipeline clears the pin registers at edge 3, so every control
  // output is judged from cycle CHECK_CYCLE on, still inside the reset.
  localparam int MODE_CYCLE = 4;
  localparam int CHECK_CYCLE = 5;
  localparam int RELEASE_CYCLE = 12;
  localparam int MAX_REPORTS = 10;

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

  // Clock at 1 GHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  // Run settings
  string case_directory;
  int idle_cycles;
  int stimulus_cycles;

  // Vectors
  logic [191:0] beat_memory [MAX_BEATS];
  logic [63:0] event_memory [MAX_EVENTS];
  int beat_count;
  int event_count;

  // Run state
  int cycle;
  int base_cycle;
  int next_beat;
  int event_index;
  bit source_busy;
  int beats_in;
  int beats_out;
  int first_output_cycle;
  int checks;
  int unknowns;

  // Count a failure and show the first few
  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  // Judge every control output just before a rising edge
  task automatic check_outputs();
    checks++;
    if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
    if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
    if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
    if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
    if ($isunknown(m_axis_tid)) report_unknown("m_axis_tid", $sformatf("%b", m_axis_tid));
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (first_output_cycle < 0) begin
        first_output_cycle = cycle;
      end
    end
  endtask

  // Drop the stream data while no beat is offered
  task automatic idle_source();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
  endtask

  // Apply the events of one stimulus cycle
  task automatic apply_events(int local_cycle);
    while (event_index < event_count && int'(event_memory[event_index][63:32]) <= local_cycle) begin
      case (int'(event_memory[event_index][31:24]))
        KIND_NCR: ncr_ref = event_memory[event_index][0];
        KIND_RESET: rst_n = event_memory[event_index][0];
        KIND_READY: m_axis_tready = event_memory[event_index][0];
        default: ;
      endcase
      event_index++;
    end
  endtask

  // Offer the next stimulus beat, held until accepted
  task automatic drive_source(int local_cycle);
    if (!source_busy && next_beat < beat_count &&
        int'(beat_memory[next_beat][191:160]) <= local_cycle) begin
      s_axis_tdata = beat_memory[next_beat][127:0];
      s_axis_tuser = beat_memory[next_beat][132:128];
      s_axis_tlast = beat_memory[next_beat][133];
      s_axis_tvalid = 1'b1;
      source_busy = 1'b1;
    end
  endtask

  // Step one cycle: judge, then move to the falling edge
  task automatic step_cycle();
    #0.25;
    if (cycle >= CHECK_CYCLE) begin
      check_outputs();
    end
    if (source_busy && s_axis_tready === 1'b1) begin
      beats_in++;
      next_beat++;
      source_busy = 1'b0;
    end
    @(negedge clk);
    cycle++;
  endtask

  // Load the stimulus vectors
  task automatic load_vectors();
    foreach (beat_memory[i]) beat_memory[i] = '1;
    foreach (event_memory[i]) event_memory[i] = '1;
    $readmemh({case_directory, "/beats.hex"}, beat_memory);
    $readmemh({case_directory, "/events.hex"}, event_memory);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beat_memory[beat_count] !== '1) beat_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && event_memory[event_count] !== '1) event_count++;
  endtask

  initial begin
    // Leave every input unknown except the clock and the reset
    rst_n = 1'b0;
    cycle = 0;
    checks = 0;
    unknowns = 0;
    beats_in = 0;
    beats_out = 0;
    first_output_cycle = -1;
    next_beat = 0;
    event_index = 0;
    source_busy = 1'b0;

    // Read settings
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases/smoke";
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    load_vectors();
    if (beat_count == 0 || event_count == 0) begin
      $display("ERROR no beats or events in %s", case_directory);
      $display("FOUR-STATE FAIL");
      $finish;
    end

    // Run the stimulus up to its end event unless told otherwise
    stimulus_cycles = 0;
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_memory[i][31:24]) == KIND_END && stimulus_cycles == 0) begin
        stimulus_cycles = int'(event_memory[i][63:32]);
      end
    end
    void'($value$plusargs("stimulus_cycles=%d", stimulus_cycles));
    $display("four-state: %0d idle cycles, then %0d cycles of %s (%0d beats, %0d events)",
             idle_cycles, stimulus_cycles, case_directory, beat_count, event_count);

    // Hold reset with unknown inputs
    @(negedge clk);
    while (cycle < MODE_CYCLE) step_cycle();

    // Drive functional mode and an idle stream, data left unknown
    scan_en = 1'b0;
    test_mode = 1'b0;
    ncr_ref = 1'b0;
    m_axis_tready = 1'b1;
    idle_source();
    while (cycle < RELEASE_CYCLE) step_cycle();

    // Release and idle
    rst_n = 1'b1;
    $display("four-state: reset released at cycle %0d, judging outputs from cycle %0d", cycle,
             CHECK_CYCLE);
    while (cycle < RELEASE_CYCLE + idle_cycles) step_cycle();
    $display("four-state: idle phase done at cycle %0d, %0d unknown outputs", cycle, unknowns);

    // Replay the stimulus from its own start, reset pulse included
    base_cycle = cycle;
    while (cycle < base_cycle + stimulus_cycles) begin
      apply_events(cycle - base_cycle);
      if (!source_busy) idle_source();
      drive_source(cycle - base_cycle);
      step_cycle();
    end
    $display("four-state: stimulus phase done at cycle %0d, beats in %0d, beats out %0d, first output beat at cycle %0d",
             cycle, beats_in, beats_out, first_output_cycle);

    // Give the verdict
    $display("four-state: %0d cycles judged, %0d unknown control outputs", checks, unknowns);
    if (beats_out == 0) begin
      $display("ERROR the stimulus phase sent no output beat, so the output pins were never judged in use");
    end
    if (unknowns == 0 && checks > 0 && beats_out > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
