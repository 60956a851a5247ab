diff -ruN a/tb/lisboa_acq_tb.sv b/tb/lisboa_acq_tb.sv
--- a/tb/lisboa_acq_tb.sv	2026-12-23 04:40:46.142710242 +0000
+++ b/tb/lisboa_acq_tb.sv	2026-12-23 04:40:46.292849640 +0000
@@ -258,7 +258,10 @@
     int stream;
     int position;
 
-    directory = {"tests/cases/", test_name, "/"};
+    // Take the case folder from +cases when the sources sit in a copy, since a run starts in the project's root
+    directory = "tests/cases/";
+    void'($value$plusargs("cases=%s", directory));
+    directory = {directory, test_name, "/"};
     foreach (beat_memory[i]) begin
       beat_memory[i] = '1;
       beat_accepted[i] = -1;
