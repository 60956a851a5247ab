diff -ruN a/rtl/acq_buffer.sv b/rtl/acq_buffer.sv
--- a/rtl/acq_buffer.sv
+++ b/rtl/acq_buffer.sv
@@ -8,6 +8,7 @@
   input  logic         wr_gclk,
   input  logic         rst,
   input  logic         gate_rst,
+  input  logic         status_clear,
   input  logic         scan_en,
   input  logic         sample_valid,
   input  logic [3:0]   sample_carrier,
@@ -153,9 +154,11 @@
   // Drop counting
   logic [15:0]  open_drop;
   logic [16:0]  drop_events_q;
+  logic         drop_event;
   logic [4:0]   drop_total;
   logic [12:0]  dropped_sum;
   logic [11:0]  count_dropped_q;
+  logic [4:0]   dropped_step_q;
 
   // Status to the decoder and the gate
   logic         busy_zero;
@@ -511,13 +514,35 @@
   assign dropped_sum = {1'b0, count_dropped_q} + {8'd0, drop_total};
 
   // Hold the count while no drop is pending
+  // A clear opens the control gate for its edge, and the count restarts
+  // from this cycle's drops and the last cycle's, which the clearing beat
+  // did not carry.
+  assign drop_event = guard_drop | (|open_drop) | (|drop_events_q);
+
   always_ff @(posedge ctl_gclk) begin
     if (rst) begin
       drop_events_q <= 17'd0;
       count_dropped_q <= 12'd0;
-    end else if (guard_drop | (|open_drop) | (|drop_events_q)) begin
-      drop_events_q <= {guard_drop, open_drop};
-      count_dropped_q <= dropped_sum[11:0] | {12{dropped_sum[12]}};
+    end else begin
+      if (drop_event) begin
+        drop_events_q <= {guard_drop, open_drop};
+      end
+      if (status_clear) begin
+        count_dropped_q <= {7'd0, dropped_step_q} + {7'd0, drop_total};
+      end else if (drop_event) begin
+        count_dropped_q <= dropped_sum[11:0] | {12{dropped_sum[12]}};
+      end
+    end
+  end
+
+  // Keep the last cycle's drops for a clear
+  // This register is on the free-running clock, so it never holds a stale
+  // value while the control gate is closed.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped_step_q <= 5'd0;
+    end else begin
+      dropped_step_q <= drop_total;
     end
   end
 
diff -ruN a/rtl/acq_config.sv b/rtl/acq_config.sv
--- a/rtl/acq_config.sv
+++ b/rtl/acq_config.sv
@@ -7,6 +7,7 @@
   input  logic                   cfg_gclk,
   input  logic                   rst,
   input  logic                   gate_rst,
+  input  logic                   status_clear,
   input  logic                   config_valid,
   input  logic                   config_last,
   input  logic [95:0]            config_data,
@@ -24,6 +25,7 @@
   output logic                   load_valid,
   output logic [31:0]            load_value,
   output logic                   status_request,
+  output logic                   status_clear_request,
   output logic [11:0]            count_bad,
   output logic [11:0]            count_refused_coef
 );
@@ -33,6 +35,7 @@
   localparam logic [7:0] TYPE_COEF = 8'd2;
   localparam logic [7:0] TYPE_COUNTER_LOAD = 8'd3;
   localparam logic [7:0] TYPE_STATUS = 8'd4;
+  localparam logic [7:0] TYPE_READ_CLEAR = 8'd5;
   localparam logic [8:0] LENGTH_MIN = 9'(CORR_SPAN);
   localparam logic [8:0] LENGTH_MAX = 9'd256;
 
@@ -46,6 +49,8 @@
   logic         active_set_q;
   logic [11:0]  count_bad_q;
   logic [11:0]  count_refused_q;
+  logic         bad_step_q;
+  logic         coef_step_q;
 
   logic [15:0]  header_marker;
   logic [7:0]   header_type;
@@ -55,6 +60,7 @@
   logic         is_coef;
   logic         is_counter_load;
   logic         is_status;
