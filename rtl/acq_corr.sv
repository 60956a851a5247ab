// Preamble correlator

module acq_corr
  import acq_pkg::power_width, acq_pkg::TAG_WIDTH, acq_pkg::TAG_CARRIER, acq_pkg::TAG_LAST, acq_pkg::TAG_CORR, acq_pkg::TAG_SET, acq_pkg::TAG_PASS2, acq_pkg::TAG_FIRST, acq_pkg::SUM_WIDTH, acq_pkg::TRL_WIDTH;
#(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN,
  localparam int POWER_WIDTH = power_width(CORR_SPAN)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     mf_valid,
  input  logic [TAG_WIDTH-1:0]     mf_tag,
  input  logic [55:0]              sym_data,
  input  logic [2*CORR_SPAN-1:0]   coef_ref0,
  input  logic [2*CORR_SPAN-1:0]   coef_ref1,
  output logic                     corr_valid,
  output logic                     corr_first,
  output logic                     corr_last,
  output logic [7:0]               corr_offset,
  output logic [3:0]               corr_carrier,
  output logic [8*SUM_WIDTH-1:0]   corr_sums,
  output logic [POWER_WIDTH-1:0]   corr_power,
  output logic                     trl_valid,
  output logic [3:0]               trl_carrier,
  output logic [TRL_WIDTH-1:0]     trl_i,
  output logic [TRL_WIDTH-1:0]     trl_q
);

  localparam int HALF = CORR_SPAN / 2;
  localparam int COUNT_WIDTH = 6;

  // Rows left after levels of 3:2 compression
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels that bring the rows down to two
  function automatic int tree_levels(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // First row of a level in the row pool
  function automatic int pool_base(input int rows, input int level);
    int base;
    base = 0;
    for (int earlier = 0; earlier < level; earlier++) begin
      base += rows_after(rows, earlier);
    end
    return base;
  endfunction

  // Each half sums its HALF terms and one correction row
  localparam int ROWS = HALF + 1;
  localparam int LEVELS = tree_levels(ROWS);
  localparam int POOL = pool_base(ROWS, LEVELS + 1);

  // Trace the constant bits of the half-sum tree, as {known, value}. A term
  // varies in bits 0 to 14, the correction row in bits 0 to COUNT_WIDTH - 1.
  function automatic logic [1:0] sum_top_constant();
    logic [SUM_WIDTH-1:0] known [POOL];
    logic [SUM_WIDTH-1:0] value [POOL];
    logic [SUM_WIDTH-1:0] known_all;
    logic [SUM_WIDTH-1:0] known_majority;
    logic [SUM_WIDTH-1:0] value_majority;
    int                   count;
    int                   base;
    int                   next;
    for (int tap = 0; tap < HALF; tap++) begin
      known[tap] = ~SUM_WIDTH'(16'h7fff);
      value[tap] = '0;
    end
    known[HALF] = ~SUM_WIDTH'((1 << COUNT_WIDTH) - 1);
    value[HALF] = (SUM_WIDTH'(0) - SUM_WIDTH'(HALF << 14)) & known[HALF];

    for (int level = 0; level < LEVELS; level++) begin
      count = rows_after(ROWS, level);
      base = pool_base(ROWS, level);
      next = base + count;
      for (int triple = 0; triple < count / 3; triple++) begin
        known_all = known[base+3*triple] & known[base+3*triple+1] & known[base+3*triple+2];
        known_majority = known_all
                       | (known[base+3*triple] & known[base+3*triple+1] & ~(value[base+3*triple] ^ value[base+3*triple+1]))
                       | (known[base+3*triple] & known[base+3*triple+2] & ~(value[base+3*triple] ^ value[base+3*triple+2]))
                       | (known[base+3*triple+1] & known[base+3*triple+2] & ~(value[base+3*triple+1] ^ value[base+3*triple+2]));
        known[next+2*triple] = known_all;
        value[next+2*triple] = (value[base+3*triple] ^ value[base+3*triple+1] ^ value[base+3*triple+2]) & known_all;
        known[next+2*triple+1] = {known_majority[SUM_WIDTH-2:0], 1'b1};
        value_majority = ((value[base+3*triple] & value[base+3*triple+1]) | (value[base+3*triple] & value[base+3*triple+2])
                          | (value[base+3*triple+1] & value[base+3*triple+2])) & known_majority;
        value[next+2*triple+1] = {value_majority[SUM_WIDTH-2:0], 1'b0};
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        known[next+2*(count/3)+rest] = known[base+3*(count/3)+rest];
        value[next+2*(count/3)+rest] = value[base+3*(count/3)+rest];
      end
    end
    return {known[POOL-2][SUM_WIDTH-1], value[POOL-2][SUM_WIDTH-1]};
  endfunction

  // Leave out the register of a constant top bit and put the bit back in the
  // add. The bit is 1 at P = 24 and 32; synthesis removed its register, and
  // the rtl check of run r11 found the sums that read it differing from the
  // RTL's.
  localparam logic [1:0] SUM_TOP = sum_top_constant();
  localparam int SAVE_WIDTH = SUM_WIDTH - int'(SUM_TOP[1]);
  localparam logic [SUM_WIDTH-1:0] SAVE_TOP = SUM_WIDTH'(SUM_TOP[1] & SUM_TOP[0]) << (SUM_WIDTH - 1);

  // A square sums 14 rows, one more bit wide than the square itself so that
  // sum and carry rows add without a wrap in the lane power. Bits 0 and 1 of
  // the rows are not registered: a square is 0 or 1 modulo 4, the carry row
  // is zero there, and the lane power drops bits below 8, so they never carry
  // into it. Synthesis removed those register bits, and the rtl check of run
  // r11 listed bit 0 of the sum row without a partner.
  localparam int SQUARE_ROWS = 14;
  localparam int SQUARE_WIDTH = 28;
  localparam int SQUARE_LOW = 2;
  localparam int SQUARE_KEPT = SQUARE_WIDTH - SQUARE_LOW;
  localparam int SQUARE_LEVELS = tree_levels(SQUARE_ROWS);
  localparam int SQUARE_POOL = pool_base(SQUARE_ROWS, SQUARE_LEVELS + 1);

  // One part of conj(r) * y from A = y_i + y_q and B = y_i - y_q, before
  // the carry of a negation. The real part takes B when r_i and r_q differ,
  // the imaginary part takes A then.
  function automatic logic [14:0] tap_term(input logic swap, input logic negate, input logic [14:0] usual_value,
                                           input logic [14:0] swapped_value);
    logic [14:0] selected;
    if (swap) begin
      selected = swapped_value;
    end else begin
      selected = usual_value;
    end
    return selected ^ {15{negate}};
  endfunction

  // Pair index within the segment
  logic [6:0]              index_q;
  logic [6:0]              index_now;
  logic                    candidate;
  logic                    line_shift;
  logic                    power_needed;
  logic [2*CORR_SPAN-1:0]  reference_now;

  // Window of sums and differences, newest first, {A, B[14:1]} with B[0]
  // equal to A[0], and its decoded reference taps. Bit 0 of a tap is set for
  // r_i = -1, bit 1 for r_q = -1. Each lane has its own tap controls to halve
  // their fanout, and lane 1 keeps them inverted, because synthesis merges
  // registers that load the same value.
  logic [14:0]             sum_new [2];
  logic [14:0]             difference_new [2];
  logic [28:0]             line [2][CORR_SPAN];
  logic [CORR_SPAN-1:0]    tap_swap [2];
  logic [CORR_SPAN-1:0]    tap_negate [2][2];
  logic [COUNT_WIDTH-1:0]  negations_now [2][2];
  logic [COUNT_WIDTH-1:0]  negations [2][2];

  // Half sums in carry-save form, then added
  logic [SUM_WIDTH-1:0]    save_sum_next [2][2][2];
  logic [SUM_WIDTH-1:0]    save_carry_next [2][2][2];
  logic [SAVE_WIDTH-1:0]   save_sum [2][2][2];
  logic [SUM_WIDTH-1:0]    save_carry [2][2][2];

  // Component squares in carry-save form, lane powers and the running power sum
  logic [SQUARE_WIDTH-1:0] square_sum_next [4];
  logic [SQUARE_WIDTH-1:0] square_carry_next [4];
  logic [SQUARE_KEPT-1:0]  square_sum [4];
  logic [SQUARE_KEPT-1:0]  square_carry [4];
  logic [SQUARE_KEPT-1:0]  lane_sum [2];
  logic [SQUARE_KEPT-1:0]  lane_carry [2];
  logic [POWER_WIDTH-1:0]  slide_sum;
  logic [POWER_WIDTH-1:0]  slide_carry;
  logic [16:0]             power_lane [2];
  logic [17:0]             power_line [CORR_SPAN];
  logic [POWER_WIDTH-1:0]  power_sum;

  // Window stage flags
  logic                    window_valid;
  logic                    window_load;
  logic                    window_candidate;
  logic                    window_first;
  logic                    window_last;
  logic                    window_corr;
  logic                    window_pass2;
  logic                    window_loaded;
  logic                    window_restart;
  logic                    window_full;
  logic [7:0]              window_offset;
  logic [3:0]              window_carrier;

  // Group stage flags
  logic                    group_valid;
  logic                    group_load;
  logic                    group_candidate;
  logic                    group_first;
  logic                    group_last;
  logic                    group_corr;
  logic                    group_pass2;
  logic                    group_restart;
  logic                    group_full;
  logic [7:0]              group_offset;
  logic [3:0]              group_carrier;
  logic                    trl_load;

  // Count pairs from the first of the segment. The count wraps in long pass-two
  // segments, where only the first P + 4 pairs use it.
  assign index_now = mf_tag[TAG_FIRST] ? 7'd0 : index_q;

  always_ff @(posedge clk) begin
    if (mf_valid) begin
      index_q <= index_now + 7'd1;
    end
  end

  // Decode the window kind. Pass two needs the window only up to the trailer
  // pair, so the line stops there to save power.
  assign candidate = ~mf_tag[TAG_PASS2] & (index_now >= 7'(CORR_SPAN + 3));
  assign line_shift = mf_valid & (~mf_tag[TAG_PASS2] | (index_now <= 7'(CORR_SPAN + 3)));
  assign power_needed = mf_valid & ~mf_tag[TAG_PASS2];

  // Form lane sums and differences
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_new[lane] = 15'(signed'(sym_data[28*lane+:14])) + 15'(signed'(sym_data[28*lane+14+:14]));
      difference_new[lane] = 15'(signed'(sym_data[28*lane+:14])) - 15'(signed'(sym_data[28*lane+14+:14]));
    end
  end

  // Shift the window line
  always_ff @(posedge clk) begin
    if (line_shift) begin
      for (int lane = 0; lane < 2; lane++) begin
        line[lane][0] <= {sum_new[lane], difference_new[lane][14:1]};
        for (int age = 1; age < CORR_SPAN; age++) begin
          line[lane][age] <= line[lane][age-1];
        end
      end
    end
  end

  // Select the reference and count its negated taps per half and component
  assign reference_now = mf_tag[TAG_SET] ? coef_ref1 : coef_ref0;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      negations_now[half][0] = '0;
      negations_now[half][1] = '0;
      for (int tap = 0; tap < HALF; tap++) begin
        negations_now[half][0] = negations_now[half][0] + COUNT_WIDTH'(reference_now[2*(HALF*half+tap)]);
        negations_now[half][1] = negations_now[half][1] + COUNT_WIDTH'(!reference_now[2*(HALF*half+tap)+1]);
      end
    end
  end

  // Carry the window flags
  always_ff @(posedge clk) begin
    if (mf_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int tap = 0; tap < CORR_SPAN; tap++) begin
          tap_swap[lane][tap] <= reference_now[2*tap] ^ reference_now[2*tap+1] ^ (lane == 1);
          tap_negate[lane][0][tap] <= reference_now[2*tap] ^ (lane == 1);
          tap_negate[lane][1][tap] <= ~reference_now[2*tap+1] ^ (lane == 1);
        end
      end
      for (int half = 0; half < 2; half++) begin
        for (int component = 0; component < 2; component++) begin
          negations[half][component] <= negations_now[half][component];
        end
      end
      window_candidate <= candidate;
      window_first <= (index_now == 7'(CORR_SPAN + 3));
      window_last <= mf_tag[TAG_LAST];
      window_corr <= mf_tag[TAG_CORR];
      window_pass2 <= mf_tag[TAG_PASS2];
      window_loaded <= (index_now >= 7'd4);
      window_restart <= mf_tag[TAG_FIRST];
      window_full <= (index_now >= 7'(CORR_SPAN));
      window_offset <= 8'(index_now) - 8'(CORR_SPAN - 1);
      window_carrier <= mf_tag[TAG_CARRIER+:4];
    end
  end

  // Compress each half to a sum and a carry row, position 0 oldest at line
  // entry P - 1. The sign bit of every term is inverted, which adds 2^14 to
  // it. The correction row takes these offsets back and adds the ones of the
  // negated terms. Sums wrap at SUM_WIDTH bits, like the half sums themselves.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar component = 0; component < 2; component++) begin : g_component
        // Split the pool for Verilator, which otherwise sees a loop through
        // the levels of one array
        logic [SUM_WIDTH-1:0] pool [POOL] /* verilator split_var */;

        // Select the terms
        for (genvar tap = 0; tap < HALF; tap++) begin : g_tap
          localparam int POSITION = HALF * half + tap;
          localparam int AGE = CORR_SPAN - 1 - POSITION;
          logic        swap;
          logic        negate;
          logic [14:0] term;

          assign swap = tap_swap[lane][POSITION] ^ (lane == 1);
          assign negate = tap_negate[lane][component][POSITION] ^ (lane == 1);

          if (component == 0) begin : g_real
            assign term = tap_term(swap, negate, line[lane][AGE][28:14], {line[lane][AGE][13:0], line[lane][AGE][14]});
          end else begin : g_imaginary
            assign term = tap_term(swap, negate, {line[lane][AGE][13:0], line[lane][AGE][14]}, line[lane][AGE][28:14]);
          end

          assign pool[tap] = SUM_WIDTH'({~term[14], term[13:0]});
        end

        assign pool[HALF] = SUM_WIDTH'(negations[half][component]) - SUM_WIDTH'(HALF << 14);

        // Reduce three rows to two per adder, level by level
        for (genvar level = 0; level < LEVELS; level++) begin : g_level
          localparam int COUNT = rows_after(ROWS, level);
          localparam int BASE = pool_base(ROWS, level);
          localparam int NEXT = BASE + COUNT;

          for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_adder
            logic [SUM_WIDTH-1:0] first;
            logic [SUM_WIDTH-1:0] second;
            logic [SUM_WIDTH-1:0] third;
            logic [SUM_WIDTH-2:0] majority;

            assign first = pool[BASE+3*triple];
            assign second = pool[BASE+3*triple+1];
            assign third = pool[BASE+3*triple+2];
            assign majority = (first[SUM_WIDTH-2:0] & second[SUM_WIDTH-2:0]) | (first[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0])
                            | (second[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0]);
            assign pool[NEXT+2*triple] = first ^ second ^ third;
            assign pool[NEXT+2*triple+1] = {majority, 1'b0};
          end

          for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
            assign pool[NEXT+2*(COUNT/3)+rest] = pool[BASE+3*(COUNT/3)+rest];
          end
        end

        assign save_sum_next[lane][half][component] = pool[POOL-2];
        assign save_carry_next[lane][half][component] = pool[POOL-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int half = 0; half < 2; half++) begin
          for (int component = 0; component < 2; component++) begin
            save_sum[lane][half][component] <= save_sum_next[lane][half][component][SAVE_WIDTH-1:0];
            save_carry[lane][half][component] <= save_carry_next[lane][half][component];
          end
        end
      end
    end
  end

  // Add sum and carry rows
  always_ff @(posedge clk) begin
    if (group_load) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int half = 0; half < 2; half++) begin
          for (int component = 0; component < 2; component++) begin
            corr_sums[SUM_WIDTH*(4*lane+2*half+component)+:SUM_WIDTH] <= (SUM_WIDTH'(save_sum[lane][half][component]) | SAVE_TOP)
                                                                         + save_carry[lane][half][component];
          end
        end
      end
    end
  end

  // Square the components of both lanes. The square of a signed value with
  // ones' complement magnitude t is t^2 + sign * (2t + 1), with t^2 folded
  // into one row per bit.
  for (genvar part = 0; part < 4; part++) begin : g_square
    logic [12:0]             magnitude;
    logic [SQUARE_WIDTH-1:0] pool [SQUARE_POOL] /* verilator split_var */;

    assign magnitude = sym_data[14*part+:13] ^ {13{sym_data[14*part+13]}};
    assign pool[0] = SQUARE_WIDTH'({magnitude, 1'b1} & {14{sym_data[14*part+13]}});

    for (genvar row = 0; row < 13; row++) begin : g_row
      assign pool[row+1] = (SQUARE_WIDTH'({magnitude >> (row + 1), 2'b01}) << (2 * row)) & {SQUARE_WIDTH{magnitude[row]}};
    end

    // Reduce three rows to two per adder, level by level
    for (genvar level = 0; level < SQUARE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(SQUARE_ROWS, level);
      localparam int BASE = pool_base(SQUARE_ROWS, level);
      localparam int NEXT = BASE + COUNT;

      for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_adder
        logic [SQUARE_WIDTH-1:0] first;
        logic [SQUARE_WIDTH-1:0] second;
        logic [SQUARE_WIDTH-1:0] third;
        logic [SQUARE_WIDTH-2:0] majority;

        assign first = pool[BASE+3*triple];
        assign second = pool[BASE+3*triple+1];
        assign third = pool[BASE+3*triple+2];
        assign majority = (first[SQUARE_WIDTH-2:0] & second[SQUARE_WIDTH-2:0]) | (first[SQUARE_WIDTH-2:0] & third[SQUARE_WIDTH-2:0])
                        | (second[SQUARE_WIDTH-2:0] & third[SQUARE_WIDTH-2:0]);
        assign pool[NEXT+2*triple] = first ^ second ^ third;
        assign pool[NEXT+2*triple+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
        assign pool[NEXT+2*(COUNT/3)+rest] = pool[BASE+3*(COUNT/3)+rest];
      end
    end

    assign square_sum_next[part] = pool[SQUARE_POOL-2];
    assign square_carry_next[part] = pool[SQUARE_POOL-1];
  end

  always_ff @(posedge clk) begin
    if (power_needed) begin
      for (int part = 0; part < 4; part++) begin
        square_sum[part] <= square_sum_next[part][SQUARE_WIDTH-1:SQUARE_LOW];
        square_carry[part] <= square_carry_next[part][SQUARE_WIDTH-1:SQUARE_LOW];
      end
    end
  end

  // Compress the four rows of each lane to two
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [SQUARE_KEPT-1:0] first_sum;
      logic [SQUARE_KEPT-1:0] first_carry;
      first_sum = square_sum[2*lane] ^ square_carry[2*lane] ^ square_sum[2*lane+1];
      first_carry = {(square_sum[2*lane][SQUARE_KEPT-2:0] & square_carry[2*lane][SQUARE_KEPT-2:0])
                     | (square_sum[2*lane][SQUARE_KEPT-2:0] & square_sum[2*lane+1][SQUARE_KEPT-2:0])
                     | (square_carry[2*lane][SQUARE_KEPT-2:0] & square_sum[2*lane+1][SQUARE_KEPT-2:0]), 1'b0};
      lane_sum[lane] = first_sum ^ first_carry ^ square_carry[2*lane+1];
      lane_carry[lane] = {(first_sum[SQUARE_KEPT-2:0] & first_carry[SQUARE_KEPT-2:0])
                          | (first_sum[SQUARE_KEPT-2:0] & square_carry[2*lane+1][SQUARE_KEPT-2:0])
                          | (first_carry[SQUARE_KEPT-2:0] & square_carry[2*lane+1][SQUARE_KEPT-2:0]), 1'b0};
    end
  end

  // Scale the lane powers, masking the first four pairs whose filter input is
  // not yet complete
  always_ff @(posedge clk) begin
    if (window_valid & ~window_pass2) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (window_loaded) begin
          power_lane[lane] <= 17'((lane_sum[lane] + lane_carry[lane]) >> (8 - SQUARE_LOW));
        end else begin
          power_lane[lane] <= 17'd0;
        end
      end
    end
  end

  // Compress the power sum update to two rows. The oldest pair leaves as its
  // ones' complement, and the free bit 0 of the carry row adds the one.
  always_comb begin
    logic [POWER_WIDTH-1:0] kept;
    logic [POWER_WIDTH-1:0] entering [2];
    logic [POWER_WIDTH-1:0] leaving;
    logic [POWER_WIDTH-1:0] first_sum;
    logic [POWER_WIDTH-1:0] first_carry;
    kept = group_restart ? POWER_WIDTH'(0) : power_sum;
    entering[0] = POWER_WIDTH'(power_lane[0]);
    entering[1] = POWER_WIDTH'(power_lane[1]);
    leaving = ~(group_full ? POWER_WIDTH'(power_line[CORR_SPAN-1]) : POWER_WIDTH'(0));
    first_sum = kept ^ entering[0] ^ entering[1];
    first_carry = {(kept[POWER_WIDTH-2:0] & entering[0][POWER_WIDTH-2:0]) | (kept[POWER_WIDTH-2:0] & entering[1][POWER_WIDTH-2:0])
                   | (entering[0][POWER_WIDTH-2:0] & entering[1][POWER_WIDTH-2:0]), 1'b0};
    slide_sum = first_sum ^ first_carry ^ leaving;
    slide_carry = {(first_sum[POWER_WIDTH-2:0] & first_carry[POWER_WIDTH-2:0]) | (first_sum[POWER_WIDTH-2:0] & leaving[POWER_WIDTH-2:0])
                   | (first_carry[POWER_WIDTH-2:0] & leaving[POWER_WIDTH-2:0]), 1'b1};
  end

  // Slide the power sum over the last P pairs of the segment
  always_ff @(posedge clk) begin
    if (group_valid & ~group_pass2) begin
      power_line[0] <= 18'(power_lane[0]) + 18'(power_lane[1]);
      for (int age = 1; age < CORR_SPAN; age++) begin
        power_line[age] <= power_line[age-1];
      end
      power_sum <= slide_sum + slide_carry;
    end
  end

  assign corr_power = power_sum;

  // Carry the group flags
  always_ff @(posedge clk) begin
    if (window_valid) begin
      group_candidate <= window_candidate;
      group_first <= window_first;
      group_last <= window_last;
      group_corr <= window_corr;
      group_pass2 <= window_pass2;
      group_restart <= window_restart;
      group_full <= window_full;
      group_offset <= window_offset;
      group_carrier <= window_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      corr_first <= group_first;
      corr_last <= group_last;
      corr_offset <= group_offset;
      corr_carrier <= group_carrier;
    end
  end

  // Add both halves of lane 0 for the trailer
  always_ff @(posedge clk) begin
    if (trl_load) begin
      trl_i <= TRL_WIDTH'(signed'(corr_sums[0+:SUM_WIDTH])) + TRL_WIDTH'(signed'(corr_sums[2*SUM_WIDTH+:SUM_WIDTH]));
      trl_q <= TRL_WIDTH'(signed'(corr_sums[SUM_WIDTH+:SUM_WIDTH])) + TRL_WIDTH'(signed'(corr_sums[3*SUM_WIDTH+:SUM_WIDTH]));
      trl_carrier <= corr_carrier;
    end
  end

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_load <= 1'b0;
      group_valid <= 1'b0;
      group_load <= 1'b0;
      corr_valid <= 1'b0;
      trl_load <= 1'b0;
      trl_valid <= 1'b0;
    end else begin
      window_valid <= mf_valid;
      window_load <= mf_valid & (candidate | mf_tag[TAG_CORR]);
      group_valid <= window_valid;
      group_load <= window_load;
      corr_valid <= group_valid & group_candidate;
      trl_load <= group_valid & group_corr;
      trl_valid <= trl_load;
    end
  end

endmodule
