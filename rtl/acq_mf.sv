// Matched filter

module acq_mf
  import acq_pkg::TAG_WIDTH, acq_pkg::TAG_CARRIER, acq_pkg::TAG_END, acq_pkg::TAG_KEEP, acq_pkg::TAG_SET, acq_pkg::MF_WIDTH;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rot_valid,
  input  logic [TAG_WIDTH-1:0] rot_tag,
  input  logic [39:0]          rot_data,
  input  logic [63:0]          coef_mf0,
  input  logic [63:0]          coef_mf1,
  output logic                 mf_valid,
  output logic [TAG_WIDTH-1:0] mf_tag,
  output logic                 sym_valid,
  output logic [55:0]          sym_data,
  output logic [3:0]           sym_carrier,
  output logic                 sym_end
);

  logic [39:0]          history [3];
  logic [19:0]          history_odd;
  logic [19:0]          window [9];
  logic [63:0]          taps;
  logic [3:0]           digit_one [2][8];
  logic [3:0]           digit_two [2][8];
  logic [3:0]           digit_negative [2][8];
  logic [20:0]          partial_next [4][2][3];
  logic [20:0]          partial [4][2][3];
  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [20:0]          filtered [4];

  // Rows of two tap pairs: four radix-4 Booth rows for each product and, for
  // each pair, one row of the ones that complete the negated rows. Every row
  // wraps at the 21 bits of the filter sum. The rows of two pairs are
  // compressed to three, which splits the adder tree evenly over both stages.
  localparam int ROWS = 18;
  localparam int KEPT = 3;
  localparam int WIDTH = 21;

  // Rows left after levels of 3:2 compression
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels that bring the rows down to a given count
  function automatic int tree_levels(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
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

  localparam int LEVELS = tree_levels(ROWS, KEPT);
  localparam int POOL = pool_base(ROWS, LEVELS + 1);

  // The filter sum adds the kept rows of both halves of the filter
  localparam int SUM_ROWS = 2 * KEPT;
  localparam int SUM_LEVELS = tree_levels(SUM_ROWS, 2);
  localparam int SUM_POOL = pool_base(SUM_ROWS, SUM_LEVELS + 1);

  // Booth row of one digit, before the one of a negation
  function automatic logic [WIDTH-1:0] booth_row(input logic one, input logic two, input logic negative, input logic [9:0] sample,
                                                 input int digit);
    logic [WIDTH-1:0] extended;
    logic [WIDTH-1:0] selected;
    extended = WIDTH'(signed'(sample));
    if (one) begin
      selected = extended;
    end else if (two) begin
      selected = extended << 1;
    end else begin
      selected = '0;
    end
    return (selected ^ {WIDTH{negative}}) << (2 * digit);
  endfunction

  // Shift the sample history on valid pairs
  always_ff @(posedge clk) begin
    if (rot_valid) begin
      history[0] <= rot_data;
      history[1] <= history[0];
      history[2] <= history[1];
      history_odd <= history[2][39:20];
    end
  end

  // Order samples newest first, window[m] = d[2k+1-m] as {q, i}
  always_comb begin
    window[0] = rot_data[39:20];
    window[1] = rot_data[19:0];
    for (int older = 0; older < 3; older++) begin
      window[2+2*older] = history[older][39:20];
      window[3+2*older] = history[older][19:0];
    end
    window[8] = history_odd;
  end

  // Register the taps of the pair's set as radix-4 Booth digits, one copy for
  // each sample of the pair to halve the fanout. Copy 1 is kept inverted,
  // because synthesis merges registers that load the same value. The digits
  // serve the next pair, one pair late, which only affects the first pair of
  // a segment, whose filter input is incomplete and whose result is never used.
  assign taps = rot_tag[TAG_SET] ? coef_mf1 : coef_mf0;

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int tap = 0; tap < 8; tap++) begin
          for (int digit = 0; digit < 4; digit++) begin
            logic high;
            logic middle;
            logic low;
            high = taps[8*tap+2*digit+1];
            middle = taps[8*tap+2*digit];
            low = (digit == 0) ? 1'b0 : taps[8*tap+2*digit-1];
            digit_one[copy][tap][digit] <= (middle ^ low) ^ (copy == 1);
            digit_two[copy][tap][digit] <= ((high & ~middle & ~low) | (~high & middle & low)) ^ (copy == 1);
            digit_negative[copy][tap][digit] <= high ^ (copy == 1);
          end
        end
      end
    end
  end

  // Compress the products of each half of the filter to three rows. Part 0
  // and 1 are the I and Q of the first sample of the pair, which starts one
  // sample further back.
  for (genvar part = 0; part < 4; part++) begin : g_part
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int COPY = part / 2;
      logic [WIDTH-1:0] pool [POOL] /* verilator split_var */;

      // Form the Booth rows and the ones of the negated rows
      for (genvar couple = 0; couple < 2; couple++) begin : g_couple
        localparam int FIRST_TAP = 4 * half + 2 * couple;

        for (genvar digit = 0; digit < 4; digit++) begin : g_digit
          logic [1:0] one;
          logic [1:0] two;
          logic [1:0] negative;

          for (genvar product = 0; product < 2; product++) begin : g_product
            assign one[product] = digit_one[COPY][FIRST_TAP+product][digit] ^ (COPY == 1);
            assign two[product] = digit_two[COPY][FIRST_TAP+product][digit] ^ (COPY == 1);
            assign negative[product] = digit_negative[COPY][FIRST_TAP+product][digit] ^ (COPY == 1);
            assign pool[8*couple+4*product+digit] = booth_row(one[product], two[product], negative[product],
                                                              window[FIRST_TAP+1+product-part/2][10*(part%2)+:10], digit);
          end

          assign pool[16+couple][2*digit] = negative[0] ^ negative[1];
          assign pool[16+couple][2*digit+1] = negative[0] & negative[1];
        end

        assign pool[16+couple][WIDTH-1:8] = '0;
      end

      // Reduce three rows to two per adder, level by level
      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(ROWS, level);
        localparam int BASE = pool_base(ROWS, level);
        localparam int NEXT = BASE + COUNT;

        for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_adder
          logic [WIDTH-1:0] first;
          logic [WIDTH-1:0] second;
          logic [WIDTH-1:0] third;
          logic [WIDTH-2:0] majority;

          assign first = pool[BASE+3*triple];
          assign second = pool[BASE+3*triple+1];
          assign third = pool[BASE+3*triple+2];
          assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                          | (second[WIDTH-2:0] & third[WIDTH-2:0]);
          assign pool[NEXT+2*triple] = first ^ second ^ third;
          assign pool[NEXT+2*triple+1] = {majority, 1'b0};
        end

        for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
          assign pool[NEXT+2*(COUNT/3)+rest] = pool[BASE+3*(COUNT/3)+rest];
        end
      end

      for (genvar row = 0; row < KEPT; row++) begin : g_kept
        assign partial_next[part][half][row] = pool[POOL-KEPT+row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      for (int part = 0; part < 4; part++) begin
        for (int half = 0; half < 2; half++) begin
          for (int row = 0; row < KEPT; row++) begin
            partial[part][half][row] <= partial_next[part][half][row];
          end
        end
      end
      partial_tag <= rot_tag;
    end
  end

  // Add both halves and scale by 2^-7
  for (genvar part = 0; part < 4; part++) begin : g_filter
    logic [WIDTH-1:0] pool [SUM_POOL] /* verilator split_var */;

    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar row = 0; row < KEPT; row++) begin : g_row
        assign pool[KEPT*half+row] = partial[part][half][row];
      end
    end

    // Reduce three rows to two per adder, level by level
    for (genvar level = 0; level < SUM_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(SUM_ROWS, level);
      localparam int BASE = pool_base(SUM_ROWS, level);
      localparam int NEXT = BASE + COUNT;

      for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = pool[BASE+3*triple];
        assign second = pool[BASE+3*triple+1];
        assign third = pool[BASE+3*triple+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign pool[NEXT+2*triple] = first ^ second ^ third;
        assign pool[NEXT+2*triple+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
        assign pool[NEXT+2*(COUNT/3)+rest] = pool[BASE+3*(COUNT/3)+rest];
      end
    end

    assign filtered[part] = pool[SUM_POOL-2] + pool[SUM_POOL-1];
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int part = 0; part < 4; part++) begin
        sym_data[MF_WIDTH*part+:MF_WIDTH] <= filtered[part][20:7];
      end
      mf_tag <= partial_tag;
    end
  end

  assign sym_carrier = mf_tag[TAG_CARRIER+:4];
  assign sym_end = mf_tag[TAG_END];

  // Pipeline valid and symbol strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      mf_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      partial_valid <= rot_valid;
      mf_valid <= partial_valid;
      sym_valid <= partial_valid & partial_tag[TAG_KEEP];
    end
  end

endmodule
