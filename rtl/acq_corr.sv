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
  localparam int GROUPS = (HALF + 3) / 4;
  localparam int GROUP_WIDTH = 17;

  // Real part of conj(r) * y from A = y_i + y_q and B = y_i - y_q, before
  // the carry of a negation. Bit 0 of a tap is set for r_i = -1, bit 1 for
  // r_q = -1.
  function automatic logic signed [14:0] tap_real(input logic [1:0] tap, input logic signed [14:0] sum_value,
                                                  input logic signed [14:0] difference_value);
    if (tap[0] == tap[1]) begin
      return sum_value ^ {15{tap[0]}};
    end
    return difference_value ^ {15{tap[0]}};
  endfunction

  // Imaginary part, negated for r_q = +1
  function automatic logic signed [14:0] tap_imaginary(input logic [1:0] tap, input logic signed [14:0] sum_value,
                                                       input logic signed [14:0] difference_value);
    if (tap[0] == tap[1]) begin
      return difference_value ^ {15{~tap[1]}};
    end
    return sum_value ^ {15{~tap[1]}};
  endfunction

  // Pair index within the segment
  logic [6:0]              index_q;
  logic [6:0]              index_now;
  logic                    candidate;
  logic                    window_needed;
  logic                    line_shift;
  logic                    power_needed;

  // Sums and differences, {A, B[14:1]} with B[0] equal to A[0]
  logic signed [14:0]      sum_new [2];
  logic signed [14:0]      difference_new [2];
  logic [28:0]             line [2][CORR_SPAN-1];
  logic [2*CORR_SPAN-1:0]  reference;
  logic signed [14:0]      sum_at [2][CORR_SPAN];
  logic signed [14:0]      difference_at [2][CORR_SPAN];
  logic signed [GROUP_WIDTH-1:0] group_next [2][2][2][GROUPS];
  logic signed [GROUP_WIDTH-1:0] group_sum [2][2][2][GROUPS];
  logic signed [SUM_WIDTH-1:0]   total_next [2][2][2];

  // Lane powers and the running power sum
  logic [16:0]             power_new [2];
  logic [16:0]             power_lane [2];
  logic [17:0]             power_pair;
  logic [17:0]             power_line [CORR_SPAN];
  logic [POWER_WIDTH-1:0]  power_sum;

  // Stage flags
  logic                    tree_valid;
  logic                    tree_candidate;
  logic                    tree_first;
  logic                    tree_last;
  logic                    tree_corr;
  logic                    tree_pass2;
  logic                    tree_restart;
  logic                    tree_full;
  logic [7:0]              tree_offset;
  logic [3:0]              tree_carrier;
  logic                    trl_load;

  // Count pairs from the first of the segment. The count wraps in long pass-two
  // segments, where only the first P + 4 pairs use it.
  assign index_now = mf_tag[TAG_FIRST] ? 7'd0 : index_q;

  always_ff @(posedge clk) begin
    if (mf_valid) begin
      index_q <= index_now + 7'd1;
    end
  end

  // Decode the window kind
  assign candidate = ~mf_tag[TAG_PASS2] & (index_now >= 7'(CORR_SPAN + 3));
  assign window_needed = candidate | mf_tag[TAG_CORR];
  assign line_shift = mf_valid & (~mf_tag[TAG_PASS2] | (index_now <= 7'(CORR_SPAN + 3)));
  assign power_needed = mf_valid & ~mf_tag[TAG_PASS2];
  assign reference = mf_tag[TAG_SET] ? coef_ref1 : coef_ref0;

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
        for (int age = 1; age < CORR_SPAN - 1; age++) begin
          line[lane][age] <= line[lane][age-1];
        end
      end
    end
  end

  // Read the window, position 0 oldest
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_at[lane][CORR_SPAN-1] = sum_new[lane];
      difference_at[lane][CORR_SPAN-1] = difference_new[lane];
      for (int position = 0; position < CORR_SPAN - 1; position++) begin
        sum_at[lane][position] = line[lane][CORR_SPAN-2-position][28:14];
        difference_at[lane][position] = {line[lane][CORR_SPAN-2-position][13:0], line[lane][CORR_SPAN-2-position][14]};
      end
    end
  end

  // Sum groups of four reference taps. Each tap adds +-A or +-B; a negated
  // term is taken as its complement, and the missing ones of a group are
  // added as single bits.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int half = 0; half < 2; half++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_next[lane][half][0][group] = '0;
          group_next[lane][half][1][group] = '0;
        end
        for (int tap = 0; tap < HALF; tap++) begin
          group_next[lane][half][0][tap/4] = group_next[lane][half][0][tap/4]
            + GROUP_WIDTH'(tap_real(reference[2*(HALF*half+tap)+:2], sum_at[lane][HALF*half+tap], difference_at[lane][HALF*half+tap]))
            + {{(GROUP_WIDTH-1){1'b0}}, reference[2*(HALF*half+tap)]};
          group_next[lane][half][1][tap/4] = group_next[lane][half][1][tap/4]
            + GROUP_WIDTH'(tap_imaginary(reference[2*(HALF*half+tap)+:2], sum_at[lane][HALF*half+tap], difference_at[lane][HALF*half+tap]))
            + {{(GROUP_WIDTH-1){1'b0}}, ~reference[2*(HALF*half+tap)+1]};
        end
      end
    end
  end

  // Register the group sums
  always_ff @(posedge clk) begin
    if (mf_valid & window_needed) begin
      group_sum <= group_next;
    end
  end

  // Add the groups of each half
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int half = 0; half < 2; half++) begin
        for (int component = 0; component < 2; component++) begin
          total_next[lane][half][component] = '0;
          for (int group = 0; group < GROUPS; group++) begin
            total_next[lane][half][component] = total_next[lane][half][component]
              + SUM_WIDTH'(group_sum[lane][half][component][group]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid & (tree_candidate | tree_corr)) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int half = 0; half < 2; half++) begin
          for (int component = 0; component < 2; component++) begin
            corr_sums[SUM_WIDTH*(4*lane+2*half+component)+:SUM_WIDTH] <= total_next[lane][half][component];
          end
        end
      end
    end
  end

  // Square both lanes, masking the first four pairs whose filter input is
  // not yet complete
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      power_new[lane] = 17'((28'(signed'(sym_data[28*lane+:14])) * 28'(signed'(sym_data[28*lane+:14]))
                           + 28'(signed'(sym_data[28*lane+14+:14])) * 28'(signed'(sym_data[28*lane+14+:14]))) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (power_needed) begin
      for (int lane = 0; lane < 2; lane++) begin
        power_lane[lane] <= (index_now >= 7'd4) ? power_new[lane] : 17'd0;
      end
    end
  end

  // Slide the power sum over the last P pairs of the segment
  assign power_pair = 18'(power_lane[0]) + 18'(power_lane[1]);

  always_ff @(posedge clk) begin
    if (tree_valid & ~tree_pass2) begin
      power_line[0] <= power_pair;
      for (int age = 1; age < CORR_SPAN; age++) begin
        power_line[age] <= power_line[age-1];
      end
      power_sum <= (tree_restart ? POWER_WIDTH'(0) : power_sum) + POWER_WIDTH'(power_pair)
                 - (tree_full ? POWER_WIDTH'(power_line[CORR_SPAN-1]) : POWER_WIDTH'(0));
    end
  end

  assign corr_power = power_sum;

  // Carry the window flags
  always_ff @(posedge clk) begin
    if (mf_valid) begin
      tree_candidate <= candidate;
      tree_first <= (index_now == 7'(CORR_SPAN + 3));
      tree_last <= mf_tag[TAG_LAST];
      tree_corr <= mf_tag[TAG_CORR];
      tree_pass2 <= mf_tag[TAG_PASS2];
      tree_restart <= mf_tag[TAG_FIRST];
      tree_full <= (index_now >= 7'(CORR_SPAN));
      tree_offset <= 8'(index_now) - 8'(CORR_SPAN - 1);
      tree_carrier <= mf_tag[TAG_CARRIER+:4];
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      corr_first <= tree_first;
      corr_last <= tree_last;
      corr_offset <= tree_offset;
      corr_carrier <= tree_carrier;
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
      tree_valid <= 1'b0;
      corr_valid <= 1'b0;
      trl_load <= 1'b0;
      trl_valid <= 1'b0;
    end else begin
      tree_valid <= mf_valid;
      corr_valid <= tree_valid & tree_candidate;
      trl_load <= tree_valid & tree_corr;
      trl_valid <= trl_load;
    end
  end

endmodule
