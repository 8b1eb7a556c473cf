diff -ruN a/model/ginan_model.py b/model/ginan_model.py
--- a/model/ginan_model.py
+++ b/model/ginan_model.py
@@ -305,9 +305,9 @@
     return (DETECTION_KIND << 46) | (repetition << 42) | (slot << 38) | (b << 30) | statistic
 
 
-def end_report(repetitions, timeout, input_error, dropped, detections, occasion):
+def end_report(repetitions, timeout, input_error, dropped, detections, occasion, arm_refused=False):
     return ((END_KIND << 46) | (repetitions << 42) | (int(timeout) << 41)
-            | (int(input_error) << 40) | (int(dropped) << 39)
+            | (int(input_error) << 40) | (int(dropped) << 39) | (int(arm_refused) << 38)
             | (min(detections, 255) << 30) | (occasion & 0xFFFF))
 
 
@@ -319,7 +319,8 @@
                 "statistic": word & ((1 << 30) - 1)}
     return {"kind": "end", "repetitions": (word >> 42) & 0xF,
             "timeout": (word >> 41) & 1, "input_error": (word >> 40) & 1,
-            "dropped": (word >> 39) & 1, "detections": (word >> 30) & 0xFF,
+            "dropped": (word >> 39) & 1, "arm_refused": (word >> 38) & 1,
+            "detections": (word >> 30) & 0xFF,
             "occasion": word & 0xFFFF}
 
 
@@ -518,6 +519,7 @@
         self.repetition_roots = 0
         self.occasion_number = 0
         self.armed = None
+        self.arm_refused = False
         self.trace = []
         self.stream_log = []
 
@@ -565,11 +567,23 @@
         return "error", 0
 
     def arm(self):
+        """Accepts or refuses an arm.
+
+        An occasion runs from its accepted arm until its end report is
+        queued, so an arm in the cycle of that push is refused too and counts
+        in the end report, and an arm one cycle later is accepted. An arm
+        refused for its configuration alone counts nowhere but in STATUS.
+        """
         configuration = Configuration.from_registers(self.registers)
-        if self.armed is not None or configuration.arm_refusal():
+        if self.armed is not None:
+            self.status |= STATUS_ARM_REFUSED
+            self.arm_refused = True
+            return False
+        if configuration.arm_refusal():
             self.status |= STATUS_ARM_REFUSED
             return False
         self.armed = configuration
+        self.arm_refused = False
         self.occasion_number = (self.occasion_number + 1) & 0xFFFF
         self.root_interval = 0
         self.repetition_roots = 0
@@ -577,7 +591,7 @@
 
     # occasion
 
-    def run(self, stream, consumer_ready=True, late_repetitions=0):
+    def run(self, stream, consumer_ready=True, late_repetitions=0, at_push=None):
         """Feeds stream repetitions to the armed occasion.
 
         stream is a list of repetitions, each a list of four Burst, sent one
@@ -598,6 +612,9 @@
         many stream repetitions after the last processed one arrive before
         that stop, since it hangs on cycles the model leaves out. They count
         for input errors only, and later ones are ignored.
+
+        at_push, if given, is called in the cycle in which the end report is
+        queued, while the occasion still runs, for example with an arm.
         """
         configuration = self.armed
         if configuration is None:
@@ -705,8 +722,10 @@
 
         # a stream that ends early runs into the timeout
         timeout = timeout or processed < configuration.repetitions
+        if at_push is not None:
+            at_push()
         reports.append(end_report(processed, timeout, input_error, dropped,
-                                  detections, self.occasion_number))
+                                  detections, self.occasion_number, self.arm_refused))
         if input_error:
             self.status |= STATUS_INPUT_ERROR
         if dropped:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -333,3 +333,99 @@
             noise_sum, k == 0)
         assert repetition[1] == (noise_sum, wrap_power, powers)
         assert wrap_power == powers[255]