+  logic         is_read_clear;
   logic         marker_good;
   logic         type_good;
   logic         length_good;
@@ -84,12 +90,13 @@
   assign is_coef = header_type == TYPE_COEF;
   assign is_counter_load = header_type == TYPE_COUNTER_LOAD;
   assign is_status = header_type == TYPE_STATUS;
+  assign is_read_clear = header_type == TYPE_READ_CLEAR;
 
   // Check the header
   // A coefficient packet has one payload beat, so its header must not carry
   // tlast; every other packet is the header alone and must carry it.
   assign marker_good = header_marker == MARKER;
-  assign type_good = is_plan | is_coef | is_counter_load | is_status;
+  assign type_good = is_plan | is_coef | is_counter_load | is_status | is_read_clear;
   assign length_good = header_length == (is_coef ? 8'd1 : 8'd0);
   assign range_good = ~is_plan | ((header_burst_length >= LENGTH_MIN) & (header_burst_length <= LENGTH_MAX));
   assign last_good = is_coef ? ~config_last : config_last;
@@ -143,20 +150,37 @@
   end
 
   // Error counters
+  // A clear restarts each count from the events of its own cycle and the
+  // cycle before, which the clearing beat did not carry.
   always_ff @(posedge clk) begin
     if (rst) begin
       count_bad_q <= 12'd0;
       count_refused_q <= 12'd0;
     end else begin
-      if (packet_bad & ~&count_bad_q) begin
+      if (status_clear) begin
+        count_bad_q <= {11'd0, bad_step_q} + {11'd0, packet_bad};
+      end else if (packet_bad & ~&count_bad_q) begin
         count_bad_q <= count_bad_q + 12'd1;
       end
-      if (coef_refused & ~&count_refused_q) begin
+      if (status_clear) begin
+        count_refused_q <= {11'd0, coef_step_q} + {11'd0, coef_refused};
+      end else if (coef_refused & ~&count_refused_q) begin
         count_refused_q <= count_refused_q + 12'd1;
       end
     end
   end
 
+  // Keep the last cycle's events for a clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bad_step_q <= 1'b0;
+      coef_step_q <= 1'b0;
+    end else begin
+      bad_step_q <= packet_bad;
+      coef_step_q <= coef_refused;
+    end
+  end
+
   // Open the table clock for a stored beat
   assign cfg_enable = gate_rst | store_filter | store_reference;
 
@@ -191,10 +215,12 @@
       entry_valid <= 1'b0;
       load_valid <= 1'b0;
       status_request <= 1'b0;
+      status_clear_request <= 1'b0;
     end else begin
       entry_valid <= at_header & header_good & is_plan;
       load_valid <= at_header & header_good & is_counter_load;
       status_request <= at_header & header_good & is_status;
+      status_clear_request <= at_header & header_good & is_read_clear;
     end
   end
 
diff -ruN a/rtl/acq_output.sv b/rtl/acq_output.sv
--- a/rtl/acq_output.sv
+++ b/rtl/acq_output.sv
@@ -23,6 +23,8 @@
   output logic         trailer_push,
 
   input  logic         status_request,
+  input  logic         status_clear_request,
+  output logic         status_clear,
   input  logic [11:0]  count_bad,
   input  logic [11:0]  count_refused_plan,
   input  logic [11:0]  count_refused_coef,
@@ -71,6 +73,9 @@
   logic [1:0]             tuser_q;
   logic                   tlast_q;
   logic [3:0]             status_pending_q;
+  logic                   status_flag_q [16];
+  logic                   status_sent_q;
+  logic                   clear_q;
 
   logic                   push;
   logic [63:0]            push_data;
@@ -79,7 +84,9 @@
   logic                   push_trailer;
   logic                   push_desc;
   logic                   pin_free;
+  logic                   any_request;
   logic                   send_status;
+  logic                   head_flag;
   logic                   pop;
   logic                   queue_empty;
   logic [63:0]            status_beat;
@@ -179,22 +186,64 @@
   // Status beat
   assign status_beat = {slot_count[15:0], count_dropped, count_refused_coef, count_refused_plan, count_bad};
 
