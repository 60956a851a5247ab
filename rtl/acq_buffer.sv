// Burst buffer

module acq_buffer #(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN
) (
  input  logic         clk,
  input  logic         ctl_gclk,
  input  logic         wr_gclk,
  input  logic         rst,
  input  logic         gate_rst,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic [3:0]   sample_carrier,
  input  logic [15:0]  sample_select,
  input  logic [127:0] sample_data,
  input  logic [15:0]  open_valid,
  input  logic [143:0] open_length,
  input  logic [31:0]  open_tick,
  input  logic         active_set,
  output logic [1:0]   set_busy,
  output logic         close_valid,
  output logic [3:0]   close_carrier,
  output logic [7:0]   close_start_word,
  output logic [8:0]   close_length,
  output logic         close_set,
  output logic [31:0]  close_tick,
  output logic [3:0]   close_drops,
  output logic         abort_valid,
  output logic [3:0]   abort_carrier,
  output logic [127:0] wr_count,
  input  logic [15:0]  floor_valid,
  input  logic [127:0] floor_word,
  input  logic         retire_valid,
  input  logic [3:0]   retire_carrier,
  input  logic         rd_valid,
  input  logic         rd_pending,
  input  logic [3:0]   rd_carrier,
  // The word's top bit is not needed, because a carrier's region is 128 words.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rd_ready,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,
  output logic [11:0]  count_dropped,
  output logic         wr_enable,
  output logic         work
);

  // Offset of the word whose write closes a window (NW1 - 1)
  localparam logic [7:0] CLOSE_OFFSET = 8'(acq_pkg::window_symbols(CORR_SPAN) / 4 - 1);

  // Last word of a burst: the latest peak offset with the late lane needs word (OFFSET_MAX + L) / 4
  localparam logic [9:0] LAST_WORD_BIAS = 10'(acq_pkg::window_symbols(CORR_SPAN) - CORR_SPAN);

  // Carrier state
  logic [7:0]   write_count_q [16];
  logic [1:0]   slot_valid_q [16];
  logic [1:0]   slot_filling_q [16];
  logic [1:0]   slot_fresh_q [16];
  logic [1:0]   slot_pending_q [16];
  logic [1:0]   slot_sent_q [16];
  logic         oldest_q [16];
  logic [3:0]   drop_count_q [16];
  logic [3:0]   close_count_q [16];
  logic [15:0]  oldest_index;
  logic [15:0]  filling_any;

  // Burst records
  logic [7:0]   slot_start_q [16][2];
  logic [7:0]   slot_offset_q [16][2];
  logic [8:0]   slot_length_q [16][2];
  logic         slot_set_q [16][2];
  logic [31:0]  slot_tick_q [16][2];

  // Start of each carrier's oldest record
  logic [7:0]   oldest_start [16];

  // Select stage
  logic         view_valid_q;
  logic [15:0]  view_select_q;
  logic [3:0]   view_carrier_q;
  logic [6:0]   view_word_q;
  logic [1:0]   view_slots_q;
  logic [1:0]   view_filling_q;
  logic [1:0]   view_fresh_q;
  logic         view_oldest_q;
  logic         view_floor_valid_q;
  logic [7:0]   view_floor_q;
  logic [7:0]   view_oldest_start_q;
  logic         view_same_q;
  logic [7:0]   view_offset_q [2];
  logic [7:0]   view_offset_next_q [2];
  logic [7:0]   view_last_q [2];
  logic [127:0] view_data_q;
  logic [6:0]   select_word;
  logic [1:0]   select_slots;
  logic [1:0]   select_filling;
  logic [1:0]   select_fresh;
  logic         select_oldest;
  logic         select_floor_valid;
  logic [7:0]   select_floor;
  logic [7:0]   select_oldest_start;
  logic [7:0]   select_offset [2];
  logic [8:0]   select_length [2];

  // Decision stage
  logic         forward_write;
  logic         forward_drop;
  logic [1:0]   forward_free;
  logic [1:0]   forward_done;
  logic [6:0]   word_now;
  logic [1:0]   valid_now;
  logic [1:0]   filling_now;
  logic [7:0]   offset_now [2];
  logic         beat_needed;
  logic         beat_both;
  logic [7:0]   older_offset;
  logic [7:0]   older_last_offset;
  logic [7:0]   overwritten_offset;
  logic [7:0]   floor_offset;
  logic         guard_hit;
  logic         write_now;
  logic         guard_drop;
  logic [1:0]   close_now;
  logic [1:0]   fill_done;
  logic         newest_slot;
  logic [1:0]   live_sent;
  logic         newest_emitting;
  logic         abort_now;

  // Previous decision
  logic         decision_write_q;
  logic         decision_drop_q;
  logic [1:0]   decision_done_q;
  logic         decision_newest_q;

  // Close events
  logic         emit_valid;
  logic [3:0]   emit_carrier;
  logic         emit_slot;
  logic         close_valid_q;
  logic [3:0]   close_carrier_q;
  logic [7:0]   close_start_q;
  logic [8:0]   close_length_q;
  logic         close_set_q;
  logic [31:0]  close_tick_q;
  logic [3:0]   close_drops_q;
  logic         abort_stage_q;
  logic [3:0]   abort_stage_carrier_q;
  logic         abort_valid_q;
  logic [3:0]   abort_carrier_q;

  // Drop counting
  logic [15:0]  open_drop;
  logic [16:0]  drop_events_q;
  logic [4:0]   drop_total;
  logic [12:0]  dropped_sum;
  logic [11:0]  count_dropped_q;

  // Status to the decoder and the gate
  logic         busy_zero;
  logic         busy_one;
  logic         any_sent;

  // Bank side
  logic         write_request_q;
  logic [7:0]   write_select_q;
  logic [7:0]   write_address_q;
  logic [7:0]   read_bank;
  logic         read_grant;
  logic [7:0]   bank_write;
  logic [7:0]   bank_read;
  logic [7:0]   bank_enable_q;
  logic [7:0]   bank_write_q;
  logic [7:0]   bank_address_q [8];
  logic [127:0] pair_write_data [4];
  logic [127:0] bank_read_data [8];
  logic         read_stage_q;
  logic [7:0]   read_select_q;
  logic         read_valid_q;
  logic [127:0] read_word_data;
  logic [127:0] read_data_q;

  // Pick each carrier's oldest slot
  for (genvar c = 0; c < 16; c++) begin : g_oldest
    assign oldest_index[c] = (&slot_valid_q[c]) ? oldest_q[c] : slot_valid_q[c][1];
    assign oldest_start[c] = oldest_index[c] ? slot_start_q[c][1] : slot_start_q[c][0];
    assign filling_any[c] = |(slot_valid_q[c] & slot_filling_q[c]);
  end

  // Select the beat's carrier
  always_comb begin
    select_word = 7'd0;
    select_slots = 2'b00;
    select_filling = 2'b00;
    select_fresh = 2'b00;
    select_oldest = 1'b0;
    select_floor_valid = 1'b0;
    select_floor = 8'd0;
    select_oldest_start = 8'd0;
    select_offset[0] = 8'd0;
    select_offset[1] = 8'd0;
    select_length[0] = 9'd0;
    select_length[1] = 9'd0;
    for (int c = 0; c < 16; c++) begin
      select_word = select_word | (write_count_q[c][6:0] & {7{sample_select[c]}});
      select_slots = select_slots | (slot_valid_q[c] & {2{sample_select[c]}});
      select_filling = select_filling | (slot_filling_q[c] & {2{sample_select[c]}});
      select_fresh = select_fresh | (slot_fresh_q[c] & {2{sample_select[c]}});
      select_oldest = select_oldest | (oldest_q[c] & sample_select[c]);
      select_floor_valid = select_floor_valid | (floor_valid[c] & sample_select[c]);
      select_floor = select_floor | (floor_word[8*c +: 8] & {8{sample_select[c]}});
      select_oldest_start = select_oldest_start | (oldest_start[c] & {8{sample_select[c]}});
      for (int s = 0; s < 2; s++) begin
        select_offset[s] = select_offset[s] | (slot_offset_q[c][s] & {8{sample_select[c]}});
        select_length[s] = select_length[s] | (slot_length_q[c][s] & {9{sample_select[c]}});
      end
    end
  end

  // Register the selected state
  // The decision runs in the next cycle on these registers. The last word
  // offset is N(L) - 1 = (L + 27) / 4, rounded down. The floor is taken one
  // cycle early; an older floor is never above the current one, so the
  // guard can only become stricter by it.
  // The selected state is only read behind a valid beat, so it is taken
  // only when a sample beat arrives. The select stays zero between beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      view_valid_q <= 1'b0;
    end else begin
      view_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      view_select_q <= 16'd0;
      view_same_q <= 1'b0;
    end else if (sample_valid | view_valid_q) begin
      view_select_q <= sample_select;
      view_same_q <= |(sample_select & view_select_q);
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      view_carrier_q <= sample_carrier;
      view_word_q <= select_word;
      view_slots_q <= select_slots;
      view_filling_q <= select_filling;
      view_fresh_q <= select_fresh;
      view_oldest_q <= select_oldest;
      view_floor_valid_q <= select_floor_valid;
      view_floor_q <= select_floor;
      view_oldest_start_q <= select_oldest_start;
      for (int s = 0; s < 2; s++) begin
        view_offset_q[s] <= select_offset[s];
        view_offset_next_q[s] <= select_offset[s] + 8'd1;
        view_last_q[s] <= 8'(({1'b0, select_length[s]} + LAST_WORD_BIAS) >> 2);
      end
    end
  end

  // The beat data waits here for its decision; the gate opens for it
  // whenever the beat's carrier has a window filling.
  always_ff @(posedge wr_gclk) begin
    view_data_q <= sample_data;
  end

  // Forward the previous decision
  // The selected state was taken before the previous beat's decision
  // reached the carrier state, so a beat of the same carrier sees it here.
  assign forward_write = decision_write_q & view_same_q;
  assign forward_drop = decision_drop_q & view_same_q;
  assign forward_free = forward_drop ? (decision_newest_q ? 2'b10 : 2'b01) : 2'b00;
  assign forward_done = forward_write ? decision_done_q : 2'b00;
  assign word_now = view_word_q + {6'd0, forward_write};
  assign valid_now = view_slots_q & ~forward_free;
  assign filling_now = view_filling_q & ~forward_free & ~forward_done;

  for (genvar s = 0; s < 2; s++) begin : g_offset
    assign offset_now[s] = forward_write ? view_offset_next_q[s] : view_offset_q[s];
  end

  // Write guard
  // Word n replaces word n - 128 of the region. The write is stopped when
  // that word lies between the older burst's floor and its end. Both bounds
  // are taken relative to the older burst's start, so a floor outside that
  // burst never stops a write.
  assign beat_needed = |(valid_now & filling_now);
  assign beat_both = &valid_now;
  assign older_offset = view_oldest_q ? offset_now[1] : offset_now[0];
  assign older_last_offset = view_oldest_q ? view_last_q[1] : view_last_q[0];
  assign overwritten_offset = older_offset ^ 8'h80;
  assign floor_offset = view_floor_q - view_oldest_start_q;
  assign guard_hit = beat_both & view_floor_valid_q & (floor_offset <= overwritten_offset) & (overwritten_offset <= older_last_offset);

  // Write or drop the beat
  assign write_now = view_valid_q & beat_needed & ~guard_hit;
  assign guard_drop = view_valid_q & beat_needed & guard_hit;

  // Close and end of each window
  // A record opened at the beat's own acceptance edge has no start yet; its
  // first word is at offset zero, which can neither close nor end it.
  for (genvar s = 0; s < 2; s++) begin : g_beat_event
    assign close_now[s] = write_now & valid_now[s] & filling_now[s] & ~view_fresh_q[s] & (offset_now[s] == CLOSE_OFFSET);
    assign fill_done[s] = write_now & valid_now[s] & filling_now[s] & ~view_fresh_q[s] & (offset_now[s] == view_last_q[s]);
  end

  // Register the decision for the next beat
  // The done and newest flags are read only behind a write or a drop, so
  // they share the reset and the enable of those two.
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_write_q <= 1'b0;
      decision_drop_q <= 1'b0;
      decision_done_q <= 2'b00;
      decision_newest_q <= 1'b0;
    end else if (view_valid_q | decision_write_q | decision_drop_q) begin
      decision_write_q <= write_now;
      decision_drop_q <= guard_drop;
      decision_done_q <= fill_done;
      decision_newest_q <= newest_slot;
    end
  end

  // Abort a dropped window whose close went out
  // A close leaving at this very edge counts as sent.
  assign newest_slot = ~view_oldest_q;

  always_comb begin
    live_sent = 2'b00;
    for (int c = 0; c < 16; c++) begin
      live_sent = live_sent | (slot_sent_q[c] & {2{view_select_q[c]}});
    end
  end

  assign newest_emitting = emit_valid & (emit_carrier == view_carrier_q) & (emit_slot == newest_slot);
  assign abort_now = guard_drop & (live_sent[newest_slot] | newest_emitting);

  // Select one close per cycle
  // The lowest carrier goes first, and a carrier's older window before its
  // newer one. Two windows of one carrier close together when both opened
  // between the same two written beats.
  always_comb begin
    emit_valid = 1'b0;
    emit_carrier = 4'd0;
    emit_slot = 1'b0;
    for (int c = 15; c >= 0; c--) begin
      if (|slot_pending_q[c]) begin
        emit_valid = 1'b1;
        emit_carrier = 4'(c);
        emit_slot = slot_pending_q[c][oldest_index[c]] ? oldest_index[c] : ~oldest_index[c];
      end
    end
  end

  // Carrier state update
  for (genvar c = 0; c < 16; c++) begin : g_carrier
    logic       write_here;
    logic       drop_here;
    logic       retire_here;
    logic       emit_here;
    logic [1:0] free_mask;
    logic [1:0] valid_after;
    logic       alloc_slot;
    logic [1:0] alloc_mask;
    logic [1:0] emit_mask;
    logic [1:0] close_mask;
    logic [1:0] done_mask;
    logic [7:0] count_next;
    logic [1:0] valid_next;
    logic       oldest_next;
    logic       abort_here;
    logic [1:0] drop_increment;
    logic [5:0] drop_sum;
    logic       carrier_event;
    logic       offset_event;

    assign write_here = write_now & view_select_q[c];
    assign drop_here = guard_drop & view_select_q[c];
    assign retire_here = retire_valid & (retire_carrier == 4'(c)) & (|slot_valid_q[c]);
    assign emit_here = emit_valid & (emit_carrier == 4'(c));
    assign abort_here = abort_now & view_select_q[c];

    // Free the retired oldest and the dropped newest
    assign free_mask[0] = (retire_here & ~oldest_index[c]) | (drop_here & ~newest_slot);
    assign free_mask[1] = (retire_here & oldest_index[c]) | (drop_here & newest_slot);
    assign valid_after = slot_valid_q[c] & ~free_mask;

    // Open into a free slot, else drop
    assign open_drop[c] = open_valid[c] & (&valid_after);
    assign alloc_slot = valid_after[0];
    assign alloc_mask[0] = open_valid[c] & ~open_drop[c] & ~alloc_slot;
    assign alloc_mask[1] = open_valid[c] & ~open_drop[c] & alloc_slot;

    // Events of this cycle
    assign emit_mask[0] = emit_here & ~emit_slot;
    assign emit_mask[1] = emit_here & emit_slot;
    assign close_mask = view_select_q[c] ? close_now : 2'b00;
    assign done_mask = view_select_q[c] ? fill_done : 2'b00;
    assign count_next = write_count_q[c] + {7'd0, write_here};
    assign valid_next = valid_after | alloc_mask;
    assign oldest_next = ((|alloc_mask) & valid_after[1]) | (~(|alloc_mask) & oldest_q[c]);
    assign drop_increment = {1'b0, open_drop[c]} + {1'b0, drop_here};
    // A close event takes the count and restarts it. When the guard drops
    // that burst after its close, the count it carried comes back, so every
    // drop reaches the next descriptor that goes out. A burst dropped while
    // its close event is sent keeps the count unchanged.
    assign drop_sum = ((emit_here & ~abort_here) ? 6'd0 : {2'd0, drop_count_q[c]})
                    + ((abort_here & ~emit_here) ? {2'd0, close_count_q[c]} : 6'd0)
                    + {4'd0, drop_increment};

    // Hold the carrier state between its events
    // Every term below keeps its value when none of these fire, so the
    // enable only stops the clock. Selects are written as gates, not as
    // multiplexers, to keep the enable shared by the whole carrier.
    assign carrier_event = write_here | drop_here | retire_here | emit_here | open_valid[c] | (|slot_fresh_q[c]);
    assign offset_event = write_here | (|slot_fresh_q[c]);

    always_ff @(posedge ctl_gclk) begin
      if (rst) begin
        write_count_q[c] <= 8'd0;
        slot_valid_q[c] <= 2'b00;
        slot_filling_q[c] <= 2'b00;
        slot_fresh_q[c] <= 2'b00;
        slot_pending_q[c] <= 2'b00;
        slot_sent_q[c] <= 2'b00;
        oldest_q[c] <= 1'b0;
        drop_count_q[c] <= 4'd0;
      end else if (carrier_event) begin
        write_count_q[c] <= count_next;
        slot_valid_q[c] <= valid_next;
        slot_filling_q[c] <= (slot_filling_q[c] & ~done_mask & ~free_mask) | alloc_mask;
        slot_fresh_q[c] <= alloc_mask;
        slot_pending_q[c] <= (slot_pending_q[c] | close_mask) & ~emit_mask & ~free_mask & ~alloc_mask;
        slot_sent_q[c] <= (slot_sent_q[c] | emit_mask) & ~free_mask & ~alloc_mask;
        oldest_q[c] <= oldest_next;
        drop_count_q[c] <= drop_sum[3:0] | {4{|drop_sum[5:4]}};
      end
    end

    // The count carried by the carrier's last close event
    always_ff @(posedge ctl_gclk) begin
      if (emit_here) begin
        close_count_q[c] <= drop_count_q[c];
      end
    end

    // Record a new window
    // The start is taken one edge after the open, when every beat accepted
    // before the open has reached the count and no later beat has. The
    // offset counts the words written since the start.
    for (genvar s = 0; s < 2; s++) begin : g_record
      always_ff @(posedge ctl_gclk) begin
        if (alloc_mask[s]) begin
          slot_length_q[c][s] <= open_length[9*c +: 9];
          slot_set_q[c][s] <= active_set;
          slot_tick_q[c][s] <= open_tick;
        end
        if (slot_fresh_q[c][s]) begin
          slot_start_q[c][s] <= count_next;
        end
      end

      always_ff @(posedge ctl_gclk) begin
        if (offset_event) begin
          slot_offset_q[c][s] <= (slot_offset_q[c][s] + {7'd0, write_here}) & {8{~slot_fresh_q[c][s]}};
        end
      end
    end

    assign wr_count[8*c +: 8] = write_count_q[c];
  end

  // Close event register
  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      close_valid_q <= 1'b0;
    end else begin
      close_valid_q <= emit_valid;
    end
  end

  always_ff @(posedge ctl_gclk) begin
    if (emit_valid) begin
      close_carrier_q <= emit_carrier;
      close_start_q <= slot_start_q[emit_carrier][emit_slot];
      close_length_q <= slot_length_q[emit_carrier][emit_slot];
      close_set_q <= slot_set_q[emit_carrier][emit_slot];
      close_tick_q <= slot_tick_q[emit_carrier][emit_slot];
      close_drops_q <= drop_count_q[emit_carrier];
    end
  end

  // Abort event register
  // The abort waits one more cycle so that it always follows its own close.
  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      abort_stage_q <= 1'b0;
      abort_valid_q <= 1'b0;
    end else begin
      abort_stage_q <= abort_now;
      abort_valid_q <= abort_stage_q;
    end
  end

  always_ff @(posedge ctl_gclk) begin
    if (abort_now) begin
      abort_stage_carrier_q <= view_carrier_q;
    end
    if (abort_stage_q) begin
      abort_carrier_q <= abort_stage_carrier_q;
    end
  end

  // Count dropped windows
  always_comb begin
    drop_total = 5'd0;
    for (int i = 0; i < 17; i++) begin
      drop_total = drop_total + {4'd0, drop_events_q[i]};
    end
  end

  assign dropped_sum = {1'b0, count_dropped_q} + {8'd0, drop_total};

  // Hold the count while no drop is pending
  always_ff @(posedge ctl_gclk) begin
    if (rst) begin
      drop_events_q <= 17'd0;
      count_dropped_q <= 12'd0;
    end else if (guard_drop | (|open_drop) | (|drop_events_q)) begin
      drop_events_q <= {guard_drop, open_drop};
      count_dropped_q <= dropped_sum[11:0] | {12{dropped_sum[12]}};
    end
  end

  // Sets in use and readable bursts
  always_comb begin
    busy_zero = 1'b0;
    busy_one = 1'b0;
    any_sent = 1'b0;
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 2; s++) begin
        busy_zero = busy_zero | (slot_valid_q[c][s] & ~slot_set_q[c][s]);
        busy_one = busy_one | (slot_valid_q[c][s] & slot_set_q[c][s]);
        any_sent = any_sent | (slot_valid_q[c][s] & slot_sent_q[c][s]);
      end
    end
  end

  assign set_busy = {busy_one, busy_zero};

  // Write request
  // The bank is kept decoded, so the half-cycle path to the bank inputs
  // starts without a decoder.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_request_q <= 1'b0;
      write_select_q <= 8'd0;
    end else if (write_now | write_request_q) begin
      write_request_q <= write_now;
      write_select_q <= (8'd1 << view_carrier_q[3:1]) & {8{write_now}};
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_address_q <= {view_carrier_q[0], word_now};
    end
  end

  // Write data, one copy of both stages per bank pair
  // Each copy is placed at its pair's macro pins, so the half-cycle hop from
  // the rising-edge stage to the falling-edge stage stays local and only the
  // full-cycle hop from view_data_q crosses the SRAM row. The copies load the
  // same value, so they are kept, or synthesis would merge them. The gate opens
  // for every write, so neither stage needs an enable of its own.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [127:0] write_data_q;
    logic [127:0] sram_write_data_q;

    (* keep *)
    always_ff @(posedge wr_gclk) begin
      write_data_q <= view_data_q;
    end

    (* keep *)
    always_ff @(negedge wr_gclk) begin
      sram_write_data_q <= write_data_q;
    end

    assign pair_write_data[pair] = sram_write_data_q;
  end

  // Bank arbitration
  // A read waits only for a write to its own bank, so each bank's read
  // enable needs no compare of the two bank numbers.
  assign read_bank = 8'd1 << rd_carrier[3:1];
  assign rd_ready = ~|(read_bank & bank_write);
  assign read_grant = rd_valid & rd_ready;

  // Falling-edge bank inputs
  // Launching half a cycle early gives the macro inputs hold margin without
  // delay cells, so only the arbiter's select may sit in front of them.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_write[b] = write_select_q[b];
    assign bank_read[b] = rd_valid & read_bank[b] & ~bank_write[b];

    // These have no reset of their own, which keeps the half-cycle path
    // short. Both requests are low from the first reset edge on and the gate
    // stays open during reset, so they clear within one cycle.
    always_ff @(negedge wr_gclk) begin
      bank_enable_q[b] <= bank_write[b] | bank_read[b];
      bank_write_q[b] <= bank_write[b];
    end

    always_ff @(negedge wr_gclk) begin
      bank_address_q[b] <= bank_write[b] ? write_address_q : {rd_carrier[0], rd_word[6:0]};
    end

    acq_sram u_bank (
      .clk          (wr_gclk),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable_q[b]),
      .write_enable (bank_write_q[b]),
      .address      (bank_address_q[b]),
      .write_data   (pair_write_data[b / 2]),
      .read_data    (bank_read_data[b])
    );
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_stage_q <= read_grant;
      read_valid_q <= read_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_select_q <= read_bank;
    end
  end

  // Read mux with a decoded select
  always_comb begin
    read_word_data = 128'd0;
    for (int b = 0; b < 8; b++) begin
      read_word_data = read_word_data | (bank_read_data[b] & {128{read_select_q[b]}});
    end
  end

  always_ff @(posedge wr_gclk) begin
    read_data_q <= read_word_data;
  end

  // Open the bank clock one cycle ahead
  // The gate must pass the edge before an access (falling-edge inputs), the
  // access edge itself, and for a read the capture edge after it. Reads are
  // only made for bursts whose close went out, so those keep it open.
  assign wr_enable = gate_rst | (|(filling_any & sample_select)) | (view_valid_q & (|(view_slots_q & view_filling_q))) | write_request_q | rd_pending | read_stage_q | any_sent;

  // Work present for the control gate
  // The carrier state, the records and the close, abort and drop events are
  // clocked by the control gate. A write or a drop needs a valid slot in the
  // cycle before, and an open comes from the plan, which keeps the gate open
  // from its compare on, so a valid slot or a pending event is enough here.
  always_comb begin
    work = close_valid_q | abort_stage_q | abort_valid_q | (|drop_events_q);
    for (int c = 0; c < 16; c++) begin
      work = work | (|slot_valid_q[c]) | (|slot_fresh_q[c]);
    end
  end

  assign close_valid = close_valid_q;
  assign close_carrier = close_carrier_q;
  assign close_start_word = close_start_q;
  assign close_length = close_length_q;
  assign close_set = close_set_q;
  assign close_tick = close_tick_q;
  assign close_drops = close_drops_q;
  assign abort_valid = abort_valid_q;
  assign abort_carrier = abort_carrier_q;
  assign rd_data_valid = read_valid_q;
  assign rd_data = read_data_q;
  assign count_dropped = count_dropped_q;

endmodule
