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

  // Arctangent of 2^-i in units of 2^-16 turn, i = 0 in the low bits
  localparam logic [16*12-1:0] ARCTANGENT = {
    16'd5,   16'd10,  16'd20,   16'd41,   16'd81,   16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Sequencing
  logic                           busy;
  logic [2:0]                     count;
  logic                           angle_ready;
  logic                           delta_ready;
  logic                           step_ready;

  // Vectoring state, three iterations a cycle
  logic signed [VECTOR_WIDTH-1:0] vector_x;
  logic signed [VECTOR_WIDTH-1:0] vector_y;
  logic [15:0]                    angle;
  logic signed [VECTOR_WIDTH-1:0] step_x [4];
  logic signed [VECTOR_WIDTH-1:0] step_y [4];
  logic [15:0]                    step_angle [4];
  logic signed [VECTOR_WIDTH-1:0] shifted_x [3];
  logic signed [VECTOR_WIDTH-1:0] shifted_y [3];
  logic [15:0]                    rotation [3];
  logic [2*SUM_WIDTH-1:0]         second_sums;
  logic [15:0]                    theta_first;

  // Square root, two result bits a cycle
  logic [19:0]                    radicand;
  logic [10:0]                    remainder;
  logic [9:0]                     root;
  logic [12:0]                    widened [2];
  logic [11:0]                    trial [2];
  logic [10:0]                    step_remainder [3];
  logic [9:0]                     step_root [3];

  // Results
  logic [15:0]                    delta_next;
  logic signed [39:0]             step_product;

  // Start vector in the right half plane, {x, y, angle}
  function automatic logic [2*VECTOR_WIDTH+15:0] prerotate(input logic [2*SUM_WIDTH-1:0] sums);
    logic signed [VECTOR_WIDTH-1:0] real_part;
    logic signed [VECTOR_WIDTH-1:0] imaginary_part;
    real_part = VECTOR_WIDTH'(signed'(sums[0+:SUM_WIDTH]));
    imaginary_part = VECTOR_WIDTH'(signed'(sums[SUM_WIDTH+:SUM_WIDTH]));
    if (real_part < 0) begin
      return {-real_part, -imaginary_part, 16'h8000};
    end
    return {real_part, imaginary_part, 16'h0000};
  endfunction

  // Scaled power sum, ((E + O) * K_AMP) >> 18
  function automatic logic [19:0] scaled_power(input logic [POWER_WIDTH-1:0] power);
    logic [SCALED_WIDTH-1:0] product;
    product = SCALED_WIDTH'(power) * SCALED_WIDTH'(AMPLITUDE_GAIN);
    return 20'(product >> 18);
  endfunction

  // Run three vectoring iterations of the current group
  always_comb begin
    step_x[0] = vector_x;
    step_y[0] = vector_y;
    step_angle[0] = angle;
    for (int slot = 0; slot < 3; slot++) begin
      case (count[1:0])
        2'd0: begin
          shifted_x[slot] = step_x[slot] >>> slot;
          shifted_y[slot] = step_y[slot] >>> slot;
          rotation[slot] = ARCTANGENT[16*slot+:16];
        end
        2'd1: begin
          shifted_x[slot] = step_x[slot] >>> (3 + slot);
          shifted_y[slot] = step_y[slot] >>> (3 + slot);
          rotation[slot] = ARCTANGENT[16*(3+slot)+:16];
        end
        2'd2: begin
          shifted_x[slot] = step_x[slot] >>> (6 + slot);
          shifted_y[slot] = step_y[slot] >>> (6 + slot);
          rotation[slot] = ARCTANGENT[16*(6+slot)+:16];
        end
        default: begin
          shifted_x[slot] = step_x[slot] >>> (9 + slot);
          shifted_y[slot] = step_y[slot] >>> (9 + slot);
          rotation[slot] = ARCTANGENT[16*(9+slot)+:16];
        end
      endcase
      if (step_y[slot] >= 0) begin
        step_x[slot+1] = step_x[slot] + shifted_y[slot];
        step_y[slot+1] = step_y[slot] - shifted_x[slot];
        step_angle[slot+1] = step_angle[slot] + rotation[slot];
      end else begin
        step_x[slot+1] = step_x[slot] - shifted_y[slot];
        step_y[slot+1] = step_y[slot] + shifted_x[slot];
        step_angle[slot+1] = step_angle[slot] - rotation[slot];
      end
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

  // Sequence theta1 in counts 0 to 3, theta2 in counts 4 to 7
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 3'd0;
      angle_ready <= 1'b0;
      delta_ready <= 1'b0;
      step_ready <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      if (peak_valid) begin
        busy <= 1'b1;
        count <= 3'd0;
      end else if (busy) begin
        busy <= (count != 3'd7);
        count <= count + 3'd1;
      end
      angle_ready <= busy & (count == 3'd7);
      delta_ready <= angle_ready;
      step_ready <= delta_ready;
      est_valid <= step_ready;
    end
  end

  // Load a new search result or iterate
  always_ff @(posedge clk) begin
    if (peak_valid) begin
      {vector_x, vector_y, angle} <= prerotate(peak_sums[0+:2*SUM_WIDTH]);
      second_sums <= peak_sums[2*SUM_WIDTH+:2*SUM_WIDTH];
      radicand <= scaled_power(peak_power);
      remainder <= 11'd0;
      root <= 10'd0;
      est_offset <= peak_offset;
      est_phase <= peak_phase;
      est_carrier <= peak_carrier;
    end else if (busy) begin
      if (count == 3'd3) begin
        {vector_x, vector_y, angle} <= prerotate(second_sums);
        theta_first <= step_angle[3];
      end else begin
        vector_x <= step_x[3];
        vector_y <= step_y[3];
        angle <= step_angle[3];
      end
      if (count < 3'd5) begin
        radicand <= {radicand[15:0], 4'd0};
        remainder <= step_remainder[2];
        root <= step_root[2];
      end
    end
  end

  assign est_amp = {2'd0, root};

  // Phase difference and end-of-preamble phase
  assign delta_next = angle - theta_first;

  always_ff @(posedge clk) begin
    if (angle_ready) begin
      est_delta <= delta_next;
      est_theta_end <= angle + {delta_next[15], delta_next[15:1]};
    end
  end

  // NCO step per sample, (delta * K_STEP) >>> 16
  assign step_product = 40'(signed'(est_delta)) * 40'(STEP_GAIN);

  always_ff @(posedge clk) begin
    if (delta_ready) begin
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
