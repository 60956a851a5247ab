// Derotation oscillator

module acq_nco
  import acq_pkg::TAG_WIDTH, acq_pkg::DP_DRAIN_CYCLES;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pair_valid,
  input  logic [31:0]          pair_data,
  input  logic                 pair_first,
  input  logic                 pair_pass2,
  input  logic                 pair_set,
  input  logic                 pair_keep,
  input  logic                 pair_corr,
  input  logic                 pair_last,
  input  logic                 pair_end,
  input  logic [3:0]           pair_carrier,
  input  logic [23:0]          nco_phase,
  input  logic [23:0]          nco_step,
  output logic                 nco_valid,
  output logic [TAG_WIDTH-1:0] nco_tag,
  output logic [31:0]          nco_data,
  output logic [31:0]          nco_wave,
  output logic                 dp_busy
);

  // Quarter wave, round(127 * cos(2 * pi * k / 256)) for k = 64 down to 0,
  // entry k in bits 7k + 6 to 7k
  localparam logic [7*65-1:0] QUARTER_WAVE = {
    7'd0, 7'd3, 7'd6, 7'd9, 7'd12, 7'd16, 7'd19, 7'd22,
    7'd25, 7'd28, 7'd31, 7'd34, 7'd37, 7'd40, 7'd43, 7'd46,
    7'd49, 7'd51, 7'd54, 7'd57, 7'd60, 7'd63, 7'd65, 7'd68,
    7'd71, 7'd73, 7'd76, 7'd78, 7'd81, 7'd83, 7'd85, 7'd88,
    7'd90, 7'd92, 7'd94, 7'd96, 7'd98, 7'd100, 7'd102, 7'd104,
    7'd106, 7'd107, 7'd109, 7'd111, 7'd112, 7'd113, 7'd115, 7'd116,
    7'd117, 7'd118, 7'd120, 7'd121, 7'd122, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd125, 7'd126, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127,
    7'd127
  };

  // Cosine of an 8-bit angle as {sign, magnitude}. The rounded table is odd
  // about a quarter turn because no entry rounds from an exact half, so the
  // quarter wave rebuilds the whole table exactly. The derotator applies the
  // sign, which keeps a negation out of this stage.
  function automatic logic [7:0] cosine(input logic [7:0] angle);
    logic [6:0] position;
    if (angle[6]) begin
      position = 7'd64 - {1'b0, angle[5:0]};
    end else begin
      position = {1'b0, angle[5:0]};
    end
    return {angle[7] ^ angle[6], QUARTER_WAVE[7*position+:7]};
  endfunction

  logic [23:0] accumulator;
  logic [23:0] step_q;
  logic [23:0] phase_even;
  logic [23:0] phase_odd;
  logic [23:0] step_now;
  logic [4:0]  drain_count;

  // Load on the first pair of a segment
  assign phase_even = pair_first ? nco_phase : accumulator;
  assign step_now = pair_first ? nco_step : step_q;
  assign phase_odd = phase_even + step_now;

  // Step twice a pair
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      accumulator <= phase_even + {step_now[22:0], 1'b0};
      step_q <= step_now;
    end
  end

  // Look up cosine and sine
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      nco_wave[7:0] <= cosine(phase_even[23:16]);
      nco_wave[15:8] <= cosine(phase_even[23:16] - 8'd64);
      nco_wave[23:16] <= cosine(phase_odd[23:16]);
      nco_wave[31:24] <= cosine(phase_odd[23:16] - 8'd64);
      nco_data <= pair_data;
      nco_tag <= {pair_first, pair_pass2, pair_set, pair_keep, pair_corr, pair_last, pair_end, pair_carrier};
    end
  end

  // Pipeline valid
  always_ff @(posedge clk) begin
    if (rst) begin
      nco_valid <= 1'b0;
    end else begin
      nco_valid <= pair_valid;
    end
  end

  // Hold the datapath clock on until the last pair has left the estimator
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 5'd0;
    end else if (pair_valid) begin
      drain_count <= 5'(DP_DRAIN_CYCLES);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign dp_busy = (drain_count != 5'd0);

endmodule
