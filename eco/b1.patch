diff -ruN a/model/lopperblade_model.py b/model/lopperblade_model.py
--- a/model/lopperblade_model.py
+++ b/model/lopperblade_model.py
@@ -856,7 +856,7 @@
         counters = self.counters
         words = [
             (TYPE_STATUS << 60) | (int(self.state == "run") << 59)
-            | (int(self.state in ("pending", "readout")) << 58) | (int(self.sticky_reject) << 57)
+            | (int(self.state in ("pending", "readout")) << 58)
             | (int(self.readout_lost) << 56) | (counters["refused"] << 48)
             | (counters["truncated"] << 32) | counters["received"],
             (counters["dropped"] << 48) | (counters["malformed"] << 32)
@@ -894,7 +894,7 @@
         packet = self.current
         position = packet.sent
         last = position == len(packet.words) - 1
-        self.fifo.append({"word": packet.words[position], "mask": packet.masks[position], "last": last,
+        self.fifo.append({"word": self.packet_word(packet, position), "mask": packet.masks[position], "last": last,
                           "cycle": self.cycle, "packet": packet, "position": position})
         packet.sent += 1
         if last:
@@ -902,6 +902,17 @@
             if packet.readout:
                 self.state = "idle"
 
+    def packet_word(self, packet, position):
+        """A packet word as it enters the FIFO.
+
+        The B1 flag is ORed into the first status word when that word is
+        written, not when the packet is formed.
+        """
+        word = packet.words[position]
+        if packet.kind == "status" and position == 0 and self.sticky_reject:
+            word |= 1 << 57
+        return word
+
     def fabric_edges(self):
         while self.fabric_time < self.cycle + 1:
             if self.fabric_time >= self.fabric_reset_until and self.fifo:
@@ -948,7 +959,7 @@
         for packet in packets:
             start = packet.sent if packet is self.current else 0
             for position in range(start, len(packet.words)):
-                entries.append({"word": packet.words[position], "mask": packet.masks[position],
+                entries.append({"word": self.packet_word(packet, position), "mask": packet.masks[position],
                                  "last": position == len(packet.words) - 1})
         return entries
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -9,7 +9,7 @@
 
 import lopperblade_model as model
 
-CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"
+CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases_b1"
 PRODUCT_SHIFT = 16
 FINE_PRODUCT_SHIFT = 8
 COARSE_PRODUCT_SHIFT = 18
@@ -75,6 +75,31 @@
     raise RuntimeError(f"no frame found at shift ({target_x}, {target_y})")
 
 
+def frame_at_lags(scene, reference, lag_x, lag_y):
+    """A frame whose peak lags are exactly lag_x and lag_y.
+
+    On an axis whose lag is 3 or 4 in magnitude the shift must lie between 3 and
+    4 pixels, so that only the peak lag tells an accepted frame from a rejected one.
+    """
+    def drifts_for(lag):
+        if abs(lag) == 3:
+            return [numpy.sign(lag) * (3.45 - 0.05 * step) for step in range(6)]
+        if abs(lag) == 4:
+            return [numpy.sign(lag) * (3.55 + 0.05 * step) for step in range(6)]
+        return [lag + 0.25, lag - 0.25, lag + 0.1]
+
+    for drift_y in drifts_for(lag_y):
+        for drift_x in drifts_for(lag_x):
+            frame = scene.frame(drift_x, drift_y)
+            registration = model.register_frame(frame, reference, PRODUCT_SHIFT)
+            if (registration.lag_x, registration.lag_y) != (lag_x, lag_y):
+                continue
+            shifts = ((lag_x, registration.shift_x), (lag_y, registration.shift_y))
+            if all(48 < abs(shift) < 64 for lag, shift in shifts if abs(lag) >= 3):
+                return frame
+    raise RuntimeError(f"no frame found at lags ({lag_x}, {lag_y})")
+
+
 # STIMULUS
 
 class Case:
@@ -149,7 +174,9 @@
     case.idle(100)
 
 
-def drifts(generator, count, limit=3.7):
+# Drifts stay below 3.5 pixels, so that every peak lag is at most 3 and the lag limit
+# of the B1 stepping leaves the length of each run as it is.
+def drifts(generator, count, limit=3.4):
     return [(round(generator.uniform(-limit, limit) * 16) / 16, round(generator.uniform(-limit, limit) * 16) / 16)
             for _ in range(count)]
 
@@ -380,6 +407,58 @@
 CORE_RELEASE_CYCLES = 4
 
 
+def case_limits_stepping():
+    case = case_limits()
+    case.summary = ("shifts at and beyond the limits, dark, flat and dim frames, short gaps between frames, "
+                    "then the lag limit flag across each reset and frames at peak lags -4, -3, 3 and 4 on each axis")
+    case.lines.pop()
+    scene = Scene(14)
+    reference = scene.reference()
+    limit_frames = {lags: frame_at_lags(scene, reference, *lags) for lags in
+                    ((3, 0), (-3, 0), (0, 3), (0, -3), (4, 0), (-4, 0), (0, 4), (0, -4))}
+    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(1404), 10, limit=2.0))
+
+    # FLAG ACROSS EACH RESET
+    # The first part rejected its frames at lag 4, so the flag is set here.
+    case.wait_quiet()
+    case.fabric_reset(RESET_CYCLES)
+    case.status()
+    case.wait_quiet()
+    case.core_reset(RESET_CYCLES)
+    case.idle(CORE_RELEASE_CYCLES)
+    case.status()
+    case.idle(400)
+
+    # FRAMES AT THE LAG LIMIT
+    # Pairs 2, 4 and 6 hold a rejected frame, pair 6 two of them.
+    case.write(model.REGISTER_REPORT_ENABLE, 1)
+    case.start()
+    for lags in ((3, 0), (-3, 0), (0, 3), (0, -3)):
+        case.frame(limit_frames[lags])
+    case.idle(400)
+    case.status()
+    case.idle(10)
+    case.frame(limit_frames[(4, 0)])
+    case.idle(400)
+    case.status()
+    case.idle(10)
+    for _ in range(4):
+        case.frame(next(frames))
+    case.frame(limit_frames[(-4, 0)])
+    case.frame(next(frames))
+    case.frame(next(frames))
+    case.frame(limit_frames[(0, 4)])
+    case.frame(limit_frames[(0, -4)])
+    for _ in range(4):
+        case.frame(next(frames))
+    case.idle(400)
+    case.stop()
+    case.wait_readout(2)
+    case.status()
+    case.end()
+    return case
+
+
 def case_reset_core():
     case = Case("reset_core", "a core reset during a readout with a frame and a packet open, then a fresh block")
     scene = Scene(18)
@@ -435,10 +514,12 @@
     return case
 
 
-# The B1 stepping's bench runs the limits case against its own expected words.
-CASES = ((case_workload, "base"), (case_readout, "base"), (case_refswap, "base"), (case_backpressure, "base"),
-         (case_malformed, "base"), (case_limits, "base"), (case_limits, "b1"), (case_reset_core, "base"),
-         (case_reset_fabric, "base"))
+# Every case is written with the expected words of the B1 stepping, and the limits
+# case gains the stepping's own part.
+STEPPING = "b1"
+CASES = (("workload", case_workload), ("readout", case_readout), ("refswap", case_refswap),
+         ("backpressure", case_backpressure), ("malformed", case_malformed), ("limits", case_limits_stepping),
+         ("reset_core", case_reset_core), ("reset_fabric", case_reset_fabric))
 
 
 # ROBUSTNESS
@@ -554,7 +635,8 @@
             mask.write(f"{(1 << 64) | word_mask:017x}\n")
     with open(folder / "README", "w") as readme:
         revision = " Expected words of the B1 stepping." if stepping == "b1" else ""
-        readme.write(f"Written by model/make_cases.py; do not edit. {case.summary[0].upper()}{case.summary[1:]}.{revision}\n")
+        readme.write(f"Written by model/make_cases.py with eco/b1.patch applied; do not edit. "
+                     f"{case.summary[0].upper()}{case.summary[1:]}.{revision}\n")
 
 
 def main():
@@ -566,14 +648,11 @@
     arguments = parser.parse_args()
 
     failed = False
-    built = {}
-    for make, stepping in CASES:
-        name = make.__name__[len("case_"):] + ("" if stepping == "base" else f"_{stepping}")
+    stepping = STEPPING
+    for name, make in CASES:
         if arguments.only and name not in arguments.only:
             continue
-        if make not in built:
-            built[make] = make()
-        case = built[make]
+        case = make()
         result = model.run_case(case.lines, arguments.lag_channels, stepping)
         problems = result.problems + check_robust(case, result, arguments.lag_channels, stepping, arguments.variants)
         for problem in problems:
diff -ruN a/rtl/packet_former.sv b/rtl/packet_former.sv
--- a/rtl/packet_former.sv
+++ b/rtl/packet_former.sv
@@ -16,6 +16,7 @@
   input  logic [31:0] read_value,
   output logic        read_refused,
   input  logic        frame_done,
+  input  logic        frame_decided,
   input  logic        first_write,
   input  logic        report_enable,
   input  logic        accept_frame,
@@ -186,9 +187,19 @@
                      {{2{latched_lag_y[5]}}, latched_lag_y}, {{2{latched_lag_x[5]}}, latched_lag_x}};
   end
 
+  // LAG LIMIT FLAG
+  // Set by every frame that the lag limit rejects, which is decided without its valid
+  // flag, and cleared by the core reset alone.
+  logic shift_rejected;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      shift_rejected <= 1'b0;
+    else if (frame_decided & ~valid_frame)
+      shift_rejected <= 1'b1;
+  end
+
   // SELECTS
-  // The first status word has its own select flop, so that a later stepping
-  // can put a flag into the reserved bit [57] with spare gates.
   always_ff @(posedge clk) begin
     if (rst | fifo_reset) begin
       status_select        <= 1'b0;
@@ -206,9 +217,13 @@
   end
 
   // STATUS WORDS
+  // Bit 57 is read while the first word is selected, not when the packet is formed,
+  // because the spare-cell edit is an AND of the flag and status_select into the word
+  // register. A packet that waits behind a readout therefore shows the flag as it stands
+  // when the packet leaves.
   logic [64:0] status_first_word;
 
-  assign status_first_word = {1'b0, 4'd2, status_first_fields[58:57], 1'b0, status_first_fields[56:0]};
+  assign status_first_word = {1'b0, 4'd2, status_first_fields[58:57], shift_rejected, status_first_fields[56:0]};
 
   // WORD REGISTER
   logic [64:0] reply_word;
diff -ruN a/rtl/packet_unit.sv b/rtl/packet_unit.sv
--- a/rtl/packet_unit.sv
+++ b/rtl/packet_unit.sv
@@ -272,6 +272,7 @@
     .read_value         (read_value),
     .read_refused       (read_refused),
     .frame_done         (frame_done),
+    .frame_decided      (frame_decided),
     .first_write        (first_write),
     .report_enable      (report_enable),
     .accept_frame       (accept_frame),
diff -ruN a/rtl/resampler.sv b/rtl/resampler.sv
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -435,10 +435,18 @@
     end
   end
 
-  // A later stepping gates the D nets of accept_frame and valid_frame, so both stay
-  // registers of their own and frame_accepted is taken from the flag itself.
+  // LAG LIMIT
+  // A frame whose peak lag reaches 4 in magnitude on either axis is neither accepted
+  // nor valid. The limit clears both flags in every cycle in which the latched lags are
+  // out of range, which is the metal-only gate on their D nets. The lags change only
+  // one cycle before the load, so between loads the flags already agree with them.
+  logic lags_in_range;
+
+  assign lags_in_range = ($signed(latched_lag_x) > -6'sd4) & ($signed(latched_lag_x) < 6'sd4)
+                       & ($signed(latched_lag_y) > -6'sd4) & ($signed(latched_lag_y) < 6'sd4);
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | ~lags_in_range) begin
       accept_frame <= 1'b0;
     end else if (frame_decision) begin
       accept_frame <= accept_request;
@@ -446,7 +454,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | ~lags_in_range) begin
       valid_frame <= 1'b0;
     end else if (frame_decision) begin
       valid_frame <= 1'b1;
diff -ruN a/tb/lopperblade_tb.sv b/tb/lopperblade_tb.sv
--- a/tb/lopperblade_tb.sv
+++ b/tb/lopperblade_tb.sv
@@ -47,6 +47,7 @@
   localparam logic [63:0] ABORT_WORD = {TYPE_ABORT, 60'd0};
   localparam logic [63:0] READOUT_BUSY_BIT = 64'd1 << 58;
   localparam logic [63:0] READOUT_LOST_BIT = 64'd1 << 56;
+  localparam int LAG_LIMIT = 4;
 
   // STIMULUS OPERATIONS
   localparam logic [3:0] STEP_WORD = 4'd0;
@@ -89,7 +90,7 @@
   real fabric_period = plusarg_real("fabric_ns", 1.25);
   real slow_fabric_period = plusarg_real("slow_fabric_ns", 0.0);
   string test_name = plusarg_string("test", "workload");
-  string cases_dir = plusarg_string("cases", "tests/cases");
+  string cases_dir = plusarg_string("cases", "tests/cases_b1");
   string source_name = plusarg_string("source", "readout");
   int seed = plusarg_int("seed", 1);
   int limit_us = plusarg_int("limit_us", 400);
@@ -185,6 +186,7 @@
   int readout_channels = 0;
 
   int reports = 0;
+  bit rejection_reported = 1'b0;        // drift report of a rejected frame since the last core reset
   int worst_latency = -1;
   int first_latency = -1;
   int last_readout_accepted = -1;
@@ -384,6 +386,7 @@
     product_shift = PRODUCT_SHIFT_RESET;
     status_lost = 1'b0;
     status_words_lost = 0;
+    rejection_reported = 1'b0;
   endtask
 
   task automatic fabric_reset_begin();
@@ -481,7 +484,7 @@
         end
         TYPE_STATUS: begin
           packet_length = 3;
-          if (data[57]) fail({where, ": reserved status bit 57 set"});
+          if (!data[57] && rejection_reported) fail({where, ": lag limit flag clear after a rejected frame's drift report"});
         end
         TYPE_REPORT: begin
           packet_length = 1;
@@ -549,6 +552,12 @@
       fail({where, ": drift report peak lag outside -32 to 31"});
     if (latency > LATENCY_LIMIT) fail($sformatf("%s: latency %0d above %0d", where, latency, LATENCY_LIMIT));
 
+    // LAG LIMIT
+    if ((row_lag >= LAG_LIMIT || row_lag <= -LAG_LIMIT || column_lag >= LAG_LIMIT || column_lag <= -LAG_LIMIT) == data[58])
+      fail($sformatf("%s: valid flag %0d with peak lags %0d and %0d", where, data[58], row_lag, column_lag));
+    if (data[59] && !data[58]) fail({where, ": drift report of an accepted frame without its valid flag"});
+    if (!data[58] && !core_quiet) rejection_reported = 1'b1;
+
     reports++;
     if (latency > worst_latency) worst_latency = latency;
     if (first_latency < 0) first_latency = latency;
