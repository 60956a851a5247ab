// Segment reader

module acq_reader #(
  parameter int CORR_SPAN = 32,
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [3:0]   seg_carrier,
  input  logic         seg_pass2,
  input  logic         seg_set,
  input  logic         seg_first,
  input  logic [7:0]   seg_word,
  input  logic [2:0]   seg_offset,
  input  logic [8:0]   seg_pairs,
  input  logic [23:0]  seg_phase,
  input  logic [23:0]  seg_step,

  output logic         report_valid,
  output logic [3:0]   report_carrier,
  output logic         report_finished,
  output logic [7:0]   report_word,
  output logic [2:0]   report_offset,
  output logic [8:0]   report_pairs,
  output logic [23:0]  report_phase,
  output logic [7:0]   report_threshold,

  input  logic [127:0] wr_count,
  output logic         rd_valid,
  output logic         rd_pending,
  output logic [3:0]   rd_carrier,
  output logic [7:0]   rd_word,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [127:0] rd_data,

  output logic         pair_valid,
  output logic [31:0]  pair_data,
  output logic         pair_first,
  output logic         pair_pass2,
  output logic         pair_set,
  output logic         pair_keep,
  output logic         pair_corr,
  output logic         pair_last,
  output logic         pair_end,
  output logic [3:0]   pair_carrier,
  output logic [23:0]  nco_phase,
  output logic [23:0]  nco_step,

  input  logic         credit_return,
  input  logic         desc_busy,
  input  logic         trailer_push,
  output logic         desc_accept,
  output logic         busy
);

  localparam int CREDIT_WIDTH = acq_pkg::ceil_log2(OUTPUT_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(OUTPUT_DEPTH);
  localparam logic [8:0] CORR_PAIR = 9'(CORR_SPAN + 3);

  // Fetch side
  logic                    fetch_valid_q;
  logic                    fetch_active_q;
  logic                    fetch_handed_q;
  logic [3:0]              fetch_carrier_q;
  logic                    fetch_pass2_q;
  logic                    fetch_set_q;
  logic                    fetch_first_q;
  logic [7:0]              fetch_start_q;
  logic [2:0]              fetch_offset_q;
  logic [8:0]              fetch_pairs_q;
  logic [23:0]             fetch_phase_q;
  logic [23:0]             fetch_step_q;
  logic [7:0]              fetch_word_q;
  logic [6:0]              fetch_remaining_q;
  logic [6:0]              fetch_count_q;
  logic                    fetch_finished_q;
  logic [7:0]              write_count_q;
  logic                    written_q;

  // Word buffer
  logic [127:0]            buffer_word_q [4];
  logic [1:0]              buffer_write_q;
  logic [1:0]              buffer_read_q;
  logic [2:0]              buffer_count_q;
  logic [2:0]              words_held_q;

  // Unpack side
  logic                    unpack_active_q;
  logic [3:0]              unpack_carrier_q;
  logic                    unpack_pass2_q;
  logic                    unpack_set_q;
  logic                    unpack_first_q;
  logic [8:0]              unpack_pairs_q;
  logic [23:0]             unpack_step_q;
  logic [23:0]             unpack_phase_q;
  logic [23:0]             unpack_resume_phase_q;
  logic [2:0]              unpack_position_q;
  logic [8:0]              unpack_index_q;
  logic                    unpack_known_q;
  logic [8:0]              unpack_stop_q;
  logic                    unpack_finished_q;
  logic [7:0]              unpack_next_word_q;
  logic [2:0]              unpack_next_offset_q;
  logic [8:0]              unpack_next_pairs_q;
  logic [7:0]              unpack_threshold_q;
  logic [CREDIT_WIDTH-1:0] credit_q;
  logic                    end_outstanding_q;

  // Outputs
  logic                    pair_valid_q;
  logic                    report_valid_q;

  logic                    seg_accept;
  logic                    first_request;
  logic                    room;
  logic [7:0]              accept_count;
  logic                    accept_same;
  logic                    accept_after;
  logic                    written_same;
  logic                    written_after;
  logic                    fetch_try;
  logic                    fetch_request;
  logic                    fetch_yield;
  logic                    grant;
  logic                    fetch_grant;
  logic                    fetch_release;
  logic [9:0]              total_samples;
  logic [6:0]              total_words;
  logic [8:0]              available_pairs;
  logic [8:0]              stop_pairs;
  logic [9:0]              resume_sample;
  logic [7:0]              stop_next_word;
  logic [2:0]              stop_next_offset;
  logic [8:0]              stop_next_pairs;
  logic [7:0]              stop_threshold;
  logic [3:0]              next_carrier;

  logic                    unpack_take;
  logic [2:0]              available_words;
  logic [1:0]              need_now;
  logic [1:0]              need_next;
  logic                    is_last;
  logic                    is_keep;
  logic                    is_end;
  logic                    is_corr;
  logic [1:0]              credit_need;
  logic                    credit_ok;
  logic                    issue;
  logic [1:0]              pop_count;
  logic [127:0]            head_word;
  logic [127:0]            next_word;
  logic [255:0]            word_pair;
  logic [23:0]             step_double;
  logic [CREDIT_WIDTH-1:0] credit_spent;

  // Accept a segment
  // A first pass-two segment also takes one output credit for its
  // descriptor, and waits while the previous descriptor is still queued.
  assign seg_ready = ~fetch_valid_q & (~(seg_pass2 & seg_first) | (~desc_busy & (credit_q >= CREDIT_WIDTH'(3))));
  assign seg_accept = seg_valid & seg_ready;
  assign desc_accept = seg_accept & seg_pass2 & seg_first;

  // Request words
  // The first word of a segment is always written when it is dispatched, so
  // it is requested in the accepting cycle without a check. The check of
  // the next word is registered, which keeps the write-count compare out of
  // the request and grant path. Its write count is up to two cycles old,
  // which can only make a segment yield early.
  assign room = words_held_q < 3'd4;
  assign fetch_try = fetch_active_q & room;
  assign fetch_request = fetch_try & written_q;
  assign fetch_yield = fetch_try & ~written_q;
  assign first_request = seg_accept & room;
  assign rd_valid = fetch_request | first_request;

  // Flag a possible request from registers alone
  // rd_valid can only be high while a fetch is active or a segment is
  // offered, and this flag feeds the write branch's root clock gate, whose
  // enable must settle before the gate's early clock.
  assign rd_pending = fetch_active_q | seg_valid;
  assign rd_carrier = fetch_active_q ? fetch_carrier_q : seg_carrier;
  assign rd_word = fetch_active_q ? fetch_word_q : seg_word;
  assign grant = rd_valid & rd_ready;
  assign fetch_grant = grant & fetch_active_q;

  // Sample count of the whole segment
  assign total_samples = {7'd0, seg_offset} + {seg_pairs, 1'b0} + 10'd7;
  assign total_words = 7'(total_samples >> 3);

  // Follow the carrier's write count
  assign next_carrier = seg_accept ? seg_carrier : fetch_carrier_q;
  assign accept_count = wr_count[8*seg_carrier +: 8];
  assign accept_same = 8'(accept_count - seg_word - 8'd1) < 8'd128;
  assign accept_after = 8'(accept_count - seg_word - 8'd2) < 8'd128;
  assign written_same = 8'(write_count_q - fetch_word_q - 8'd1) < 8'd128;
  assign written_after = 8'(write_count_q - fetch_word_q - 8'd2) < 8'd128;

  always_ff @(posedge clk) begin
    write_count_q <= wr_count[8*next_carrier +: 8];
    if (seg_accept) begin
      written_q <= grant ? accept_after : accept_same;
    end else begin
      written_q <= fetch_grant ? written_after : written_same;
    end
  end

  // Fetch state
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
      fetch_active_q <= 1'b0;
      fetch_handed_q <= 1'b0;
    end else if (seg_accept) begin
      fetch_valid_q <= 1'b1;
      fetch_active_q <= ~(grant & (total_words == 7'd1));
      fetch_handed_q <= 1'b0;
    end else begin
      if (fetch_release) begin
        fetch_valid_q <= 1'b0;
      end
      if ((fetch_grant & (fetch_remaining_q == 7'd1)) | fetch_yield) begin
        fetch_active_q <= 1'b0;
      end
      if (unpack_take) begin
        fetch_handed_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_accept) begin
      fetch_carrier_q <= seg_carrier;
      fetch_pass2_q <= seg_pass2;
      fetch_set_q <= seg_set;
      fetch_first_q <= seg_first;
      fetch_start_q <= seg_word;
      fetch_offset_q <= seg_offset;
      fetch_pairs_q <= seg_pairs;
      fetch_phase_q <= seg_phase;
      fetch_step_q <= seg_step;
      fetch_word_q <= seg_word + {7'd0, grant};
      fetch_remaining_q <= total_words - {6'd0, grant};
      fetch_count_q <= {6'd0, grant};
      fetch_finished_q <= 1'b1;
    end else begin
      if (fetch_grant) begin
        fetch_word_q <= fetch_word_q + 8'd1;
        fetch_remaining_q <= fetch_remaining_q - 7'd1;
        fetch_count_q <= fetch_count_q + 7'd1;
      end
      if (fetch_yield) begin
        fetch_finished_q <= 1'b0;
      end
    end
  end

  // End of the segment's reads
  // A yield keeps only the pairs whose both samples were read. The next
  // segment restarts four symbols before the first symbol not sent, with
  // the yield word plus 8, or the burst's last word, as its threshold. A
  // yield never falls within the four lead pairs, because a first segment
  // holds its correlation pair and a resume waits for eight more words.
  assign available_pairs = {fetch_count_q, 2'b00} - {6'd0, 3'((4'(fetch_offset_q) + 4'd1) >> 1)};
  assign stop_pairs = fetch_finished_q ? fetch_pairs_q : available_pairs;
  assign resume_sample = {7'd0, fetch_offset_q} + {stop_pairs, 1'b0} - 10'd8;
  assign stop_next_word = fetch_start_q + {1'b0, resume_sample[9:3]};
  assign stop_next_offset = resume_sample[2:0];
  assign stop_next_pairs = fetch_pairs_q - stop_pairs + 9'd4;
  assign stop_threshold = fetch_word_q + ((fetch_remaining_q > 7'd7) ? 8'd7 : 8'(fetch_remaining_q - 7'd1));
  assign fetch_release = fetch_valid_q & ~fetch_active_q & (fetch_handed_q | unpack_take);

  // Word buffer
  // Requests stop at four words held or in flight, so a returning word
  // always finds a free entry.
  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      buffer_word_q[buffer_write_q] <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_q <= 2'd0;
      buffer_read_q <= 2'd0;
      buffer_count_q <= 3'd0;
      words_held_q <= 3'd0;
    end else begin
      buffer_write_q <= buffer_write_q + {1'b0, rd_data_valid};
      buffer_read_q <= buffer_read_q + pop_count;
      buffer_count_q <= buffer_count_q + {2'd0, rd_data_valid} - {1'b0, pop_count};
      words_held_q <= words_held_q + {2'd0, grant} - {1'b0, pop_count};
    end
  end

  // Words for the current pair
  // A word still in the read register is used at once when the buffer is
  // empty, which saves a cycle at every segment start.
  assign available_words = buffer_count_q + {2'd0, rd_data_valid};
  assign head_word = (buffer_count_q != 3'd0) ? buffer_word_q[buffer_read_q] : rd_data;
  assign next_word = (buffer_count_q >= 3'd2) ? buffer_word_q[2'(buffer_read_q + 2'd1)] : rd_data;
  assign word_pair = {next_word, head_word};

  // Pair decision
  // A pair goes out only when the next pair's words are there or the
  // segment's length is known, so that the last pair is always marked.
  assign unpack_take = fetch_valid_q & ~fetch_handed_q & (~unpack_active_q | (issue & is_last));
  assign need_now = (unpack_position_q == 3'd7) ? 2'd2 : 2'd1;
  assign need_next = (unpack_position_q >= 3'd5) ? 2'd2 : 2'd1;
  assign is_last = unpack_known_q & (unpack_index_q == unpack_stop_q - 9'd1);
  assign is_keep = unpack_pass2_q & (unpack_index_q >= 9'd4);
  assign is_end = unpack_pass2_q & (unpack_index_q == unpack_pairs_q - 9'd1);
  assign is_corr = unpack_first_q & (unpack_index_q == CORR_PAIR);
  assign credit_need = {1'b0, is_keep} + {1'b0, is_end};
  assign credit_ok = (credit_q >= CREDIT_WIDTH'(credit_need)) & ~(is_end & end_outstanding_q);
  assign issue = unpack_active_q & (available_words >= {1'b0, need_now}) & (unpack_known_q | (available_words >= {1'b0, need_next})) & credit_ok;
  assign step_double = {unpack_step_q[22:0], 1'b0};

  always_comb begin
    if (~issue) begin
      pop_count = 2'd0;
    end else if (is_last) begin
      pop_count = need_now;
    end else begin
      pop_count = {1'b0, unpack_position_q >= 3'd6};
    end
  end

  // Unpack state
  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_active_q <= 1'b0;
      unpack_known_q <= 1'b0;
    end else begin
      if (unpack_take) begin
        unpack_active_q <= 1'b1;
      end else if (issue & is_last) begin
        unpack_active_q <= 1'b0;
      end
      if (unpack_take) begin
        unpack_known_q <= fetch_release;
      end else if (fetch_release) begin
        unpack_known_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_take) begin
      unpack_carrier_q <= fetch_carrier_q;
      unpack_pass2_q <= fetch_pass2_q;
      unpack_set_q <= fetch_set_q;
      unpack_first_q <= fetch_first_q;
      unpack_pairs_q <= fetch_pairs_q;
      unpack_step_q <= fetch_step_q;
      unpack_phase_q <= fetch_phase_q;
      unpack_resume_phase_q <= fetch_phase_q;
      unpack_position_q <= fetch_offset_q;
      unpack_index_q <= 9'd0;
    end else if (issue) begin
      unpack_phase_q <= unpack_phase_q + step_double;
      if (is_keep) begin
        unpack_resume_phase_q <= unpack_resume_phase_q + step_double;
      end
      unpack_position_q <= unpack_position_q + 3'd2;
      unpack_index_q <= unpack_index_q + 9'd1;
    end
    if (fetch_release) begin
      unpack_stop_q <= stop_pairs;
      unpack_finished_q <= fetch_finished_q;
      unpack_next_word_q <= stop_next_word;
      unpack_next_offset_q <= stop_next_offset;
      unpack_next_pairs_q <= stop_next_pairs;
      unpack_threshold_q <= stop_threshold;
    end
  end

  // Output credits
  assign credit_spent = CREDIT_WIDTH'(issue ? credit_need : 2'd0) + CREDIT_WIDTH'(desc_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDIT_FULL;
      end_outstanding_q <= 1'b0;
    end else begin
      credit_q <= credit_q + CREDIT_WIDTH'(credit_return) - credit_spent;
      if (issue & is_end) begin
        end_outstanding_q <= 1'b1;
      end else if (trailer_push) begin
        end_outstanding_q <= 1'b0;
      end
    end
  end

  // Pair register
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
      report_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= issue;
      report_valid_q <= issue & is_last & unpack_pass2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_data <= word_pair[16*unpack_position_q +: 32];
      pair_first <= unpack_index_q == 9'd0;
      pair_pass2 <= unpack_pass2_q;
      pair_set <= unpack_set_q;
      pair_keep <= is_keep;
      pair_corr <= is_corr;
      pair_last <= is_last;
      pair_end <= is_end;
      pair_carrier <= unpack_carrier_q;
      nco_phase <= unpack_phase_q;
      nco_step <= unpack_step_q;
    end
  end

  // Segment report
  always_ff @(posedge clk) begin
    if (issue & is_last) begin
      report_carrier <= unpack_carrier_q;
      report_finished <= unpack_finished_q;
      report_word <= unpack_next_word_q;
      report_offset <= unpack_next_offset_q;
      report_pairs <= unpack_next_pairs_q;
      report_phase <= is_keep ? (unpack_resume_phase_q + step_double) : unpack_resume_phase_q;
      report_threshold <= unpack_threshold_q;
    end
  end

  assign pair_valid = pair_valid_q;
  assign report_valid = report_valid_q;
  assign busy = fetch_valid_q | unpack_active_q | (words_held_q != 3'd0) | pair_valid_q | report_valid_q;

endmodule
