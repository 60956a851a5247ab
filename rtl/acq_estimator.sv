// Frequency, phase and amplitude estimator

module acq_estimator
  import acq_pkg::power_width, acq_pkg::step_gain, acq_pkg::amplitude_gain, acq_pkg::start_gain, acq_pkg::SUM_WIDTH;
#(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN,
  localparam int POWER_WIDTH = power_width(CORR_SPAN)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   peak_valid,
  input  logic [7:0]             peak_offset,
  input  logic                   peak_phase,
  input  logic [3:0]             peak_carrier,
  input  logic [4*SUM_WIDTH-1:0] peak_sums,
  input  logic [POWER_WIDTH-1:0] peak_power,
  output logic                   est_valid,
  output logic [3:0]             est_carrier,
  output logic [15:0]            est_theta_end,
  output logic [15:0]            est_delta,
  output logic [23:0]            est_step,
  output logic [23:0]            est_start,
  output logic [11:0]            est_amp,
  output logic [7:0]             est_offset,
  output logic                   est_phase
);

  localparam int STEP_GAIN = step_gain(CORR_SPAN);
  localparam int AMPLITUDE_GAIN = amplitude_gain(CORR_SPAN);
  localparam int START_GAIN = start_gain(CORR_SPAN);
  localparam int VECTOR_WIDTH = 22;
  localparam int SCALED_WIDTH = POWER_WIDTH + 12;

  // Sequencing
  logic                           busy;
  logic [3:0]                     count;
  logic                           angle_ready;
  logic                           step_ready;

  // Vectoring of S1 (unit 0) and S2 (unit 1), one iteration a cycle
  logic signed [VECTOR_WIDTH-1:0] vector_x [2];
  logic signed [VECTOR_WIDTH-1:0] vector_y [2];
  logic [15:0]                    angle;
  logic [15:0]                    difference;
  logic                           upward [2];
  logic signed [VECTOR_WIDTH-1:0] shifted_x [2];
  logic signed [VECTOR_WIDTH-1:0] shifted_y [2];
  logic [15:0]                    rotation;
  logic [2*VECTOR_WIDTH+15:0]     start_vector [2];

  // Square root, two result bits a cycle
  logic [19:0]                    radicand;
  logic [10:0]                    remainder;
  logic [9:0]                     root;
  logic [12:0]                    widened [2];
  logic [11:0]                    trial [2];
  logic [10:0]                    step_remainder [3];
  logic [9:0]                     step_root [3];

  // Results
  logic signed [39:0]             step_product;

  // Arctangent of 2^-i in units of 2^-16 turn, entry i in bits 16i + 15 to 16i
  localparam logic [16*12-1:0] ARCTANGENT = {
    16'd5,   16'd10,  16'd20,   16'd41,   16'd81,   16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Start vector in the right half plane, {x, y, angle}
  function automatic logic [2*VECTOR_WIDTH+15:0] prerotate(input logic [2*SUM_WIDTH-1:0] sums);
    logic signed [VECTOR_WIDTH-1:0] real_part;
    logic signed [VECTOR_WIDTH-1:0] imaginary_part;
    logic [2*VECTOR_WIDTH+15:0]     result;
    real_part = VECTOR_WIDTH'(signed'(sums[0+:SUM_WIDTH]));
    imaginary_part = VECTOR_WIDTH'(signed'(sums[SUM_WIDTH+:SUM_WIDTH]));
    if (real_part < 0) begin
      result = {-real_part, -imaginary_part, 16'h8000};
    end else begin
      result = {real_part, imaginary_part, 16'h0000};
    end
    return result;
  endfunction

  // Scaled power sum, ((E + O) * K_AMP) >> 18
  function automatic logic [19:0] scaled_power(input logic [POWER_WIDTH-1:0] power);
    logic [SCALED_WIDTH-1:0] product;
    product = SCALED_WIDTH'(power) * SCALED_WIDTH'(AMPLITUDE_GAIN);
    return 20'(product >> 18);
  endfunction

  // Prerotate both half-preamble sums
  assign start_vector[0] = prerotate(peak_sums[0+:2*SUM_WIDTH]);
  assign start_vector[1] = prerotate(peak_sums[2*SUM_WIDTH+:2*SUM_WIDTH]);

  // Shift by the iteration count
  assign rotation = ARCTANGENT[16*count+:16];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      upward[unit] = (vector_y[unit] >= 0);
      shifted_x[unit] = vector_x[unit] >>> count;
      shifted_y[unit] = vector_y[unit] >>> count;
    end
  end

  // Run two square-root iterations
  always_comb begin
    step_remainder[0] = remainder;
    step_root[0] = root;
    for (int slot = 0; slot < 2; slot++) begin
      widened[slot] = {step_remainder[slot], radicand[19-2*slot-:2]};
      trial[slot] = {step_root[slot], 2'b01};
      if (widened[slot] >= 13'(trial[slot])) begin
        step_remainder[slot+1] = 11'(widened[slot] - 13'(trial[slot]));
        step_root[slot+1] = {step_root[slot][8:0], 1'b1};
      end else begin
        step_remainder[slot+1] = 11'(widened[slot]);
        step_root[slot+1] = {step_root[slot][8:0], 1'b0};
      end
    end
  end

  // Sequence twelve iterations, then the step and the start phase
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 4'd0;
      angle_ready <= 1'b0;
      step_ready <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      if (peak_valid) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        busy <= (count != 4'd11);
        count <= (count == 4'd11) ? 4'd0 : count + 4'd1;
      end
      angle_ready <= busy & (count == 4'd11);
      step_ready <= angle_ready;
      est_valid <= step_ready;
    end
  end

  // Load a new search result or iterate. Only theta2 is kept as an angle.
  // The phase difference is a sum of its own, which changes by twice the
  // arctangent when the units turn apart.
  always_ff @(posedge clk) begin
    if (peak_valid) begin
      {vector_x[0], vector_y[0]} <= start_vector[0][2*VECTOR_WIDTH+15:16];
      {vector_x[1], vector_y[1], angle} <= start_vector[1];
      difference <= start_vector[1][15:0] - start_vector[0][15:0];
      radicand <= scaled_power(peak_power);
      remainder <= 11'd0;
      root <= 10'd0;
      est_offset <= peak_offset;
      est_phase <= peak_phase;
      est_carrier <= peak_carrier;
    end else if (busy) begin
      for (int unit = 0; unit < 2; unit++) begin
        if (upward[unit]) begin
          vector_x[unit] <= vector_x[unit] + shifted_y[unit];
          vector_y[unit] <= vector_y[unit] - shifted_x[unit];
        end else begin
          vector_x[unit] <= vector_x[unit] - shifted_y[unit];
          vector_y[unit] <= vector_y[unit] + shifted_x[unit];
        end
      end
      if (upward[1]) begin
        angle <= angle + rotation;
      end else begin
        angle <= angle - rotation;
      end
      if (upward[1] & ~upward[0]) begin
        difference <= difference + {rotation[14:0], 1'b0};
      end else if (upward[0] & ~upward[1]) begin
        difference <= difference - {rotation[14:0], 1'b0};
      end
      if (count < 4'd5) begin
        radicand <= {radicand[15:0], 4'd0};
        remainder <= step_remainder[2];
        root <= step_root[2];
      end
    end
  end

  assign est_amp = {2'd0, root};

  // Phase difference, end-of-preamble phase and NCO step per sample,
  // (delta * K_STEP) >>> 16
  assign step_product = 40'(signed'(difference)) * 40'(STEP_GAIN);

  always_ff @(posedge clk) begin
    if (angle_ready) begin
      est_delta <= difference;
      est_theta_end <= angle + {difference[15], difference[15:1]};
      est_step <= step_product[39:16];
    end
  end

  // Start phase, (theta2 << 8) - step * START_MUL, modulo 2^24
  always_ff @(posedge clk) begin
    if (step_ready) begin
      est_start <= {angle, 8'd0} - est_step * 24'(START_GAIN);
    end
  end

endmodule