+
+
+# Refused arms in the end report
+
+def short_armed_model():
+    model = g.GinanPrd()
+    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
+        model.write(address, value)
+    assert model.arm()
+    return model
+
+
+def short_stream():
+    return g.make_stream([], 1, 24, 81)
+
+
+def test_end_report_flags_an_arm_during_its_occasion():
+    quiet = short_armed_model()
+    plain = quiet.run(short_stream())
+    assert g.decode_report(plain[-1])["arm_refused"] == 0
+    assert quiet.read(g.ADDRESS_STATUS) == ("done", 0)
+
+    model = short_armed_model()
+    assert not model.arm()
+    assert not model.arm()
+    flagged = model.run(short_stream())
+    assert flagged[:-1] == plain[:-1]
+    assert flagged[-1] == plain[-1] | (1 << 38)
+    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)
+
+
+def test_clearing_status_during_the_occasion_keeps_the_flag():
+    model = short_armed_model()
+    assert not model.arm()
+    model.write(g.ADDRESS_STATUS, g.STATUS_ARM_REFUSED)
+    end = g.decode_report(model.run(short_stream())[-1])
+    assert end["arm_refused"] == 1
+    assert model.read(g.ADDRESS_STATUS) == ("done", 0)
+
+
+def test_arm_in_the_push_cycle_is_flagged_and_the_next_is_accepted():
+    model = short_armed_model()
+    outcomes = []
+    end = g.decode_report(model.run(short_stream(), at_push=lambda: outcomes.append(model.arm()))[-1])
+    assert outcomes == [False]
+    assert end["arm_refused"] == 1
+    assert end["occasion"] == 1
+
+    assert model.arm()
+    end = g.decode_report(model.run(short_stream())[-1])
+    assert end["arm_refused"] == 0
+    assert end["occasion"] == 2
+
+
+def test_accepted_arm_clears_the_flag():
+    model = short_armed_model()
+    assert not model.arm()
+    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 1
+    assert model.arm()
+    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 0
+
+
+def test_core_reset_clears_the_flag():
+    model = short_armed_model()
+    assert not model.arm()
+    model.core_reset()
+    assert not model.arm_refused
+    assert model.read(g.ADDRESS_STATUS) == ("done", 0)
+    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
+        model.write(address, value)
+    assert model.arm()
+    end = g.decode_report(model.run(short_stream())[-1])
+    assert end["arm_refused"] == 0
+    assert end["occasion"] == 1
+
+
+def test_out_of_range_arm_counts_only_during_an_occasion():
+    model = g.GinanPrd()
+    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
+        model.write(address, value)
+    model.write(g.ADDRESS_ROOTS, 0)
+    assert not model.arm()
+    assert not model.arm_refused
+    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)
+    model.write(g.ADDRESS_ROOTS, 1)
+    assert model.arm()
+    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 0
+
+    model.write(g.ADDRESS_STATUS, g.STATUS_ARM_REFUSED)
+    assert model.arm()
+    model.write(g.ADDRESS_ROOTS, 0)
+    assert not model.arm()
+    model.write(g.ADDRESS_ROOTS, 1)
+    end = g.decode_report(model.run(short_stream())[-1])
+    assert end["arm_refused"] == 1
+    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)
diff -ruN a/tb/ginan_prd_tb.sv b/tb/ginan_prd_tb.sv
--- a/tb/ginan_prd_tb.sv
+++ b/tb/ginan_prd_tb.sv
@@ -256,9 +256,13 @@
     arm_refused_expected = 1'b0;
   endtask
 
