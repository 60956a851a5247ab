// Sample derotator

module acq_derotator
  import acq_pkg::TAG_WIDTH, acq_pkg::ROT_WIDTH;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 nco_valid,
  input  logic [TAG_WIDTH-1:0] nco_tag,
  input  logic [31:0]          nco_data,
  input  logic [31:0]          nco_wave,
  output logic                 rot_valid,
  output logic [TAG_WIDTH-1:0] rot_tag,
  output logic [39:0]          rot_data
);

  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [15:0]   product [8];
  logic [3:0]           negative [2];
  logic [15:0]          rotated [4];

  // Product of a sample component and a wave magnitude
  function automatic logic signed [15:0] scale(input logic [7:0] sample, input logic [6:0] magnitude);
    return 16'(signed'(sample)) * 16'(signed'({1'b0, magnitude}));
  endfunction

  // Form the products of both samples with the wave magnitudes, keeping the
  // signs for the sums. Bits 3:0 of negative mark the terms x_i*cos, x_q*sin,
  // x_q*cos and x_i*sin that enter their sum negated.
  always_ff @(posedge clk) begin
    if (nco_valid) begin
      for (int sample = 0; sample < 2; sample++) begin
        product[4*sample] <= scale(nco_data[16*sample+:8], nco_wave[16*sample+:7]);
        product[4*sample+1] <= scale(nco_data[16*sample+8+:8], nco_wave[16*sample+8+:7]);
        product[4*sample+2] <= scale(nco_data[16*sample+8+:8], nco_wave[16*sample+:7]);
        product[4*sample+3] <= scale(nco_data[16*sample+:8], nco_wave[16*sample+8+:7]);
        negative[sample] <= {~nco_wave[16*sample+15], nco_wave[16*sample+7], nco_wave[16*sample+15], nco_wave[16*sample+7]};
      end
      product_tag <= nco_tag;
    end
  end

  // Sum and scale. A negated term is its complement plus one. The sums stay
  // within 16 bits, so bits 15:6 are the floor-shifted 10-bit result.
  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      rotated[2*sample] = (product[4*sample] ^ {16{negative[sample][0]}}) + 16'(negative[sample][0])
                        + (product[4*sample+1] ^ {16{negative[sample][1]}}) + 16'(negative[sample][1]);
      rotated[2*sample+1] = (product[4*sample+2] ^ {16{negative[sample][2]}}) + 16'(negative[sample][2])
                          + (product[4*sample+3] ^ {16{negative[sample][3]}}) + 16'(negative[sample][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int part = 0; part < 4; part++) begin
        rot_data[ROT_WIDTH*part+:ROT_WIDTH] <= rotated[part][15:6];
      end
      rot_tag <= product_tag;
    end
  end

  // Pipeline valid
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      rot_valid <= 1'b0;
    end else begin
      product_valid <= nco_valid;
      rot_valid <= product_valid;
    end
  end

endmodule
