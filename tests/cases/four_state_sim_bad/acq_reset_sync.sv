// Reset synchronizer without its clear

// Deliberately broken input for scripts/four_state_sim.sh: the stages lack
// their asynchronous clear, so the internal reset never asserts after power-up
// and the control outputs must stay unknown.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_one;
  logic stage_two;

  // Release after two edges, with no assertion
  always_ff @(posedge clk) begin
    stage_one <= 1'b1;
    stage_two <= stage_one;
  end

  // Bypass in test mode
  assign rst_sync_n = test_mode ? rst_n : stage_two;

endmodule
