// Three-stage synchronizer

module acq_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_one;
  logic stage_two;
  logic stage_three;

  // Sample the input on three plain flops
  // These flops have no reset because they only follow the pin and are not scanned.
  always_ff @(posedge clk) begin
    stage_one <= async_in;
    stage_two <= stage_one;
    stage_three <= stage_two;
  end

  assign sync_out = stage_three;

endmodule
