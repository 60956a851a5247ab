// Job scheduler

module acq_sched #(
  parameter int CORR_SPAN = 32
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         close_valid,
  input  logic [3:0]   close_carrier,
  input  logic [7:0]   close_start_word,
  input  logic [8:0]   close_length,
  input  logic         close_set,
  // Only the low half of the tick goes into the descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  close_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   close_drops,
  input  logic         abort_valid,
  input  logic [3:0]   abort_carrier,
  input  logic [127:0] wr_count,
  output logic [15:0]  floor_valid,
  output logic [127:0] floor_word,
  output logic         retire_valid,
  output logic [3:0]   retire_carrier,

  input  logic         est_valid,
  input  logic [3:0]   est_carrier,
  input  logic [15:0]  est_theta_end,
  input  logic [15:0]  est_delta,
  input  logic [23:0]  est_step,
  input  logic [23:0]  est_start,
  input  logic [11:0]  est_amp,
  // Offsets never exceed W - P, which is below 32 for every span.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   est_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         est_phase,
  input  logic         trl_valid,
  input  logic [3:0]   trl_carrier,
  input  logic [19:0]  trl_i,
  input  logic [19:0]  trl_q,

  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [3:0]   seg_carrier,
  output logic         seg_pass2,
  output logic         seg_set,
  output logic         seg_first,
  output logic [7:0]   seg_word,
  output logic [2:0]   seg_offset,
  output logic [8:0]   seg_pairs,
  output logic [23:0]  seg_phase,
  output logic [23:0]  seg_step,
  output logic [63:0]  seg_descriptor,

  input  logic         report_valid,
  input  logic [3:0]   report_carrier,
  input  logic         report_finished,
  input  logic [7:0]   report_word,
  input  logic [2:0]   report_offset,
  input  logic [8:0]   report_pairs,
  input  logic [23:0]  report_phase,
  input  logic [7:0]   report_threshold,

  input  logic [3:0]   trailer_carrier,
  output logic [63:0]  trailer_beat,
  output logic         trailer_ready,
  input  logic         trailer_push,

  output logic         busy,
  output logic         work
);

  localparam int WINDOW = 4 * ((CORR_SPAN + 31) / 4);
  localparam int QUEUE_DEPTH = 32;

  typedef enum logic [1:0] {
    STATE_ESTIMATE = 2'd0,
    STATE_WAIT = 2'd1,
    STATE_RUN = 2'd2,
    STATE_DONE = 2'd3
  } context_state_t;

  // Pass-one queue
  logic [3:0]           queue_carrier_q [QUEUE_DEPTH];
  logic [5:0]           queue_count_q;
  logic                 abort_pending_q;
  logic [3:0]           abort_pending_carrier_q;

  // Burst records, slot 0 is the carrier's oldest burst
  // A record's word is the burst's start word until its estimate, and then
  // the word where its next pass-two segment starts.
  logic [1:0]           record_count_q [16];
  logic [7:0]           record_word_q [16][2];
  logic [7:0]           record_last_q [16][2];
  logic                 record_set_q [16][2];
  logic [15:0]          record_tick_q [16][2];
  logic [3:0]           record_drops_q [16][2];

  // Carrier contexts
  logic                 context_active_q [16];
  context_state_t       context_state_q [16];
  logic                 context_first_q [16];
  logic                 context_correlated_q [16];
  logic [43:0]          context_payload_q [16];
  logic [23:0]          context_step_q [16];
  logic [23:0]          context_phase_q [16];
  logic [2:0]           context_offset_q [16];
  logic [8:0]           context_pairs_q [16];
  logic [7:0]           context_threshold_q [16];
  logic [4:0]           context_peak_q [16];
  logic [15:0]          context_lane_q;

  // Dispatch
  logic                 seg_valid_q;
  logic [3:0]           seg_carrier_q;
  logic                 seg_pass2_q;
  logic                 seg_set_q;
  logic                 seg_first_q;
  logic [7:0]           seg_word_q;
  logic [2:0]           seg_offset_q;
  logic [8:0]           seg_pairs_q;
  logic [23:0]          seg_phase_q;
  logic [23:0]          seg_step_q;
  logic [63:0]          seg_descriptor_q;
  logic                 pick_valid_q;
  logic [3:0]           pick_carrier_q;
  // Keep the binary encoding, so that the register keeps its enable and
  // its clock gate.
  (* fsm_encoding = "none" *)
  logic [3:0]           last_pick_q;
  logic                 fresh_valid_q;
  logic [3:0]           fresh_carrier_q;

  // Buffer side
  logic                 retire_valid_q;
  logic [3:0]           retire_carrier_q;

  logic [3:0]           head_carrier;
  logic                 head_eligible;
  logic                 dispatch_free;
  logic                 start_pass_one;
  logic                 start_direct;
  logic                 start_any;
  logic [3:0]           start_carrier;
  logic [15:0]          ready;
  logic [15:0]          ready_above;
  logic [15:0]          ready_first;
  logic [15:0]          above_first;
  logic [3:0]           pick_index;
  logic                 start_pick;
  logic                 load_fast;
  logic                 load_pass_two;
  logic [3:0]           load_carrier;

  logic [3:0]             search_carrier [QUEUE_DEPTH];
  logic [5:0]             search_count;
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [QUEUE_DEPTH-1:0] queue_newest;
  logic [QUEUE_DEPTH-1:0] queue_behind;
  logic [QUEUE_DEPTH-1:0] queue_shift;
  logic                   queue_found;
  logic                   kill_valid_q;
  logic [QUEUE_DEPTH-1:0] kill_shift_q;
  logic [3:0]             kill_carrier_q;
  logic [5:0]             queue_count_after;

  logic [7:0]           estimate_start;
  logic [7:0]           estimate_last;
  logic [5:0]           estimate_sample;
  logic [7:0]           estimate_correlated;
  logic [7:0]           estimate_word;
  logic [15:0]          estimate_hit;
  logic [15:0]          report_hit;
  logic [1:0]           record_count_next [16];
  logic [15:0]          record_touch;

  // True when a word lies below the carrier's write count
  // Counts and words are modulo 256. A pending pass never trails the write
  // count by more than 128 words, so a distance of 1 to 128 means written.
  function automatic logic is_written(input logic [7:0] count, input logic [7:0] word);
    return 8'(count - word - 8'd1) < 8'd128;
  endfunction

  // Lowest set bit as a one-hot vector
  function automatic logic [15:0] lowest_bit(input logic [15:0] vector);
    return vector & (~vector + 16'd1);
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] one_hot_index(input logic [15:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int c = 0; c < 16; c++) begin
      if (vector[c]) begin
        index = index | 4'(c);
      end
    end
    return index;
  endfunction

  // Head of the pass-one queue
  // A pending abort holds the head for two cycles, because the abort may
  // shift the queue under it. A close that finds the queue empty and its carrier
  // free starts at once without entering the queue.
  assign head_carrier = queue_carrier_q[0];
  assign head_eligible = (queue_count_q != 6'd0) & ~context_active_q[head_carrier] & ~abort_pending_q & ~kill_valid_q;
  assign dispatch_free = ~seg_valid_q & ~pick_valid_q;
  assign start_pass_one = dispatch_free & head_eligible;
  assign start_direct = dispatch_free & close_valid & (queue_count_q == 6'd0) & ~context_active_q[close_carrier] & ~abort_pending_q & ~kill_valid_q;
  assign start_any = start_pass_one | start_direct;
  assign start_carrier = start_direct ? close_carrier : head_carrier;

  // Pass-two readiness
  for (genvar c = 0; c < 16; c++) begin : g_ready
    assign ready[c] = context_active_q[c] & (context_state_q[c] == STATE_WAIT) & is_written(wr_count[8*c +: 8], context_threshold_q[c]);
  end

  // Round robin after the last pick
  assign ready_above = ready & ~((16'd2 << last_pick_q) - 16'd1);
  assign above_first = lowest_bit(ready_above);
  assign ready_first = (ready_above != 16'd0) ? above_first : lowest_bit(ready);
  assign pick_index = one_hot_index(ready_first);

  // Dispatch the carrier just estimated
  // The cycle after an estimate, that carrier goes straight to the segment
  // register when nothing else claims it, which saves the pick stage.
  assign load_fast = fresh_valid_q & dispatch_free & ~head_eligible & ~start_direct & ready[fresh_carrier_q];
  assign start_pick = dispatch_free & ~head_eligible & ~start_direct & ~load_fast & (ready != 16'd0);
  assign load_pass_two = pick_valid_q | load_fast;
  assign load_carrier = pick_valid_q ? pick_carrier_q : fresh_carrier_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid_q <= 1'b0;
    end else begin
      fresh_valid_q <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (est_valid) begin
      fresh_carrier_q <= est_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      last_pick_q <= 4'd15;
    end else begin
      pick_valid_q <= start_pick;
      if (start_pick) begin
        last_pick_q <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pick) begin
      pick_carrier_q <= pick_index;
    end
  end

  // Segment register
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid_q <= 1'b0;
    end else if (start_any | load_pass_two) begin
      seg_valid_q <= 1'b1;
    end else if (seg_ready) begin
      seg_valid_q <= 1'b0;
    end
  end

  // The pass-one constants are masked in rather than selected, because a
  // constant branch would become a synchronous reset that no inferred clock
  // gate can take.
  always_ff @(posedge clk) begin
    if (start_any) begin
      seg_carrier_q <= start_carrier;
      seg_pass2_q <= 1'b0;
      seg_set_q <= start_direct ? close_set : record_set_q[head_carrier][0];
      seg_first_q <= 1'b0;
      seg_word_q <= start_direct ? close_start_word : record_word_q[head_carrier][0];
    end else if (load_pass_two) begin
      seg_carrier_q <= load_carrier;
      seg_pass2_q <= 1'b1;
      seg_set_q <= record_set_q[load_carrier][0];
      seg_first_q <= context_first_q[load_carrier];
      seg_word_q <= record_word_q[load_carrier][0];
      seg_descriptor_q <= {record_drops_q[load_carrier][0], context_payload_q[load_carrier], record_tick_q[load_carrier][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_any | load_pass_two) begin
      seg_offset_q <= context_offset_q[load_carrier] & {3{~start_any}};
      seg_pairs_q <= (context_pairs_q[load_carrier] & {9{~start_any}}) | (9'(WINDOW) & {9{start_any}});
      seg_phase_q <= context_phase_q[load_carrier] & {24{~start_any}};
      seg_step_q <= context_step_q[load_carrier] & {24{~start_any}};
    end
  end

  // Abort stage
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending_q <= 1'b0;
    end else begin
      abort_pending_q <= abort_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_valid) begin
      abort_pending_carrier_q <= abort_carrier;
    end
  end

  // Find the aborted job
  // The aborted burst is its carrier's newest, so its job is that carrier's
  // last entry. That entry and every entry behind it move up one place. The
  // search is registered and applied a cycle later. The head is held in
  // both cycles, so no pop moves the entries under the mask, and a push
  // always lands behind the mask's start. A kill applied in the cycle of
  // the search moves entries too, so the search reads the queue as that
  // kill leaves it: entry j + 1 where the kill shifts entry j, and the
  // count less one.
  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_search_view
    if (j < QUEUE_DEPTH - 1) begin : g_inner
      assign search_carrier[j] = (kill_valid_q & kill_shift_q[j]) ? queue_carrier_q[j + 1] : queue_carrier_q[j];
    end else begin : g_last
      assign search_carrier[j] = queue_carrier_q[j];
    end
  end

  assign search_count = queue_count_q - {5'd0, kill_valid_q};

  always_comb begin
    logic found;
    found = 1'b0;
    for (int j = QUEUE_DEPTH - 1; j >= 0; j--) begin
      queue_match[j] = (6'(j) < search_count) & (search_carrier[j] == abort_pending_carrier_q);
      queue_newest[j] = queue_match[j] & ~found;
      found = found | queue_match[j];
    end
    queue_found = found;
  end

  always_comb begin
    logic behind;
    behind = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      behind = behind | queue_newest[j];
      queue_behind[j] = behind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kill_valid_q <= 1'b0;
    end else begin
      kill_valid_q <= abort_pending_q & queue_found;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_pending_q) begin
      kill_shift_q <= queue_behind;
      kill_carrier_q <= abort_pending_carrier_q;
    end
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_shift
    assign queue_shift[j] = start_pass_one | (kill_valid_q & kill_shift_q[j]);
  end

  assign queue_count_after = queue_count_q - {5'd0, start_pass_one} - {5'd0, kill_valid_q};

  // Queue update
  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (close_valid & ~start_direct & (queue_count_after == 6'(j))) begin
        queue_carrier_q[j] <= close_carrier;
      end else if (queue_shift[j] & (j < QUEUE_DEPTH - 1)) begin
        queue_carrier_q[j] <= queue_carrier_q[(j + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 6'd0;
    end else if (start_pass_one | kill_valid_q | close_valid) begin
      queue_count_q <= queue_count_after + {5'd0, close_valid & ~start_direct};
    end
  end

  // Burst records
  for (genvar c = 0; c < 16; c++) begin : g_record
    logic       close_here;
    logic       retire_here;
    logic       abort_here;
    logic [1:0] count_after;

    assign close_here = close_valid & (close_carrier == 4'(c));
    assign retire_here = trailer_push & (trailer_carrier == 4'(c));
    assign abort_here = kill_valid_q & (kill_carrier_q == 4'(c));
    assign count_after = record_count_q[c] - {1'b0, retire_here} - {1'b0, abort_here};

    assign record_count_next[c] = count_after + {1'b0, close_here};
    assign record_touch[c] = close_here | retire_here | abort_here;

    // Write the new burst behind the ones that stay
    always_ff @(posedge clk) begin
      if (close_here & (count_after == 2'd0)) begin
        record_word_q[c][0] <= close_start_word;
        record_last_q[c][0] <= 8'(close_length - 9'd1);
        record_set_q[c][0] <= close_set;
        record_tick_q[c][0] <= close_tick[15:0];
        record_drops_q[c][0] <= close_drops;
      end else if (retire_here) begin
        record_word_q[c][0] <= record_word_q[c][1];
        record_last_q[c][0] <= record_last_q[c][1];
        record_set_q[c][0] <= record_set_q[c][1];
        record_tick_q[c][0] <= record_tick_q[c][1];
        record_drops_q[c][0] <= record_drops_q[c][1];
      end else if (estimate_hit[c]) begin
        record_word_q[c][0] <= estimate_word;
      end else if (report_hit[c] & ~report_finished) begin
        record_word_q[c][0] <= report_word;
      end
      if (close_here & (count_after != 2'd0)) begin
        record_word_q[c][1] <= close_start_word;
        record_last_q[c][1] <= 8'(close_length - 9'd1);
        record_set_q[c][1] <= close_set;
        record_tick_q[c][1] <= close_tick[15:0];
        record_drops_q[c][1] <= close_drops;
      end
    end
  end

  // First pass-two segment of the estimated burst
  // It starts at sample j_s = 2*n0 + p - 8 and may run only once the word of
  // the trailer correlation's last sample, 2*(n0 + P) + p - 1, is written,
  // so that it cannot yield before that pair.
  assign estimate_start = record_word_q[est_carrier][0];
  assign estimate_last = record_last_q[est_carrier][0];
  assign estimate_sample = 6'({est_offset[4:0], est_phase} - 6'd8);
  assign estimate_correlated = 8'((9'(est_offset[4:0]) + 9'(CORR_SPAN - 1) + {8'd0, est_phase}) >> 2);
  assign estimate_word = estimate_start + {5'd0, estimate_sample[5:3]};

  // Carrier contexts
  for (genvar c = 0; c < 16; c++) begin : g_context
    logic estimate_here;
    logic report_here;
    logic trl_here;
    logic start_here;
    logic pick_here;
    logic retire_here;
    logic load_here;
    logic context_touch;
    logic state_hold;
    logic state_estimate;
    logic state_pick;
    logic state_report;
    logic [1:0] state_next;

    assign estimate_hit[c] = estimate_here;
    assign report_hit[c] = report_here;
    assign estimate_here = est_valid & (est_carrier == 4'(c)) & context_active_q[c] & (context_state_q[c] == STATE_ESTIMATE);
    assign report_here = report_valid & (report_carrier == 4'(c)) & context_active_q[c] & (context_state_q[c] == STATE_RUN);
    assign trl_here = trl_valid & (trl_carrier == 4'(c));
    assign start_here = start_any & (start_carrier == 4'(c));
    assign pick_here = (start_pick & (pick_index == 4'(c))) | (load_fast & (fresh_carrier_q == 4'(c)));
    assign retire_here = trailer_push & (trailer_carrier == 4'(c));

    assign load_here = load_pass_two & (load_carrier == 4'(c));

    // Next state by priority: start, estimate, pick, report
    // WAIT is 1, RUN 2 and DONE 3, so each bit is an OR of its events.
    assign state_hold = ~(start_here | estimate_here | pick_here | report_here);
    assign state_estimate = ~start_here & estimate_here;
    assign state_pick = ~start_here & ~estimate_here & pick_here;
    assign state_report = ~start_here & ~estimate_here & ~pick_here & report_here;
    assign state_next[0] = state_estimate | state_report | (state_hold & context_state_q[c][0]);
    assign state_next[1] = state_pick | (state_report & report_finished) | (state_hold & context_state_q[c][1]);

    // Hold the carrier's control between its events
    // The updates are written as gates, not as multiplexers, so that all of
    // the carrier's control flops share this one enable.
    assign context_touch = start_here | estimate_here | pick_here | report_here | retire_here | trl_here | load_here | record_touch[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        context_active_q[c] <= 1'b0;
        context_state_q[c] <= STATE_ESTIMATE;
        context_first_q[c] <= 1'b0;
        context_correlated_q[c] <= 1'b0;
        record_count_q[c] <= 2'd0;
      end else if (context_touch) begin
        context_active_q[c] <= start_here | (~retire_here & context_active_q[c]);
        context_state_q[c] <= context_state_t'(state_next);
        context_first_q[c] <= estimate_here | (~load_here & context_first_q[c]);
        context_correlated_q[c] <= ~start_here & (trl_here | context_correlated_q[c]);
        record_count_q[c] <= record_count_next[c];
      end
    end

    // Estimates and pass-two progress
    always_ff @(posedge clk) begin
      if (estimate_here) begin
        context_step_q[c] <= est_step;
        context_phase_q[c] <= est_start;
        context_offset_q[c] <= estimate_sample[2:0];
        context_pairs_q[c] <= {1'b0, estimate_last} + 9'd5;
        context_threshold_q[c] <= estimate_start + estimate_correlated;
        context_peak_q[c] <= est_offset[4:0];
        context_lane_q[c] <= est_phase;
      end else if (report_here & ~report_finished) begin
        context_phase_q[c] <= report_phase;
        context_offset_q[c] <= report_offset;
        context_pairs_q[c] <= report_pairs;
        context_threshold_q[c] <= report_threshold;
      end
    end

    // Descriptor estimates, then the trailer correlation
    // The correlation arrives only after the first pass-two segment has
    // taken the descriptor, so both share one register.
    always_ff @(posedge clk) begin
      if (estimate_here) begin
        context_payload_q[c] <= {est_amp, est_delta, est_theta_end};
      end else if (trl_here) begin
        context_payload_q[c] <= {4'd0, trl_q, trl_i};
      end
    end

    // Floor of the oldest burst with a pass still to run
    // The buffer registers the floor, so it is driven straight from the
    // context here.
    assign floor_valid[c] = context_active_q[c] ? (context_state_q[c] != STATE_DONE) : (record_count_q[c] != 2'd0);
    assign floor_word[8*c +: 8] = record_word_q[c][0];
  end

  // Retire after the trailer
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= trailer_push;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_push) begin
      retire_carrier_q <= trailer_carrier;
    end
  end

  // Trailer of the carrier that the output asks for
  assign trailer_beat = {6'd0, record_last_q[trailer_carrier][0], record_set_q[trailer_carrier][0], context_lane_q[trailer_carrier], 3'd0, context_peak_q[trailer_carrier], context_payload_q[trailer_carrier][39:0]};
  assign trailer_ready = context_correlated_q[trailer_carrier];

  assign retire_valid = retire_valid_q;
  assign retire_carrier = retire_carrier_q;
  assign seg_valid = seg_valid_q;
  assign seg_carrier = seg_carrier_q;
  assign seg_pass2 = seg_pass2_q;
  assign seg_set = seg_set_q;
  assign seg_first = seg_first_q;
  assign seg_word = seg_word_q;
  assign seg_offset = seg_offset_q;
  assign seg_pairs = seg_pairs_q;
  assign seg_phase = seg_phase_q;
  assign seg_step = seg_step_q;
  assign seg_descriptor = seg_descriptor_q;
  assign busy = seg_valid_q;

  // Work present for the control gate
  // Every register here loads only on an event from the buffer or the
  // datapath, or while one of these flags is set. The buffer's events and
  // the datapath's busy flags enter the gate's work flag at the top level.
  always_comb begin
    work = (queue_count_q != 6'd0) | abort_pending_q | kill_valid_q | seg_valid_q | pick_valid_q | fresh_valid_q | retire_valid_q;
    for (int c = 0; c < 16; c++) begin
      work = work | context_active_q[c] | (record_count_q[c] != 2'd0);
    end
  end

endmodule
