deliberate test bug: TYPE_READ_CLEAR decoded as 9, so type 5 is bad and no clearing beat is sent

--- a/build/eco/src/rtl/acq_config.sv
+++ b/build/eco/src/rtl/acq_config.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] TYPE_COEF = 8'd2;
   localparam logic [7:0] TYPE_COUNTER_LOAD = 8'd3;
   localparam logic [7:0] TYPE_STATUS = 8'd4;
-  localparam logic [7:0] TYPE_READ_CLEAR = 8'd5;
+  localparam logic [7:0] TYPE_READ_CLEAR = 8'd9;
   localparam logic [8:0] LENGTH_MIN = 9'(CORR_SPAN);
   localparam logic [8:0] LENGTH_MAX = 9'd256;
 
