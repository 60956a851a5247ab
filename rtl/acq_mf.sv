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
  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic signed [18:0]   partial [4][4];
  logic signed [20:0]   filtered [4];

  // Product of one tap and one sample component
  function automatic logic signed [18:0] weigh(input logic [7:0] tap, input logic [9:0] sample);
    return 19'(signed'(tap)) * 19'(signed'(sample));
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

  // Register the taps of the pair's set. They serve the next pair, one pair
  // late, which only affects the first pair of a segment, whose filter input
  // is incomplete and whose result is never used.
  always_ff @(posedge clk) begin
    if (rot_valid) begin
      taps <= rot_tag[TAG_SET] ? coef_mf1 : coef_mf0;
    end
  end

  // Sum the taps in pairs. Part 0 and 1 are the I and Q of the first sample
  // of the pair, which starts one sample further back.
  always_ff @(posedge clk) begin
    if (rot_valid) begin
      for (int part = 0; part < 4; part++) begin
        for (int couple = 0; couple < 4; couple++) begin
          partial[part][couple] <= weigh(taps[16*couple+:8], window[2*couple+1-part/2][10*(part%2)+:10])
                                 + weigh(taps[16*couple+8+:8], window[2*couple+2-part/2][10*(part%2)+:10]);
        end
      end
      partial_tag <= rot_tag;
    end
  end

  // Add the pairs and scale by 2^-7
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      filtered[part] = 21'(partial[part][0]) + 21'(partial[part][1]) + 21'(partial[part][2]) + 21'(partial[part][3]);
    end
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