+  assign any_request = status_request | status_clear_request;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       status_pending_q <= 4'd0;
-    end else if (status_request & ~send_status & (status_pending_q != 4'hF)) begin
+    end else if (any_request & ~send_status & (status_pending_q != 4'hF)) begin
       status_pending_q <= status_pending_q + 4'd1;
-    end else if (send_status & ~status_request) begin
+    end else if (send_status & ~any_request) begin
       status_pending_q <= status_pending_q - 4'd1;
     end
   end
 
+  // Request flags, 1 for a clear
+  // The flags shift one cycle after a send, so while status_sent_q is set
+  // the head is flag 1. A new request goes to its place after the shift,
+  // which is the count of waiting requests. With the queue full that place
+  // is past the waiting ones and is written again before it is read.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int i = 0; i < 16; i++) begin
+        status_flag_q[i] <= 1'b0;
+      end
+    end else if (any_request | status_sent_q) begin
+      for (int i = 0; i < 15; i++) begin
+        if (any_request & (status_pending_q == 4'(i))) begin
+          status_flag_q[i] <= status_clear_request;
+        end else if (status_sent_q) begin
+          status_flag_q[i] <= status_flag_q[i + 1];
+        end
+      end
+      if (any_request & (status_pending_q == 4'd15)) begin
+        status_flag_q[15] <= status_clear_request;
+      end
+    end
+  end
+
+  assign head_flag = status_sent_q ? status_flag_q[1] : status_flag_q[0];
+
+  // Sent and clearing beats
+  // The counters restart at the edge after a clearing beat is loaded, and
+  // no status beat is loaded at that edge, because it would carry the old
+  // counts.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_sent_q <= 1'b0;
+      clear_q <= 1'b0;
+    end else begin
+      status_sent_q <= send_status;
+      clear_q <= send_status & head_flag;
+    end
+  end
+
   // Load the pin register
   // A status beat goes ahead of queued beats, because its order against
   // burst beats is free. A beat pushed into an empty queue goes to the pin
   // register in the same cycle, so its entry is written and read at once.
   assign pin_free = ~tvalid_q | m_axis_tready;
-  assign send_status = pin_free & (status_pending_q != 4'd0);
+  assign send_status = pin_free & (status_pending_q != 4'd0) & ~clear_q;
   assign queue_empty = queue_count_q == '0;
   assign pop = pin_free & ~send_status & (~queue_empty | push);
 
@@ -211,7 +260,7 @@
         tvalid_q <= send_status | pop;
       end
       if (send_status) begin
-        tid_q <= 4'd0;
+        tid_q <= {3'd0, head_flag};
         tuser_q <= KIND_STATUS;
         tlast_q <= 1'b1;
       end else if (pop & queue_empty) begin
@@ -240,6 +289,7 @@
   assign trailer_carrier = trailer_carrier_q;
   assign trailer_push = push_trailer;
   assign credit_return = credit_return_q;
+  assign status_clear = clear_q;
   assign busy = (queue_count_q != '0) | desc_pending_q | trailer_pending_q | credit_return_q;
   assign m_axis_tvalid = tvalid_q;
   assign m_axis_tdata = tdata_q;
diff -ruN a/rtl/acq_plan.sv b/rtl/acq_plan.sv
--- a/rtl/acq_plan.sv
+++ b/rtl/acq_plan.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         gclk,
   input  logic         rst,
+  input  logic         status_clear,
   input  logic         ncr_ref,
   input  logic         entry_valid,
   input  logic [3:0]   entry_carrier,
@@ -87,6 +88,7 @@
   logic [4:0]  refused_increment;
   logic [12:0] refused_sum;
   logic [11:0] count_refused_q;
+  logic [4:0]  refused_step_q;
 
   // Step detect
   acq_sync u_ncr_sync (
@@ -310,6 +312,9 @@
   end
 
   // Hold the count while no refusal is pending
+  // A clear opens the control gate for its edge, and the count restarts
+  // from this cycle's refusals and the last cycle's, which the clearing
+  // beat did not carry.
   assign refused_event = (|late_q) | check_valid_q | (|late_total_q) | entry_refused_q;
 
   always_ff @(posedge gclk) begin
@@ -317,16 +322,33 @@
       late_total_q <= 5'd0;
       entry_refused_q <= 1'b0;
       count_refused_q <= 12'd0;
-    end else if (refused_event) begin
-      late_total_q <= late_total;
-      entry_refused_q <= check_refused;
-      count_refused_q <= refused_sum[11:0] | {12{refused_sum[12]}};
+    end else begin
+      if (refused_event) begin
+        late_total_q <= late_total;
+        entry_refused_q <= check_refused;
+      end
+      if (status_clear) begin
+        count_refused_q <= {7'd0, refused_step_q} + {7'd0, refused_increment};
+      end else if (refused_event) begin
+        count_refused_q <= refused_sum[11:0] | {12{refused_sum[12]}};
+      end
     end
   end
 
   assign refused_increment = late_total_q + {4'd0, entry_refused_q};
   assign refused_sum = {1'b0, count_refused_q} + {8'd0, refused_increment};
 
+  // Keep the last cycle's refusals for a clear
+  // This register is on the free-running clock, so it never holds a stale
+  // value while the control gate is closed.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      refused_step_q <= 5'd0;
+    end else begin
+      refused_step_q <= refused_increment;
+    end
+  end
+
   // Work present for the control gate
   // The queues, the check stage and the refusal count are clocked by the
   // control gate. A new entry wakes it through entry_valid at the top level.
diff -ruN a/rtl/lisboa_acq.sv b/rtl/lisboa_acq.sv
--- a/rtl/lisboa_acq.sv
+++ b/rtl/lisboa_acq.sv
@@ -83,6 +83,8 @@
   logic                   load_valid;
   logic [31:0]            load_value;
   logic                   status_request;
+  logic                   status_clear_request;
+  logic                   status_clear;
   logic [11:0]            count_bad;
   logic [11:0]            count_refused_plan;
   logic [11:0]            count_refused_coef;
@@ -274,7 +276,9 @@
     end
   end
 
-  assign ctl_enable = gate_rst | entry_valid | ctl_work_q;
+  // A counter clear opens the gate for the edge at which the plan's and
+  // the buffer's counters restart, also while the slice is idle.
+  assign ctl_enable = gate_rst | entry_valid | ctl_work_q | status_clear;
 
   acq_clock_gate u_gate_ctl (
     .clk       (clk),
@@ -303,35 +307,38 @@
   acq_config #(
     .CORR_SPAN (CORR_SPAN)
   ) u_config (
-    .clk                (clk),
-    .cfg_gclk           (cfg_gclk),
-    .rst                (rst),
-    .gate_rst           (gate_rst),
-    .config_valid       (config_valid),
-    .config_last        (config_last),
-    .config_data        (beat_data[95:0]),
-    .set_busy           (set_busy),
-    .cfg_enable         (cfg_enable),
-    .active_set         (active_set),
-    .coef_mf0           (coef_mf0),
-    .coef_mf1           (coef_mf1),
-    .coef_ref0          (coef_ref0),
-    .coef_ref1          (coef_ref1),
-    .entry_valid        (entry_valid),
-    .entry_carrier      (entry_carrier),
-    .entry_length       (entry_length),
-    .entry_tick         (entry_tick),
-    .load_valid         (load_valid),
-    .load_value         (load_value),
-    .status_request     (status_request),
-    .count_bad          (count_bad),
-    .count_refused_coef (count_refused_coef)
+    .clk                  (clk),
+    .cfg_gclk             (cfg_gclk),
+    .rst                  (rst),
+    .gate_rst             (gate_rst),
+    .status_clear         (status_clear),
+    .config_valid         (config_valid),
+    .config_last          (config_last),
+    .config_data          (beat_data[95:0]),
+    .set_busy             (set_busy),
+    .cfg_enable           (cfg_enable),
+    .active_set           (active_set),
+    .coef_mf0             (coef_mf0),
+    .coef_mf1             (coef_mf1),
+    .coef_ref0            (coef_ref0),
+    .coef_ref1            (coef_ref1),
+    .entry_valid          (entry_valid),
+    .entry_carrier        (entry_carrier),
+    .entry_length         (entry_length),
+    .entry_tick           (entry_tick),
+    .load_valid           (load_valid),
+    .load_value           (load_value),
+    .status_request       (status_request),
+    .status_clear_request (status_clear_request),
+    .count_bad            (count_bad),
+    .count_refused_coef   (count_refused_coef)
   );
 
   acq_plan u_plan (
     .clk                (clk),
     .gclk               (ctl_gclk),
     .rst                (rst),
+    .status_clear       (status_clear),
     .ncr_ref            (ncr_ref),
     .entry_valid        (entry_valid),
     .entry_carrier      (entry_carrier),
@@ -356,6 +363,7 @@
     .wr_gclk          (wr_gclk),
     .rst              (rst),
     .gate_rst         (gate_rst),
+    .status_clear     (status_clear),
     .scan_en          (scan_en),
     .sample_valid     (sample_valid),
     .sample_carrier   (sample_carrier),
@@ -625,35 +633,37 @@
   acq_output #(
     .OUTPUT_DEPTH (OUTPUT_DEPTH)
   ) u_output (
-    .clk                (clk),
-    .gclk               (dp_gclk),
-    .rst                (rst),
-    .desc_accept        (desc_accept),
-    .desc_carrier       (seg_carrier),
-    .desc_data          (seg_descriptor),
-    .desc_busy          (desc_busy),
-    .sym_valid          (sym_valid),
-    .sym_data           (sym_data),
-    .sym_carrier        (sym_carrier),
-    .sym_end            (sym_end),
-    .trailer_carrier    (trailer_carrier),
-    .trailer_beat       (trailer_beat),
-    .trailer_ready      (trailer_ready),
-    .trailer_push       (trailer_push),
-    .status_request     (status_request),
-    .count_bad          (count_bad),
-    .count_refused_plan (count_refused_plan),
-    .count_refused_coef (count_refused_coef),
-    .count_dropped      (count_dropped),
-    .slot_count         (slot_count),
-    .credit_return      (credit_return),
-    .busy               (output_busy),
-    .m_axis_tvalid      (m_axis_tvalid),
-    .m_axis_tready      (m_axis_tready),
-    .m_axis_tdata       (m_axis_tdata),
-    .m_axis_tid         (m_axis_tid),
-    .m_axis_tuser       (m_axis_tuser),
-    .m_axis_tlast       (m_axis_tlast)
+    .clk                  (clk),
+    .gclk                 (dp_gclk),
+    .rst                  (rst),
+    .desc_accept          (desc_accept),
+    .desc_carrier         (seg_carrier),
+    .desc_data            (seg_descriptor),
+    .desc_busy            (desc_busy),
+    .sym_valid            (sym_valid),
+    .sym_data             (sym_data),
+    .sym_carrier          (sym_carrier),
+    .sym_end              (sym_end),
+    .trailer_carrier      (trailer_carrier),
+    .trailer_beat         (trailer_beat),
+    .trailer_ready        (trailer_ready),
+    .trailer_push         (trailer_push),
+    .status_request       (status_request),
+    .status_clear_request (status_clear_request),
+    .status_clear         (status_clear),
+    .count_bad            (count_bad),
+    .count_refused_plan   (count_refused_plan),
+    .count_refused_coef   (count_refused_coef),
+    .count_dropped        (count_dropped),
+    .slot_count           (slot_count),
+    .credit_return        (credit_return),
+    .busy                 (output_busy),
+    .m_axis_tvalid        (m_axis_tvalid),
+    .m_axis_tready        (m_axis_tready),
+    .m_axis_tdata         (m_axis_tdata),
+    .m_axis_tid           (m_axis_tid),
+    .m_axis_tuser         (m_axis_tuser),
+    .m_axis_tlast         (m_axis_tlast)
   );
 
   assign scan_out = 16'd0;