+  // Bit 38 is 1 when some arm was refused because the occasion was running. These runs arm during an occasion:
+  // ring_reset, two_occasions, registers (timeout occasion 1), end_window_held (occasion 17), end_window_arm
+  // (every lead from PUSH_ARM_LEAD up) and end_window_refusals.
   function automatic logic [47:0] end_report_word(input int repetitions, input bit timeout, input bit input_error,
-                                                   input bit dropped, input int detections, input int occasion);
-    return {2'b10, 4'(repetitions), timeout, input_error, dropped, 1'b0, 8'(detections), 14'h0, 16'(occasion)};
+                                                   input bit dropped, input bit arm_refused, input int detections,
+                                                   input int occasion);
+    return {2'b10, 4'(repetitions), timeout, input_error, dropped, arm_refused, 8'(detections), 14'h0, 16'(occasion)};
   endfunction
 
   // Report port
@@ -276,6 +280,7 @@
   bit          ready_run_value = 1'b0;
   longint      ready_pulse_cycle = 0;
   longint      arrival_cycle [REPORT_LINES];
+  int          arm_refused_reports = 0;
   bit          core_reset_at_posedge = 1'b0;
   bit          power_on_done = 1'b0;
 
@@ -346,6 +351,8 @@
       wanted = expected_reports.pop_front();
       if (word !== wanted) begin
         fail($sformatf("report %0d: expected %012h, got %012h at cycle %0d", report_index, wanted, word, core_cycle));
+      end else if (wanted[47:46] == 2'b10 && wanted[38]) begin
+        arm_refused_reports++;
       end
     end
     report_index++;
@@ -750,10 +757,28 @@
     load_case_files(name, 1'b1, needs_stream, needs_expected, needs_expected_registers);
   endtask
 
+  // The bench runs from the project's root, also as the patched copy below build/, whose cases differ from the
+  // root's. So it reads the cases of its own tree, the parent of this file's folder.
+  function automatic string tree_root();
+    string source;
+    int    slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int index = source.len() - 1; index >= 0; index--) begin
+      if (source.getc(index) == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return source.substr(0, index);
+        end
+      end
+    end
+    return slashes == 1 ? "" : "../";
+  endfunction
+
   task automatic load_case_files(input string name, input bit needs_registers, input bit needs_stream, input bit needs_expected,
                                  input bit needs_expected_registers);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {tree_root(), "tests/cases/", name, "/"};
     register_count = 0;
     register_groups = 0;
     expected_register_count = 0;
@@ -788,7 +813,7 @@
       fail({"no reports read from ", folder, "expected.hex"});
     end
     $display("case %s: %0d register writes, %0d repetitions, %0d reports, %0d register checks",
-             name, register_count, stream_repetitions, case_reports.size(), expected_register_count);
+             folder, register_count, stream_repetitions, case_reports.size(), expected_register_count);
   endtask
 
   task automatic write_register_group(input int group);
@@ -1454,7 +1479,8 @@
 
   // Three ring resets of the shortest length during the occasion: one cuts a frame before its eighth byte,
   // one comes as a frame begins, and one while a write crosses to the core. The node stays in reset for two
-  // more ring edges after each, so a frame whose first bytes arrive then is dropped whole.
+  // more ring edges after each, so a frame whose first bytes arrive then is dropped whole. An arm refused
+  // before them must still show in the end report.
   task automatic run_ring_reset();
     logic [7:0]  bytes [8];
     logic [7:0]  status;
@@ -1478,6 +1504,10 @@
     fork
       stream_case(0, stream_repetitions);
       begin
+        phase = "arm during the occasion";
+        register_write(REGISTER_CONTROL, 32'h1);
+        check_register(REGISTER_STATUS, 32'h3, "arm during the occasion");
+        arm_refused_expected = 1'b1;
         while (symbols_started < 2) begin
           @(negedge clk);
         end
@@ -1599,7 +1629,7 @@
         words.push_back(case_reports[index]);
       end
     end
-    third_end = end_report_word(int'(case_end[45:42]), case_end[41], case_end[40], lost > 0, kept, 3);
+    third_end = end_report_word(int'(case_end[45:42]), case_end[41], case_end[40], lost > 0, 1'b0, kept, 3);
     words.push_back(third_end);
     words[case_reports.size() - 1][15:0] = 16'd2;
     expect_reports(words);
@@ -1915,7 +1945,7 @@
     logic [47:0] words [$];
     int          count;
     longint      complete_cycle;
-    words.push_back(end_report_word(repetitions, 1'b0, !clean, 1'b0, 0, occasion));
+    words.push_back(end_report_word(repetitions, 1'b0, !clean, 1'b0, 1'b0, 0, occasion));
     expect_reports(words);
     arm_occasion();
     complete_cycle = 0;
@@ -1938,7 +1968,7 @@
     wait_for_reports(20000);
     end_delay = last_report_cycle - complete_cycle;
     quiet_period(100);
-    check_after_occasion(end_report_word(repetitions, 1'b0, !clean, 1'b0, 0, occasion));
+    check_after_occasion(end_report_word(repetitions, 1'b0, !clean, 1'b0, 1'b0, 0, occasion));
   endtask
 
   // Antenna 0 alone restarts after eleven subcarriers, while the others complete the first repetition.
@@ -1946,7 +1976,7 @@
   task automatic short_start_occasion(input int occasion);
     logic [47:0] words [$];
     int          count;
-    words.push_back(end_report_word(2, 1'b0, 1'b1, 1'b0, 0, occasion));
+    words.push_back(end_report_word(2, 1'b0, 1'b1, 1'b0, 1'b0, 0, occasion));
     expect_reports(words);
     arm_occasion();
     for (int repetition = 0; repetition < 2; repetition++) begin
@@ -1976,7 +2006,7 @@
     logic [47:0] words [$];
     int          cycles;
     cycles = int'(shadow[REGISTER_SYMBOL_CYCLES][12:0]);
-    words.push_back(end_report_word(0, 1'b1, with_errors, 1'b0, 0, occasion));
+    words.push_back(end_report_word(0, 1'b1, with_errors, 1'b0, with_errors, 0, occasion));
     expect_reports(words);
     arm_cycle = core_cycle;
     arm_occasion();
@@ -2003,7 +2033,7 @@
       register_write(REGISTER_STATUS, 32'h2);
       arm_refused_expected = 1'b0;
     end
-    check_after_occasion(end_report_word(0, 1'b1, with_errors, 1'b0, 0, occasion));
+    check_after_occasion(end_report_word(0, 1'b1, with_errors, 1'b0, with_errors, 0, occasion));
     check_register(REGISTER_ROOT_INTERVAL, 32'h0, "ROOT_INTERVAL after an occasion with no repetition");
     check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS after an occasion with no repetition");
   endtask
@@ -2245,6 +2275,10 @@
   // leads of the arms in end_window_arm, in cycles before the end report
   localparam int ARM_LEAD_MOST = 14;
 
+  // Lead of the arm that is decided in the cycle of the end report's push, which is refused and must show in
+  // that report, as measured on release 1.3. An arm one cycle later is accepted.
+  localparam int PUSH_ARM_LEAD = 6;
+
   // rise of rpt_valid, for runs that hold rpt_ready low
   longint rpt_rise_cycle = 0;
   logic   rpt_valid_before = 1'b0;
@@ -2350,7 +2384,7 @@
     int          idle_reads;
     bit          flagged;
     flagged = lead != NEVER && lead >= CAPTURE_STOP_LEAD;
-    end_word = end_report_word(1, timeout, flagged, 1'b0, 0, occasion);
+    end_word = end_report_word(1, timeout, flagged, 1'b0, 1'b0, 0, occasion);
     words.push_back(end_word);
     expect_reports(words);
     if (arm) begin
@@ -2467,8 +2501,10 @@
   endtask
 
   // Occasion on a full queue. Its end report waits while errors keep arriving, from the first cycle after the
-  // stop, and one error comes on the last cycle taken when with_error is set. One pop lets the end report in.
-  task automatic held_occasion_on_full_queue(input int occasion, input bit with_error, input bit release_all);
+  // stop, and one error comes on the last cycle taken when with_error is set, and an arm while it waits when
+  // with_arm is set. One pop lets the end report in.
+  task automatic held_occasion_on_full_queue(input int occasion, input bit with_error, input bit with_arm,
+                                             input bit release_all);
     logic [31:0] status;
     longint      first;
     longint      rise;
@@ -2479,14 +2515,18 @@
     first = core_cycle + 20;
     rise = first + 138 + SHORT_END_DELAY;
     fork
-      short_stream(first, rise + 1500, with_error ? rise - CAPTURE_STOP_LEAD : NEVER, occasion % 4,
-                   rise - CAPTURE_STOP_LEAD + 1, rise + 1500);
+      short_stream(first, rise + 1800, with_error ? rise - CAPTURE_STOP_LEAD : NEVER, occasion % 4,
+                   rise - CAPTURE_STOP_LEAD + 1, rise + 1800);
       begin
         wait_for_cycle(rise + 300);
         register_read(REGISTER_STATUS, status);
         if (status !== {29'h0, with_error, 2'b01}) begin
           fail($sformatf("STATUS reads %h while the end report of occasion %0d waits", status, occasion));
         end
+        if (with_arm) begin
+          register_write(REGISTER_CONTROL, 32'h1);
+          check_register(REGISTER_STATUS, {29'h0, with_error, 2'b11}, "arm while the end report waits");
+        end
         if (release_all) begin
           ready_mode = READY_RANDOM;
           wait_for_reports(4000);
@@ -2501,12 +2541,12 @@
         while (status[0] === 1'b1 && core_cycle < limit) begin
           register_read(REGISTER_STATUS, status);
         end
-        if (status !== {29'h0, with_error, 2'b00}) begin
+        if (status !== {29'h0, with_error, with_arm, 1'b0}) begin
           fail($sformatf("STATUS reads %h after occasion %0d left the full queue", status, occasion));
         end
         register_write(REGISTER_STATUS, STICKY_BITS);
         check_register(REGISTER_STATUS, 32'h0, "STATUS cleared while errors arrive after the end report");
-        if (core_cycle > rise + 1400) begin
+        if (core_cycle > rise + 1700) begin
           fail("bench: the errors stopped before the checks after the end report");
         end
       end
@@ -2514,13 +2554,14 @@
   endtask
 
   // Sixteen clean occasions with rpt_ready low fill the queue with their end reports. Two more follow, whose
-  // end reports wait: one with an error on the last cycle taken and one with errors only after the stop.
+  // end reports wait: one with an error on the last cycle taken and an arm, and one with errors only after the
+  // stop.
   task automatic run_end_window_held();
     logic [47:0] words [$];
     ready_mode = READY_LOW;
     configure_short(1);
     for (int occasion = 1; occasion <= 18; occasion++) begin
-      words.push_back(end_report_word(1, 1'b0, occasion == 17, 1'b0, 0, occasion));
+      words.push_back(end_report_word(1, 1'b0, occasion == 17, 1'b0, occasion == 17, 0, occasion));
     end
     expect_reports(words);
     for (int occasion = 1; occasion <= 16; occasion++) begin
@@ -2530,7 +2571,7 @@
       fail($sformatf("with rpt_ready low, rpt_valid is %b and %0d reports were taken", rpt_valid, report_index));
     end
     for (int occasion = 17; occasion <= 18; occasion++) begin
-      held_occasion_on_full_queue(occasion, occasion == 17, occasion == 18);
+      held_occasion_on_full_queue(occasion, occasion == 17, occasion == 17, occasion == 18);
       if (occasion == 17 && report_index != 1) begin
         fail($sformatf("%0d reports taken after one pop", report_index));
       end
@@ -2540,10 +2581,32 @@
     checks_completed = errors == 0;
   endtask
 
+  // Arms during the occasion ahead of the end-window arm, the second one refused for its configuration too.
+  // STATUS.ARM_REFUSED is cleared at once, which must leave the end report's flag set.
+  localparam int EARLY_ARM_NONE = 0;
+  localparam int EARLY_ARM = 1;
+  localparam int EARLY_ARM_OUT_OF_RANGE = 2;
+
+  task automatic arm_during_occasion(input int kind);
+    phase = kind == EARLY_ARM_OUT_OF_RANGE ? "arm during the occasion with ROOTS = 0" : "arm during the occasion";
+    if (kind == EARLY_ARM_OUT_OF_RANGE) begin
+      register_write(REGISTER_ROOTS, 32'd0);
+    end
+    register_write(REGISTER_CONTROL, 32'h1);
+    check_register(REGISTER_STATUS, 32'h3, phase);
+    if (kind == EARLY_ARM_OUT_OF_RANGE) begin
+      register_write(REGISTER_ROOTS, 32'd1);
+    end
+    register_write(REGISTER_STATUS, 32'h2);
+    check_register(REGISTER_STATUS, 32'h1, "ARM_REFUSED cleared during the occasion");
+  endtask
+
   // An arm whose eighth byte is taken on a ring edge lead cycles before the end report of the running short
-  // occasion. The ring edge lies over 1.5 ns from every rising edge of clk, so that the arm crosses to the
-  // core in a known cycle.
-  task automatic arm_before_end_report(input int occasion, input int lead, input longint end_delay, output bit accepted);
+  // occasion, after an early arm of the given kind. The ring edge lies over 1.5 ns from every rising edge of
+  // clk, so that the arm crosses to the core in a known cycle. A negative lead sends no arm at the end, and
+  // the end report then rises PUSH_ARM_LEAD cycles after that ring edge.
+  task automatic arm_before_end_report(input int occasion, input int lead, input int early_arm, input longint end_delay,
+                                       output bit accepted);
     logic [47:0] words [$];
     logic [31:0] status;
     logic [7:0]  frame_status;
@@ -2555,7 +2618,9 @@
     longint      frame_first;
     realtime     gap;
     bit          placed;
-    words.push_back(end_report_word(1, 1'b0, 1'b0, 1'b0, 0, occasion));
+    bit          flagged;
+    flagged = early_arm != EARLY_ARM_NONE || lead >= PUSH_ARM_LEAD;
+    words.push_back(end_report_word(1, 1'b0, 1'b0, 1'b0, flagged, 0, occasion));
     expect_reports(words);
     phase = $sformatf("arm %0d cycles before the end report of occasion %0d", lead, occasion);
     @(negedge ring_clk);
@@ -2570,21 +2635,30 @@
         edge_number++;
       end
     end
-    rise = core_edge + lead;
+    rise = core_edge + (lead >= 0 ? lead : PUSH_ARM_LEAD);
     first = rise - end_delay - 138;
     fork
       short_stream(first, rise + 8, NEVER, 0, NEVER, NEVER);
       begin
-        while (ring_edge < edge_number - 9) begin
-          @(negedge ring_clk);
-        end
-        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, 8, frame_first);
-        ring_collect(frame_first, frame_status, data);
-        if (frame_first + 7 != edge_number) begin
-          fail($sformatf("bench: the arm's eighth byte came on ring edge %0d, planned %0d", frame_first + 7, edge_number));
+        if (early_arm != EARLY_ARM_NONE) begin
+          arm_during_occasion(early_arm);
+          if (ring_edge >= edge_number - 9) begin
+            fail($sformatf("bench: the early arm of occasion %0d ended on ring edge %0d, after the end-window arm's start", occasion, ring_edge));
+          end
+          phase = $sformatf("arm %0d cycles before the end report of occasion %0d", lead, occasion);
         end
-        if (frame_status !== STATUS_DONE) begin
-          fail($sformatf("arm %0d cycles before the end report answered status %h", lead, frame_status));
+        if (lead >= 0) begin
+          while (ring_edge < edge_number - 9) begin
+            @(negedge ring_clk);
+          end
+          ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, 8, frame_first);
+          ring_collect(frame_first, frame_status, data);
+          if (frame_first + 7 != edge_number) begin
+            fail($sformatf("bench: the arm's eighth byte came on ring edge %0d, planned %0d", frame_first + 7, edge_number));
+          end
+          if (frame_status !== STATUS_DONE) begin
+            fail($sformatf("arm %0d cycles before the end report answered status %h", lead, frame_status));
+          end
         end
       end
     join
@@ -2594,7 +2668,11 @@
     end
     register_read(REGISTER_STATUS, status);
     accepted = status[0] === 1'b1;
-    if (accepted) begin
+    if (lead < 0) begin
+      if (status !== 32'h0) begin
+        fail($sformatf("STATUS reads %h after occasion %0d, which had no arm at its end", status, occasion));
+      end
+    end else if (accepted) begin
       if (status !== 32'h1) begin
         fail($sformatf("STATUS reads %h after the arm %0d cycles before the end report was accepted", status, lead));
       end
@@ -2606,12 +2684,19 @@
       check_register(REGISTER_REPETITION_ROOTS, 32'h1, "REPETITION_ROOTS after a refused arm");
       register_write(REGISTER_STATUS, 32'h2);
     end
+
+    // the flag against the arm's outcome as STATUS shows it
+    if (early_arm == EARLY_ARM_NONE && lead >= 0 && last_report_word[38] !== !accepted) begin
+      fail($sformatf("end report of occasion %0d has bit 38 at %b, and the arm %0d cycles before it was %s",
+                     occasion, last_report_word[38], lead, accepted ? "accepted" : "refused"));
+    end
   endtask
 
   // Arms at every lead from the cycle of the end report's rise up to ARM_LEAD_MOST cycles before it. The
-  // outcome must turn once, from accepted to refused, where RUNNING falls. The refused leads just above that
-  // are the arms that arrive in the end window. An accepted arm starts the occasion of the next lead, and the
-  // last lead's arm is refused, so no occasion is left running.
+  // outcome must turn once, from accepted to refused, where RUNNING falls, and each end report's bit 38 must
+  // say whether its arm was refused. The refused leads just above the turn are the arms that arrive in the
+  // end window, the lowest one in the push cycle itself. An accepted arm starts the occasion of the next lead,
+  // and the last lead's arm is refused, so no occasion is left running.
   task automatic run_end_window_arm();
     longint end_delay;
     bit     accepted [ARM_LEAD_MOST + 1];
@@ -2630,7 +2715,7 @@
         check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
         arm_occasion();
       end
-      arm_before_end_report(occasion, lead, end_delay, accepted[lead]);
+      arm_before_end_report(occasion, lead, EARLY_ARM_NONE, end_delay, accepted[lead]);
       running_occasion = accepted[lead];
       occasion++;
     end
@@ -2655,7 +2740,75 @@
       if (first_refused + CAPTURE_STOP_LEAD + 1 > ARM_LEAD_MOST || first_refused < 3) begin
         fail($sformatf("bench: the arms turn at lead %0d, too near the end of the sweep", first_refused));
       end
+      if (first_refused != PUSH_ARM_LEAD) begin
+        fail($sformatf("the arms turn at lead %0d, but the arm in the push cycle has lead %0d", first_refused, PUSH_ARM_LEAD));
+      end
+    end
+    checks_completed = errors == 0;
+  endtask
+
+  // Refusals that the sweep leaves out, each counted in its own occasion's end report or in none. An arm
+  // refused early, then the first arm after the push, whose occasion follows back to back and ends with the
+  // flag at 0. An arm refused while idle for its configuration, which no end report counts, and one refused
+  // during an occasion with the configuration out of range, which counts. Last an arm refused early and a core
+  // reset of the shortest length while the repetition is processed, released under an arm on the first ring
+  // edge served, whose occasion ends on the timeout with the flag at 0.
+  task automatic run_end_window_refusals();
+    longint      end_delay;
+    bit          accepted;
+    logic [7:0]  status;
+    logic [31:0] data;
+    logic [47:0] words [$];
+    longint      first;
+    ready_mode = READY_ALWAYS;
+    configure_short(1);
+    end_delay = SHORT_END_DELAY;
+
+    check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
+    arm_occasion();
+    arm_before_end_report(1, PUSH_ARM_LEAD - 1, EARLY_ARM, end_delay, accepted);
+    if (!accepted) begin
+      fail($sformatf("the arm %0d cycles before the end report, one cycle after the push, was refused", PUSH_ARM_LEAD - 1));
+      return;
+    end
+    arm_before_end_report(2, -1, EARLY_ARM_NONE, end_delay, accepted);
+
+    phase = "arm refused while idle with ROOTS = 0";
+    register_write(REGISTER_ROOTS, 32'd0);
+    expect_arm_refused("ROOTS = 0, no occasion running");
+    register_write(REGISTER_ROOTS, 32'd1);
+    arm_occasion();
+    arm_before_end_report(3, -1, EARLY_ARM_NONE, end_delay, accepted);
+    arm_occasion();
+    arm_before_end_report(4, -1, EARLY_ARM_OUT_OF_RANGE, end_delay, accepted);
+
+    expect_reports(words);
+    arm_occasion();
+    first = core_cycle + 20;
+    fork
+      short_stream(first, first + 139, NEVER, 0, NEVER, NEVER);
+      begin
+        arm_during_occasion(EARLY_ARM);
+        phase = "core reset after a refused arm, released under an arm";
+        release_under_frame(3, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
+        $display("core reset left %0d cycles after the 139th subcarrier of the occasion it cut", release_cycle - (first + 138));
+        if (release_cycle > first + 138 + SHORT_END_DELAY - 100) begin
+          fail("bench: the core reset came too near the end report of the occasion it cuts");
+        end
+      end
+    join
+    shadow_reset();
+    symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
+    if (report_index != 0) begin
+      fail($sformatf("%0d reports left from the occasion cut by the core reset", report_index));
     end
+    check_register(REGISTER_STATUS, 32'h1, "the arm on the first ring edge served after the core reset");
+    words.push_back(end_report_word(0, 1'b1, 1'b0, 1'b0, 1'b0, 0, 1));
+    expect_reports(words);
+    phase = "waiting for the timeout after the core reset";
+    wait_for_reports(longint'(3 * symbol_cycles + 2000));
+    quiet_period(20);
+    check_after_occasion(words[0]);
     checks_completed = errors == 0;
   endtask
 
@@ -2765,7 +2918,7 @@
     realtime     pulse_time;
     realtime     candidate;
     bit          placed;
-    end_word = end_report_word(1, 1'b0, 1'b1, 1'b0, 0, occasion);
+    end_word = end_report_word(1, 1'b0, 1'b1, 1'b0, 1'b0, 0, occasion);
     words.push_back(end_word);
     expect_reports(words);
     check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
@@ -2849,9 +3002,10 @@
 
   // The end window runs start from a core reset each, so that their occasions are numbered from 1. They run
   // alone, all together (+test=end_window), or after any other run (+end_window).
-  localparam int END_WINDOW_RUNS = 6;
+  localparam int END_WINDOW_RUNS = 7;
   string end_window_names [END_WINDOW_RUNS] = '{"end_window_errors", "end_window_held", "end_window_timeout",
-                                                "end_window_arm", "end_window_core_reset", "end_window_ring_reset"};
+                                                "end_window_arm", "end_window_core_reset", "end_window_ring_reset",
+                                                "end_window_refusals"};
   bit                       end_window_test = 1'b0;
   bit [END_WINDOW_RUNS-1:0] end_window_selected = '0;
   bit                       main_completed = 1'b0;
@@ -2878,7 +3032,8 @@
           1:       run_end_window_held();
           3:       run_end_window_arm();
           4:       run_end_window_core_reset();
-          default: run_end_window_ring_reset();
+          5:       run_end_window_ring_reset();
+          default: run_end_window_refusals();
         endcase
         completed = completed && checks_completed;
       end
@@ -2961,6 +3116,10 @@
       checks_completed = checks_completed && main_completed;
     end
     report_reset_lengths();
+    // Only a run with the end-window runs prints the count, so that sign-off takes it from the run of the sweep.
+    if (end_window_selected != 0) begin
+      $display("FIGURE arm_refused_reports %0d", arm_refused_reports);
+    end
     if (errors == 0 && checks_completed) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -65,7 +65,7 @@
    * - ``ring_reset``
      - 4 roots, 3 repetitions
      - 4 + end
-     - Ring reset in mid-traffic, then the same occasion again
+     - Ring resets in mid-traffic after an arm that the occasion refuses, which its end report flags
    * - ``collisions``
      - 16 roots, 4 repetitions, ``NCS`` = 3, 16 windows, entry factor 0, no drop before repetition 4
      - 8 + end
@@ -127,7 +127,9 @@
 Repetitions 0 to 3 (counting from 0) belong to the first occasion, 4 and 5 are sent while nothing is armed, and 6 and 7 belong to the second occasion.
 The idle repetitions carry two strong preambles that neither occasion may report.
 ``registers.hex`` has two groups.
-The testbench writes the second group and arms the second occasion after it has taken the first end report and after repetition 5 has started, and the arm must be accepted before repetition 6 starts.
+The testbench writes the second group and arms once while the first occasion runs.
+That arm is refused, so the first end report has bit 38 (``arm_refused``) set.
+The testbench arms the second occasion after it has taken the first end report and after repetition 5 has started, and the arm must be accepted before repetition 6 starts.
 
 Threshold edge
 ~~~~~~~~~~~~~~
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -13,6 +13,7 @@
 import ginan_model as g  # noqa: E402
 
 TERMINATOR = "FF00000000"
+STICKY_BITS = g.STATUS_ARM_REFUSED | g.STATUS_INPUT_ERROR | g.STATUS_REPORT_DROPPED | g.STATUS_TIMEOUT
 
 
 @dataclass
@@ -124,7 +125,7 @@
 
 
 def single_occasion(name, configuration, users, repetitions, seed, sigma=16,
-                    edit=None, with_registers=False):
+                    edit=None, with_registers=False, arm_during=False):
     stream = g.make_stream(users, repetitions, sigma, seed)
     if edit:
         edit(stream)
@@ -133,6 +134,8 @@
     for address, value in writes:
         model.write(address, value)
     assert model.arm(), name
+    if arm_during:
+        assert not model.arm(), name
     reports = model.run(stream)
     found = detections_by_user(reports, users, name)
     case = Case(name, [writes], stream, reports,
@@ -177,9 +180,9 @@
     return Case("idle", [[]], stream, reports, summary="no arm, no reports")
 
 
-def short_occasion(name, users, seed):
+def short_occasion(name, users, seed, arm_during=False):
     settings = g.Configuration(roots=4, repetitions=3)
-    case, _, found = single_occasion(name, settings, users, 3, seed)
+    case, _, found = single_occasion(name, settings, users, 3, seed, arm_during=arm_during)
     assert all(found), found
     return case
 
@@ -193,7 +196,8 @@
 def ring_reset():
     users = [in_window(0, 3, 7.7, 0.0), in_window(1, 0, 29.5, 6.0),
              in_window(2, 2, 2.2, 0.0), in_window(3, 1, 16.4, 3.0)]
-    return short_occasion("ring_reset", users, seed=301)
+    # The testbench arms once while the occasion runs, before its ring resets.
+    return short_occasion("ring_reset", users, seed=301, arm_during=True)
 
 
 def collisions():
@@ -270,17 +274,21 @@
              + [g.User(u.root, u.shift, u.delay, u.snr_db, (6, 7)) for u in second])
     stream = g.make_stream(users, 8, 16, seed=801)
 
+    # The testbench writes the second group and arms while the first occasion runs, and it clears STATUS
+    # after the first end report.
     model = g.GinanPrd()
     first_writes = g.Configuration(repetitions=4).register_writes()
     for address, value in first_writes:
         model.write(address, value)
     assert model.arm()
-    reports = model.run(stream[0:4])
-    assert model.run(stream[4:6]) == []
-
     second_writes = [(g.ADDRESS_REPETITIONS, 2), (g.ADDRESS_NOISE_CLIP, 0)]
     for address, value in second_writes:
         model.write(address, value)
+    assert not model.arm()
+    reports = model.run(stream[0:4])
+    assert model.run(stream[4:6]) == []
+    model.write(g.ADDRESS_STATUS, STICKY_BITS)
+
     assert model.arm()
     reports += model.run(stream[6:8])
 
diff -ruN a/tests/cases/ring_reset/expected.hex b/tests/cases/ring_reset/expected.hex
--- a/tests/cases/ring_reset/expected.hex
+++ b/tests/cases/ring_reset/expected.hex
@@ -3,4 +3,4 @@
 48F800012B14
 4C14800100CE
 4CA1C000DA04
-8C0100000001
+8C4100000001
diff -ruN a/tests/cases/two_occasions/expected.hex b/tests/cases/two_occasions/expected.hex
--- a/tests/cases/two_occasions/expected.hex
+++ b/tests/cases/two_occasions/expected.hex
@@ -2,7 +2,7 @@
 46B200009083
 4843C0009A90
 4929800087AD
-9000C0000001
+9040C0000001
 47AB8001665E
 48BE400143D9
 4A538000BCF8
