deliberate test bug: takes the end-window fix out of the patched copy of the scheduler, which must fail the bench

--- a/rtl/prd_scheduler.sv
+++ b/rtl/prd_scheduler.sv
@@ -400,25 +400,20 @@
           ending <= 1'b1;
         end
 
-        // The partitions stop taking subcarriers as soon as the occasion has drained, and an error still in
-        // the port registers goes into the end report directly, so every error that they flag reaches it.
-        if (drained) begin
-          ctl_capture_enable <= 1'b0;
-        end
-
         if (drained && settle_count != SETTLE_CYCLES) begin
           settle_count <= settle_count + 3'd1;
         end
 
         if (drained && settle_count == SETTLE_CYCLES && end_space && !end_push) begin
           end_push <= 1'b1;
-          end_word <= {2'b10, repetitions_begun, timed_out, input_error_seen | (|input_error), dropped_seen, 1'b0,
+          end_word <= {2'b10, repetitions_begun, timed_out, input_error_seen, dropped_seen, 1'b0,
                        detections, 14'd0, occasion_number};
         end
 
         if (end_push) begin
           running <= 1'b0;
           ctl_clock_enable <= 1'b0;
+          ctl_capture_enable <= 1'b0;
         end
       end
     end
