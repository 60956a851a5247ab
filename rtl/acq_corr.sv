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
  localparam int GROUPS = (HALF + 7) / 8;
  localparam int GROUP_WIDTH = 18;
  localparam int COUNT_WIDTH = 6;

  // Real part of conj(r) * y from A = y_i + y_q and B = y_i - y_q, before
  // the carry of a negation. Bit 0 of a tap is set for r_i = -1, bit 1 for
  // r_q = -1.
  function automatic logic [14:0] tap_real(input logic [1:0] tap, input logic [14:0] sum_value,
                                           input logic [14:0] difference_value);
    logic [14:0] selected;
    if (tap[0] == tap[1]) begin
      selected = sum_value;
    end else begin
      selected = difference_value;
    end
    return selected ^ {15{tap[0]}};
  endfunction

  // Imaginary part, negated for r_q = +1
  function automatic logic [14:0] tap_imaginary(input logic [1:0] tap, input logic [14:0] sum_value,
                                                input logic [14:0] difference_value);
    logic [14:0] selected;
    if (tap[0] == tap[1]) begin
      selected = difference_value;
    end else begin
      selected = sum_value;
    end
    return selected ^ {15{~tap[1]}};
  endfunction

  // Square of a signed value from its ones' complement magnitude t,
  // s^2 = t^2 + sign * (2t + 1), with t^2 folded into one row per bit
  function automatic logic [26:0] square(input logic [13:0] value);
    logic [12:0] magnitude;
    logic [26:0] result;
    magnitude = value[12:0] ^ {13{value[13]}};
    result = 27'({magnitude, 1'b1} & {14{value[13]}});
    for (int row = 0; row < 13; row++) begin
      result = result + ((27'({magnitude >> (row + 1), 2'b01}) << (2 * row)) & {27{magnitude[row]}});
    end
    return result;
  endfunction

  // Pair index within the segment
  logic [6:0]              index_q;
  logic [6:0]              index_now;
  logic                    candidate;
  logic                    line_shift;
  logic                    power_needed;
  logic [2*CORR_SPAN-1:0]  reference_now;

  // Window of sums and differences, newest first, {A, B[14:1]} with B[0]
  // equal to A[0], and its reference taps
  logic [14:0]             sum_new [2];
  logic [14:0]             difference_new [2];
  logic [28:0]             line [2][CORR_SPAN];
  logic [2*CORR_SPAN-1:0]  reference;
  logic [COUNT_WIDTH-1:0]  negations_now [2][2];
  logic [COUNT_WIDTH-1:0]  negations [2][2];

  // Group sums of up to eight taps, then the half sums
  logic [GROUP_WIDTH-1:0]  group_next [2][2][2][GROUPS];
  logic [GROUP_WIDTH-1:0]  group_sum [2][2][2][GROUPS];
  logic [COUNT_WIDTH-1:0]  group_negations [2][2];
  logic [SUM_WIDTH-1:0]    total [2][2][2];
  logic [14:0]             term_real;
  logic [14:0]             term_imaginary;

  // Component squares, lane powers and the running power sum
  logic [26:0]             square_part [4];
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
      reference <= reference_now;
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

  // Sum groups of eight taps, position 0 oldest at line entry P - 1. The sign
  // bit of every term is inverted, which adds 2^14 to it. The half sums take
  // these offsets back and add the ones of the negated terms.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int half = 0; half < 2; half++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_next[lane][half][0][group] = '0;
          group_next[lane][half][1][group] = '0;
        end
        for (int tap = 0; tap < HALF; tap++) begin
          term_real = tap_real(reference[2*(HALF*half+tap)+:2], line[lane][CORR_SPAN-1-HALF*half-tap][28:14],
                               {line[lane][CORR_SPAN-1-HALF*half-tap][13:0], line[lane][CORR_SPAN-1-HALF*half-tap][14]});
          term_imaginary = tap_imaginary(reference[2*(HALF*half+tap)+:2], line[lane][CORR_SPAN-1-HALF*half-tap][28:14],
                                         {line[lane][CORR_SPAN-1-HALF*half-tap][13:0], line[lane][CORR_SPAN-1-HALF*half-tap][14]});
          group_next[lane][half][0][tap/8] = group_next[lane][half][0][tap/8] + GROUP_WIDTH'({~term_real[14], term_real[13:0]});
          group_next[lane][half][1][tap/8] = group_next[lane][half][1][tap/8] + GROUP_WIDTH'({~term_imaginary[14], term_imaginary[13:0]});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      for (int half = 0; half < 2; half++) begin
        for (int component = 0; component < 2; component++) begin
          for (int lane = 0; lane < 2; lane++) begin
            for (int group = 0; group < GROUPS; group++) begin
              group_sum[lane][half][component][group] <= group_next[lane][half][component][group];
            end
          end
          group_negations[half][component] <= negations[half][component];
        end
      end
    end
  end

  // Add the groups of each half
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int half = 0; half < 2; half++) begin
        for (int component = 0; component < 2; component++) begin
          total[lane][half][component] = SUM_WIDTH'(group_negations[half][component]) - SUM_WIDTH'(HALF << 14);
          for (int group = 0; group < GROUPS; group++) begin
            total[lane][half][component] = total[lane][half][component] + SUM_WIDTH'(group_sum[lane][half][component][group]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int half = 0; half < 2; half++) begin
          for (int component = 0; component < 2; component++) begin
            corr_sums[SUM_WIDTH*(4*lane+2*half+component)+:SUM_WIDTH] <= total[lane][half][component];
          end
        end
      end
    end
  end

  // Square the components of both lanes
  always_ff @(posedge clk) begin
    if (power_needed) begin
      for (int part = 0; part < 4; part++) begin
        square_part[part] <= square(sym_data[14*part+:14]);
      end
    end
  end

  // Scale the lane powers, masking the first four pairs whose filter input is
  // not yet complete
  always_ff @(posedge clk) begin
    if (window_valid & ~window_pass2) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (window_loaded) begin
          power_lane[lane] <= 17'((28'(square_part[2*lane]) + 28'(square_part[2*lane+1])) >> 8);
        end else begin
          power_lane[lane] <= 17'd0;
        end
      end
    end
  end

  // Slide the power sum over the last P pairs of the segment
  always_ff @(posedge clk) begin
    if (group_valid & ~group_pass2) begin
      power_line[0] <= 18'(power_lane[0]) + 18'(power_lane[1]);
      for (int age = 1; age < CORR_SPAN; age++) begin
        power_line[age] <= power_line[age-1];
      end
      power_sum <= (group_restart ? POWER_WIDTH'(0) : power_sum) + POWER_WIDTH'(power_lane[0]) + POWER_WIDTH'(power_lane[1])
                 - (group_full ? POWER_WIDTH'(power_line[CORR_SPAN-1]) : POWER_WIDTH'(0));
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
