// Correlation peak search

module acq_peak
  import acq_pkg::power_width, acq_pkg::SUM_WIDTH;
#(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN,
  localparam int POWER_WIDTH = power_width(CORR_SPAN)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   corr_valid,
  input  logic                   corr_first,
  input  logic                   corr_last,
  input  logic [7:0]             corr_offset,
  input  logic [3:0]             corr_carrier,
  input  logic [8*SUM_WIDTH-1:0] corr_sums,
  input  logic [POWER_WIDTH-1:0] corr_power,
  output logic                   peak_valid,
  output logic [7:0]             peak_offset,
  output logic                   peak_phase,
  output logic [3:0]             peak_carrier,
  output logic [4*SUM_WIDTH-1:0] peak_sums,
  output logic [POWER_WIDTH-1:0] peak_power
);

  localparam int SQUARE_WIDTH = 29;
  localparam int METRIC_WIDTH = 31;

  // Square stage
  logic                    square_valid;
  logic                    square_first;
  logic                    square_last;
  logic [7:0]              square_offset;
  logic [3:0]              square_carrier;
  logic [8*SUM_WIDTH-1:0]  square_sums;
  logic [POWER_WIDTH-1:0]  square_power;
  logic [SQUARE_WIDTH-1:0] square_part [8];

  // Metric stage
  logic                    metric_valid;
  logic                    metric_first;
  logic                    metric_last;
  logic [7:0]              metric_offset;
  logic [3:0]              metric_carrier;
  logic [8*SUM_WIDTH-1:0]  metric_sums;
  logic [POWER_WIDTH-1:0]  metric_power;
  logic [METRIC_WIDTH-1:0] metric [2];

  // Best candidate
  logic                    lane_odd;
  logic [METRIC_WIDTH-1:0] chosen_metric;
  logic                    take;
  logic [METRIC_WIDTH-1:0] best_metric;

  // Square of one sum after the 4-bit floor shift. The square is taken from
  // the ones' complement magnitude t of the shifted value,
  // s^2 = t^2 + sign * (2t + 1), with t^2 folded into one row per bit.
  function automatic logic [SQUARE_WIDTH-1:0] square(input logic [SUM_WIDTH-1:0] sum_value);
    logic [13:0]             magnitude;
    logic [SQUARE_WIDTH-1:0] result;
    magnitude = sum_value[17:4] ^ {14{sum_value[SUM_WIDTH-1]}};
    result = SQUARE_WIDTH'({magnitude, 1'b1} & {15{sum_value[SUM_WIDTH-1]}});
    for (int row = 0; row < 14; row++) begin
      result = result + ((SQUARE_WIDTH'({magnitude >> (row + 1), 2'b01}) << (2 * row)) & {SQUARE_WIDTH{magnitude[row]}});
    end
    return result;
  endfunction

  // Square the shifted sums
  always_ff @(posedge clk) begin
    if (corr_valid) begin
      for (int part = 0; part < 8; part++) begin
        square_part[part] <= square(corr_sums[SUM_WIDTH*part+:SUM_WIDTH]);
      end
      square_first <= corr_first;
      square_last <= corr_last;
      square_offset <= corr_offset;
      square_carrier <= corr_carrier;
      square_sums <= corr_sums;
      square_power <= corr_power;
    end
  end

  // Add the four squares of each lane
  always_ff @(posedge clk) begin
    if (square_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        metric[lane] <= METRIC_WIDTH'(square_part[4*lane]) + METRIC_WIDTH'(square_part[4*lane+1])
                      + METRIC_WIDTH'(square_part[4*lane+2]) + METRIC_WIDTH'(square_part[4*lane+3]);
      end
      metric_first <= square_first;
      metric_last <= square_last;
      metric_offset <= square_offset;
      metric_carrier <= square_carrier;
      metric_sums <= square_sums;
      metric_power <= square_power;
    end
  end

  // Pick lane 1 only when strictly larger, then replace the best only when
  // strictly larger. This equals taking lane 0 and lane 1 in turn.
  // Lane 1 of the last offset is never picked, because its trailer pair needs
  // the first word after the window, and pass two would wait for the
  // carrier's next beat (147 cycles to the first sample in trial t13-tb).
  assign lane_odd = (metric[1] > metric[0]) & ~metric_last;
  assign chosen_metric = lane_odd ? metric[1] : metric[0];
  assign take = metric_valid & (metric_first | (chosen_metric > best_metric));

  always_ff @(posedge clk) begin
    if (take) begin
      best_metric <= chosen_metric;
      peak_phase <= lane_odd;
      peak_offset <= metric_offset;
      peak_carrier <= metric_carrier;
      peak_power <= metric_power;
      if (lane_odd) begin
        peak_sums <= metric_sums[4*SUM_WIDTH+:4*SUM_WIDTH];
      end else begin
        peak_sums <= metric_sums[0+:4*SUM_WIDTH];
      end
    end
  end

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      square_valid <= corr_valid;
      metric_valid <= square_valid;
      peak_valid <= metric_valid & metric_last;
    end
  end

endmodule
