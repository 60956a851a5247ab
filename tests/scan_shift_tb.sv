// Scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int ALTERNATING_CYCLES = 64;
  localparam int WALKING_CYCLES = 128;
  // Compare at least this many bits of each chain, so that one delay alone fits the pattern
  localparam int MIN_COMPARE = 200;
  // Look for delays up to this many cycles past the longest expected one
  localparam int SEARCH_MARGIN = 100;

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

  // Shift clock at 100 MHz, rising 5 ns into each cycle
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  // Expected chains
  int flops [CHAINS];
  int expected_delay [CHAINS];
  int expected_inversion [CHAINS];
  int listed [CHAINS];

  // Patterns and observations
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

  // Read the chain table: index, flops, delay in cycles, inversion
  task automatic read_chains(string path);
    int handle;
    int items;
    int index;
    int length;
    int delay;
    int inversion;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      return;
    end
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%d %d %d %d\n", index, length, delay, inversion);
      if (items == 4 && index >= 0 && index < CHAINS) begin
        flops[index] = length;
        expected_delay[index] = delay;
        expected_inversion[index] = inversion;
        listed[index]++;
      end else if (items != -1) begin
        $display("ERROR unparsed entry in %s", path);
        listed[0] = -100;
        break;
      end
    end
    $fclose(handle);
  endtask

  // Make each chain's pattern: alternating bits, walking ones, then a pseudo-random tail
  task automatic make_patterns();
    logic [15:0] lfsr;
    int next_one;
    int gap;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      next_one = ALTERNATING_CYCLES;
      gap = 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < ALTERNATING_CYCLES) begin
          pattern[chain][cycle] = 1'((cycle + chain) % 2);
        end else if (cycle < ALTERNATING_CYCLES + WALKING_CYCLES) begin
          pattern[chain][cycle] = cycle == next_one;
          if (cycle == next_one) begin
            next_one += gap + 1;
            gap++;
          end
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Check one delay and inversion against the whole observation
  function automatic bit fits(int chain, int delay, int inversion);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ 1'(inversion))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    int longest;
    int failures;
    int found_delay;
    int found_inversion;
    int found;
    int unknown_bits;

    failures = 0;
    foreach (listed[i]) listed[i] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] != 1) begin
        $display("ERROR chain %0d is listed %0d times in %s", chain, listed[chain], path);
        failures++;
      end else if (expected_delay[chain] > longest) begin
        longest = expected_delay[chain];
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // Shift long enough to find a delay a little past the longest chain
    cycles = longest + SEARCH_MARGIN + MIN_COMPARE;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d cycles exceed the bench's capacity", longest);
      $display("SCAN FAIL");
      $finish;
    end
    make_patterns();
    $display("scan: shifting %0d cycles at 100 MHz, test_mode 1, scan_en 1", cycles);

    // Hold shift mode with the internal reset inactive
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    ncr_ref = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_in = '0;

    // Apply each bit before the rising edge and strobe just before the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #7;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1;
      if (cycle > 0 && cycle % 100 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Find the delay and inversion that fit each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      found_delay = -1;
      found_inversion = -1;
      for (int delay = 1; delay <= cycles - MIN_COMPARE; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (fits(chain, delay, inversion)) begin
            found++;
            found_delay = delay;
            found_inversion = inversion;
          end
        end
      end
      unknown_bits = 0;
      for (int cycle = expected_delay[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) unknown_bits++;
      end
      if (found == 1 && found_delay == expected_delay[chain] &&
          found_inversion == expected_inversion[chain]) begin
        $display("chain %0d: %0d flops, pattern out after %0d cycles, inverted %0d, as expected",
                 chain, flops[chain], found_delay, found_inversion);
      end else begin
        failures++;
        if (found == 0) begin
          $display("ERROR chain %0d: %0d flops, expected after %0d cycles inverted %0d, but no delay fits scan_out (%0d unknown bits)",
                   chain, flops[chain], expected_delay[chain], expected_inversion[chain], unknown_bits);
        end else begin
          $display("ERROR chain %0d: %0d flops, expected after %0d cycles inverted %0d, found %0d fits, the last after %0d cycles inverted %0d",
                   chain, flops[chain], expected_delay[chain], expected_inversion[chain], found,
                   found_delay, found_inversion);
        end
      end
    end

    // Give the verdict
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
