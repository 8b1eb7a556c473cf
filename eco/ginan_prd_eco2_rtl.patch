diff -ruN a/rtl/ginan_prd.sv b/rtl/ginan_prd.sv
--- a/rtl/ginan_prd.sv
+++ b/rtl/ginan_prd.sv
@@ -101,6 +101,7 @@
   logic [47:0]       detection_word;
   logic              end_push;
   logic [47:0]       end_word;
+  logic              end_arm_refused;
   logic              end_space;
 
   // partition ports, top side
@@ -472,6 +473,7 @@
     .detection_dropped   (detection_dropped),
     .end_push            (end_push),
     .end_word            (end_word),
+    .end_arm_refused     (end_arm_refused),
     .end_space           (end_space)
   );
 
@@ -483,6 +485,7 @@
     .detection_word   (detection_word),
     .end_push         (end_push),
     .end_word         (end_word),
+    .end_arm_refused  (end_arm_refused),
     .detection_dropped(detection_dropped),
     .end_space        (end_space),
     .rpt_valid        (rpt_valid),
diff -ruN a/rtl/prd_report_queue.sv b/rtl/prd_report_queue.sv
--- a/rtl/prd_report_queue.sv
+++ b/rtl/prd_report_queue.sv
@@ -9,6 +9,7 @@
   input  logic [47:0] detection_word,
   input  logic        end_push,
   input  logic [47:0] end_word,
+  input  logic        end_arm_refused,
   output logic        detection_dropped,
   output logic        end_space,
   output logic        rpt_valid,
@@ -30,7 +31,8 @@
   assign pop = occupied[0] & rpt_ready;
   assign detection_dropped = detection_push & occupied[DEPTH-2];
   assign push = (detection_push & ~occupied[DEPTH-2]) | (end_push & ~occupied[DEPTH-1]);
-  assign push_word = end_push ? end_word : detection_word;
+  // End report bit 38 is the scheduler's refused-arm flag, taken in the push cycle itself
+  assign push_word = end_push ? {end_word[47:39], end_arm_refused, end_word[37:0]} : detection_word;
   assign end_space = ~occupied[DEPTH-1];
   assign rpt_valid = occupied[0];
   assign rpt_data = entry[0];
diff -ruN a/rtl/prd_scheduler.sv b/rtl/prd_scheduler.sv
--- a/rtl/prd_scheduler.sv
+++ b/rtl/prd_scheduler.sv
@@ -49,7 +49,9 @@
   input  logic               detection_pushed,
   input  logic               detection_dropped,
   output logic               end_push,
+  (* keep *)
   output logic [47:0]        end_word,
+  output logic               end_arm_refused,
   input  logic               end_space
 );
 
@@ -391,6 +393,23 @@
     end
   end
 
+  // Refused arms of the running occasion. The flag holds the refusals of earlier cycles, and the end report takes
+  // it together with this cycle's refusal, so an arm refused in the cycle of end_push is reported too. The counter
+  // clock runs in every cycle in which the flag can be set (running) or cleared (an accepted arm).
+  logic arm_refused_seen;
+
+  always_ff @(posedge counter_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      arm_refused_seen <= 1'b0;
+    end else if (arm_accept) begin
+      arm_refused_seen <= 1'b0;
+    end else if (arm_pending && running) begin
+      arm_refused_seen <= 1'b1;
+    end
+  end
+
+  assign end_arm_refused = arm_refused_seen | (arm_pending & running);
+
   // With no occasion running, timeout_event, end_push and the start pipeline are already low, so the registers
   // that are written in every cycle hold while the counter clock is stopped.
   always_ff @(posedge counter_clk or negedge rst_n) begin
@@ -499,6 +518,7 @@
                    !running && !(arm_pending && configuration_valid)
                    |=> $stable({ending, timed_out, dropped_seen, detections, occasion_number, repetitions_begun,
                                 repetitions_done, settle_count, ctl_capture_enable, ctl_clock_enable, end_word,
+                                arm_refused_seen,
                                 open_half, antenna_half, pending, pending_half, issue_half, slot, timeout_count,
                                 ctl_root_slot, ctl_root_inverse, ctl_first_repetition, ctl_buffer_select,
                                 root_repetition, root_last, root_last_repetition}))
