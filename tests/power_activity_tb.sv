// Activity capture around the testbench

module power_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  lisboa_acq_tb bench ();

  // Dump the design's activity to the file given by +activity=FILE
  initial begin
    string path;
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
