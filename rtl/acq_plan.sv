// Slot counter and burst plan

module acq_plan (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         ncr_ref,
  input  logic         entry_valid,
  input  logic [3:0]   entry_carrier,
  input  logic [8:0]   entry_length,
  input  logic [31:0]  entry_tick,
  input  logic         load_valid,
  input  logic [31:0]  load_value,
  output logic [15:0]  open_valid,
  output logic [143:0] open_length,
  output logic [31:0]  open_tick,
  output logic [31:0]  slot_count,
  output logic [11:0]  count_refused_plan,
  output logic         work
);

  logic        ncr_sync;
  logic        ncr_prev_q;
  logic        step;
  logic        stepped_q;
  logic [31:0] counter_q;
  logic        load_pending_q;
  logic [31:0] load_value_q;

  logic [15:0] head_valid_q;
  logic [31:0] head_tick_q [16];
  logic [8:0]  head_length_q [16];
  logic [15:0] next_valid_q;
  logic [31:0] next_tick_q [16];
  logic [8:0]  next_length_q [16];

  logic [15:0] compare_valid_q;
  logic [15:0] low_equal_q;
  logic [15:0] low_borrow_q;
  logic [15:0] high_equal_q;
  logic [15:0] high_sign_q;
  logic [15:0] high_sign_borrow_q;
  logic [15:0] fire;
  logic [15:0] late;
  logic [15:0] open_valid_q;
  logic [15:0] late_q;
  logic [15:0] pop;
  logic        compare_event;
  logic        queue_event;
  logic        refused_event;

  logic        entry_sign_counter;
  logic [15:0] entry_select;
  logic [31:0] selected_head_tick;
  logic [15:0] head_moves;
  logic [15:0] head_stays;
  logic        head_top_differ;
  logic        head_low_less;
  logic        head_low_same;
  logic        head_high_less;
  logic        head_high_same;
  logic        entry_sign_check;
  logic        check_valid_q;
  logic [3:0]  check_carrier_q;
  logic [8:0]  check_length_q;
  logic [31:0] check_tick_q;
  logic        check_late_q;
  logic        check_head_valid_q;
  logic        check_top_differ_q;
  logic        check_low_less_q;
  logic        check_low_same_q;
  logic        check_high_less_q;
  logic        check_high_same_q;
  logic        check_sign;
  logic        check_equal;
  logic        check_order;
  logic        check_behind_q;
  logic        pushed_head_q;
  logic [3:0]  pushed_carrier_q;
  logic        check_stale;
  logic        check_full;
  logic        check_accept;
  logic        check_refused;
  logic [15:0] push;

  logic [4:0]  late_total;
  logic [4:0]  late_total_q;
  logic        entry_refused_q;
  logic [4:0]  refused_increment;
  logic [12:0] refused_sum;
  logic [11:0] count_refused_q;

  // Step detect
  acq_sync u_ncr_sync (
    .clk      (clk),
    .async_in (ncr_ref),
    .sync_out (ncr_sync)
  );

  // The previous sample has no reset, so the first edge after a reset is
  // judged against the real level and never makes a false step.
  always_ff @(posedge clk) begin
    ncr_prev_q <= ncr_sync;
  end

  assign step = ncr_sync & ~ncr_prev_q;

  // Slot counter and pending load
  // A load that arrives in a step cycle stays pending for the next step.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_q <= 32'd0;
      load_pending_q <= 1'b0;
      stepped_q <= 1'b0;
    end else begin
      stepped_q <= step;
      if (step) begin
        counter_q <= load_pending_q ? load_value_q : counter_q + 32'd1;
      end
      if (load_valid) begin
        load_pending_q <= 1'b1;
      end else if (step) begin
        load_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_value_q <= load_value;
    end
  end

  // Compare heads, first stage
  // The 32-bit difference is split in halves: the low half gives its borrow,
  // the high half its sign for either borrow, and the second stage selects.
  // A difference's sign is the XOR of both top bits with the borrow into
  // the top bit, so no full subtraction is built.
  // Hold the compare and its flags between steps
  // The flags are zero whenever the enable is off, so they keep their value.
  assign compare_event = stepped_q | (|compare_valid_q) | (|open_valid_q) | (|late_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid_q <= 16'd0;
    end else if (compare_event) begin
      compare_valid_q <= head_valid_q & {16{stepped_q}};
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_compare
    logic top_differ;
    logic high_less;
    logic high_same;

    assign top_differ = head_tick_q[c][31] ^ counter_q[31];
    assign high_less = head_tick_q[c][30:16] < counter_q[30:16];
    assign high_same = head_tick_q[c][30:16] == counter_q[30:16];

    // The halves are read only behind a valid compare.
    always_ff @(posedge clk) begin
      if (stepped_q) begin
        low_equal_q[c] <= head_tick_q[c][15:0] == counter_q[15:0];
        low_borrow_q[c] <= head_tick_q[c][15:0] < counter_q[15:0];
        high_equal_q[c] <= high_same & ~top_differ;
        high_sign_q[c] <= top_differ ^ high_less;
        high_sign_borrow_q[c] <= top_differ ^ (high_less | high_same);
      end
    end

    // Compare heads, second stage
    assign fire[c] = compare_valid_q[c] & low_equal_q[c] & high_equal_q[c];
    assign late[c] = compare_valid_q[c] & (low_borrow_q[c] ? high_sign_borrow_q[c] : high_sign_q[c]);
  end

  // Window opens and late pops
  // Counted from the first edge that samples the reference pin high, the
  // counter changes at edge 3, the compare flags at 4 and this pulse at 5.
  // The buffer records the window at edge 6, the exact boundary for the
  // window's first beat, so no register may be added or removed here.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 16'd0;
      late_q <= 16'd0;
    end else if (compare_event) begin
      open_valid_q <= fire;
      late_q <= late;
    end
  end

  // The head leaves one cycle after its open pulse, so the pulse can carry
  // the head's length straight from the queue.
  assign pop = open_valid_q | late_q;

  // Check a new entry, first stage
  // The compares against the counter and the entry ahead are registered.
  // The head must first be selected, so its compare is split in halves
  // like the step compare, and the second stage adds the fill state.
  // The fill and the head are judged on one queue state, the one after the
  // edge that ends this cycle: where a pop at that edge moves the second
  // entry up, the entry is compared with the second entry.
  assign entry_sign_counter = entry_tick[31] ^ counter_q[31] ^ (entry_tick[30:0] < counter_q[30:0]);
  assign entry_select = 16'd1 << entry_carrier;
  assign head_moves = pop & next_valid_q;
  assign head_stays = head_valid_q & ~(pop & ~next_valid_q);

  // Select with a decoded carrier to keep the select fanout low
  always_comb begin
    selected_head_tick = 32'd0;
    for (int c = 0; c < 16; c++) begin
      selected_head_tick = selected_head_tick | ((head_moves[c] ? next_tick_q[c] : head_tick_q[c]) & {32{entry_select[c]}});
    end
  end

  assign head_top_differ = entry_tick[31] ^ selected_head_tick[31];
  assign head_low_less = entry_tick[15:0] < selected_head_tick[15:0];
  assign head_low_same = entry_tick[15:0] == selected_head_tick[15:0];
  assign head_high_less = entry_tick[30:16] < selected_head_tick[30:16];
  assign head_high_same = entry_tick[30:16] == selected_head_tick[30:16];
  assign entry_sign_check = entry_tick[31] ^ check_tick_q[31] ^ (entry_tick[30:0] < check_tick_q[30:0]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (entry_valid) begin
      check_carrier_q <= entry_carrier;
      check_length_q <= entry_length;
      check_tick_q <= entry_tick;
      check_late_q <= entry_sign_counter | (entry_tick == counter_q);
      check_head_valid_q <= |(head_stays & entry_select);
      check_top_differ_q <= head_top_differ;
      check_low_less_q <= head_low_less;
      check_low_same_q <= head_low_same;
      check_high_less_q <= head_high_less;
      check_high_same_q <= head_high_same;
      check_behind_q <= entry_sign_check | (entry_tick == check_tick_q);
    end
  end

  // Check a new entry, second stage
  // The entry is out of order when its difference to the head is not
  // positive.
  assign check_sign = check_top_differ_q ^ (check_low_less_q ? (check_high_less_q | check_high_same_q) : check_high_less_q);
  assign check_equal = check_low_same_q & check_high_same_q & ~check_top_differ_q;
  assign check_order = check_head_valid_q & (check_sign | check_equal);

  // An entry right behind one that has just become its carrier's head was
  // compared with a stale head, so its compare with that entry is used.
  assign check_stale = pushed_head_q & (pushed_carrier_q == check_carrier_q);
  assign check_full = next_valid_q[check_carrier_q];
  assign check_accept = check_valid_q & ~check_late_q & ~check_full & ~(check_stale ? check_behind_q : check_order);
  assign check_refused = check_valid_q & ~check_accept;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pushed_head_q <= 1'b0;
    end else begin
      pushed_head_q <= check_accept & (pop[check_carrier_q] | ~head_valid_q[check_carrier_q]);
    end
  end

  always_ff @(posedge gclk) begin
    if (check_valid_q) begin
      pushed_carrier_q <= check_carrier_q;
    end
  end

  // Plan queues
  // The fill flags of all queues share one enable, so their updates are
  // written as gates rather than as multiplexers.
  assign queue_event = check_valid_q | (|pop);

  for (genvar c = 0; c < 16; c++) begin : g_queue
    assign push[c] = check_accept & (check_carrier_q == 4'(c));

    always_ff @(posedge gclk) begin
      if (rst) begin
        head_valid_q[c] <= 1'b0;
        next_valid_q[c] <= 1'b0;
      end else if (queue_event) begin
        head_valid_q[c] <= push[c] | (pop[c] & next_valid_q[c]) | (~pop[c] & head_valid_q[c]);
        next_valid_q[c] <= ~pop[c] & (next_valid_q[c] | (push[c] & head_valid_q[c]));
      end
    end

    // A pushed entry goes behind a head that stays, else it becomes the head.
    // The push was refused if the queue was full, so the second place is free.
    always_ff @(posedge gclk) begin
      if (pop[c] & next_valid_q[c]) begin
        head_tick_q[c] <= next_tick_q[c];
        head_length_q[c] <= next_length_q[c];
      end else if (push[c] & (pop[c] | ~head_valid_q[c])) begin
        head_tick_q[c] <= check_tick_q;
        head_length_q[c] <= check_length_q;
      end
      if (push[c] & head_valid_q[c] & ~pop[c]) begin
        next_tick_q[c] <= check_tick_q;
        next_length_q[c] <= check_length_q;
      end
    end

    assign open_length[9*c +: 9] = head_length_q[c];
  end

  // Count refused entries
  always_comb begin
    late_total = 5'd0;
    for (int c = 0; c < 16; c++) begin
      late_total = late_total + {4'd0, late_q[c]};
    end
  end

  // Hold the count while no refusal is pending
  assign refused_event = (|late_q) | check_valid_q | (|late_total_q) | entry_refused_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      late_total_q <= 5'd0;
      entry_refused_q <= 1'b0;
      count_refused_q <= 12'd0;
    end else if (refused_event) begin
      late_total_q <= late_total;
      entry_refused_q <= check_refused;
      count_refused_q <= refused_sum[11:0] | {12{refused_sum[12]}};
    end
  end

  assign refused_increment = late_total_q + {4'd0, entry_refused_q};
  assign refused_sum = {1'b0, count_refused_q} + {8'd0, refused_increment};

  // Work present for the control gate
  // The queues, the check stage and the refusal count are clocked by the
  // control gate. A new entry wakes it through entry_valid at the top level.
  // A head's compare and its open or late pulse keep it open until the pop.
  assign work = (|head_valid_q) | check_valid_q | pushed_head_q | (|late_total_q) | entry_refused_q | (|compare_valid_q) | (|open_valid_q) | (|late_q);

  assign open_valid = open_valid_q;
  assign open_tick = counter_q;
  assign slot_count = counter_q;
  assign count_refused_plan = count_refused_q;

endmodule
