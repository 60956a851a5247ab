// Acquisition slice constants

package acq_pkg;

  // Correlator span in symbols
  localparam int CORR_SPAN = 24;

  // Ceiling of the base-two logarithm
  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if ((1 << bit_index) < value) begin
        result = bit_index + 1;
      end
    end
    return result;
  endfunction

  // Symbols read by pass one
  function automatic int window_symbols(input int span);
    return 4 * ((span + 28 + 3) / 4);
  endfunction

  // NCO step per unit of phase difference, round(2^24 / span)
  function automatic int step_gain(input int span);
    return ((1 << 24) + span / 2) / span;
  endfunction

  // Amplitude gain, round(2^16 / span)
  function automatic int amplitude_gain(input int span);
    return ((1 << 16) + span / 2) / span;
  endfunction

  // Samples from the start phase to the end of the preamble
  function automatic int start_gain(input int span);
    return 3 * span / 2 + 4;
  endfunction

  // Width of the summed powers of both lanes over one window
  function automatic int power_width(input int span);
    return 18 + ceil_log2(span);
  endfunction

  // Derived sizes
  localparam int W = window_symbols(CORR_SPAN);
  localparam int NW1 = W / 4;
  localparam int OFFSET_MIN = 4;
  localparam int OFFSET_MAX = W - CORR_SPAN;
  localparam int K_STEP = step_gain(CORR_SPAN);
  localparam int K_AMP = amplitude_gain(CORR_SPAN);
  localparam int START_MUL = start_gain(CORR_SPAN);

  // Pair tag fields, carried beside every pair of the datapath
  localparam int TAG_WIDTH = 11;
  localparam int TAG_CARRIER = 0;
  localparam int TAG_END = 4;
  localparam int TAG_LAST = 5;
  localparam int TAG_CORR = 6;
  localparam int TAG_KEEP = 7;
  localparam int TAG_SET = 8;
  localparam int TAG_PASS2 = 9;
  localparam int TAG_FIRST = 10;

  // Datapath widths
  localparam int ROT_WIDTH = 10;
  localparam int MF_WIDTH = 14;
  localparam int SUM_WIDTH = 19;
  localparam int TRL_WIDTH = 20;

  // Datapath latencies in cycles: pair to sym_valid, pair to trl_valid,
  // pass-one last pair to est_valid, and pair to the end of all its work
  localparam int DP_LATENCY = 5;
  localparam int DP_TRL_LATENCY = 9;
  localparam int DP_EST_LATENCY = 26;
  localparam int DP_DRAIN_CYCLES = DP_EST_LATENCY + 2;

endpackage
