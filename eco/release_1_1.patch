Release 1.1: the driver warning rejects grants. RTL, reference model, case generator and testbench change,
applied by 'make eco-sources' to a copy of the project in build/eco/src, where tests/make_cases.py then
regenerates the cases.

diff --git a/model/test_model.py b/model/test_model.py
index a45d467..72080f0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -23,7 +23,7 @@ def boundary_edge(ts, value):
 
 
 def single_burst(timing_advance, grant, carriers=(0, 0), profile=QPSK, payload_symbols=1, payload=None,
-                 descriptor_edge=0, faults=()):
+                 descriptor_edge=0, faults=(), warnings=()):
     block = Block(span=SPAN)
     for k in range(24):
         block.config(-1, 0, k, UNIT[k])
@@ -37,6 +37,8 @@ def single_burst(timing_advance, grant, carriers=(0, 0), profile=QPSK, payload_s
     block.payload(0, 0, payload or [0] * payload_words_needed(profile, payload_symbols))
     for first, last in faults:
         block.fault(first, last)
+    for first, last in warnings:
+        block.warning(first, last)
     return block
 
 
@@ -124,6 +126,9 @@ def test_drop_rule_at_limit():
                                                ((1 << 20) - 1, 64 * 32 + 64, False, None),
                                                (100, 64 * 32 + 64, True, "fault")):
         assert drop_reason(distance, remaining, fault) == reason, f"D {distance}, R {remaining}, fault {fault}"
+    for distance, remaining, fault, reason in ((100, 64 * 32 + 64, False, "warning"), (100, 64 * 32 + 64, True, "fault"),
+                                               (1 << 20, 64 * 32 + 64, False, "warning")):
+        assert drop_reason(distance, remaining, fault, True) == reason, f"D {distance}, R {remaining}, with the warning"
 
 
 def test_drop_rule_through_scheduler():
@@ -198,6 +203,75 @@ def test_abort_ramp():
     assert [event["reason"] for event in events_of(out, "drop")] == ["fault"], "grant in the fault was not dropped"
 
 
+# driver warning
+
+
+def warning_burst(warnings=(), faults=()):
+    generator = random.Random(11)
+    words = [generator.getrandbits(32) for _ in range(10)]
+    return single_burst(0, 7000 + 60, profile=4, payload_symbols=50, payload=words, warnings=warnings, faults=faults)
+
+
+def test_warning_at_evaluation_edge():
+    ts = tick_schedule(7000, 2500, "B")
+    evaluation = boundary_edge(ts, 7001)
+    for warnings, dropped in ((((evaluation - 1, evaluation + 40),), True), (((evaluation, evaluation + 40),), True),
+                              (((evaluation + 1, evaluation + 40),), False), (((evaluation, evaluation),), True),
+                              (((evaluation - 1, evaluation - 1), (evaluation + 1, evaluation + 1)), False)):
+        out = warning_burst(warnings).run(ts, 2500, "B")
+        drops = events_of(out, "drop")
+        loads = events_of(out, "load")
+        if dropped:
+            assert [(e["reason"], e["edge"]) for e in drops] == [("warning", evaluation)] and not loads, \
+                f"warnings {warnings}: not dropped at edge {evaluation}"
+            assert not any(out.dac) and not any(out.en), f"warnings {warnings}: a dropped grant went on air"
+        else:
+            assert not drops and [e["edge"] for e in loads] == [evaluation], f"warnings {warnings}: not loaded"
+
+
+def test_warning_leaves_loaded_burst_and_window():
+    ts = tick_schedule(7000, 2500, "B")
+    evaluation = boundary_edge(ts, 7001)
+    plain = warning_burst().run(ts, 2500, "B")
+    launch = events_of(plain, "launch")[0]["t_L"]
+    opened = events_of(plain, "window_open")[0]["first_dac_cycle"]
+    for first in (evaluation + 1, launch - 1, launch, opened + 200):
+        out = warning_burst(((first, 2499),)).run(ts, 2500, "B")
+        assert not events_of(out, "drop") and not events_of(out, "abort"), f"warning from {first} stopped the burst"
+        assert out.dac == plain.dac and out.en == plain.en, f"warning from {first} changed the burst"
+
+
+def test_warning_skips_payload():
+    # The dropped grant's words leave the queue, so the next grant on it sends its own payload
+    ts = tick_schedule(7000, 4000, "B")
+    generator = random.Random(13)
+    dropped_words = [generator.getrandbits(32) for _ in range(10)]
+    kept_words = [generator.getrandbits(32) for _ in range(10)]
+    later = boundary_edge(ts, 7040)
+    block = single_burst(0, 7000 + 30, profile=4, payload_symbols=50, payload=dropped_words,
+                         warnings=((0, later - 100),))
+    block.descriptor(later, 0, 0, 0, 0, 50, 7000 + 120)
+    block.payload(0, 0, kept_words)
+    out = block.run(ts, 4000, "B")
+    alone = single_burst(0, 7000 + 120, profile=4, payload_symbols=50, payload=kept_words).run(ts, 4000, "B")
+    assert [e["reason"] for e in events_of(out, "drop")] == ["warning"], "the first grant was not dropped"
+    assert out.dac == alone.dac, "the grant after the warning did not send its own payload"
+
+
+def test_warning_with_fault_is_fault():
+    ts = tick_schedule(7000, 2500, "B")
+    evaluation = boundary_edge(ts, 7001)
+    launch = events_of(warning_burst().run(ts, 2500, "B"), "launch")[0]["t_L"]
+    for first, last in ((evaluation - 5, evaluation + 5), (launch - 3, launch + 3), (launch + 600, launch + 700)):
+        fault = warning_burst(faults=((first, last),)).run(ts, 2500, "B")
+        both = warning_burst(warnings=((first - 20, last + 20),), faults=((first, last),)).run(ts, 2500, "B")
+        assert both.dac == fault.dac and both.en == fault.en, f"fault {first} to {last}: the warning changed it"
+        assert [e["reason"] for e in events_of(both, "drop")] == [e["reason"] for e in events_of(fault, "drop")]
+        assert len(events_of(both, "abort")) == len(events_of(fault, "abort"))
+    assert [e["reason"] for e in events_of(warning_burst(faults=((evaluation, evaluation),)).run(ts, 2500, "B"),
+                                           "drop")] == ["fault"]
+
+
 if __name__ == "__main__":
     failures = 0
     for name, check in list(globals().items()):
diff --git a/model/ubm_model.py b/model/ubm_model.py
index e804af5..dbc9b8c 100644
--- a/model/ubm_model.py
+++ b/model/ubm_model.py
@@ -323,13 +323,15 @@ class Channel:
 
 
 class Block:
-    """The whole block, driven by edge-stamped configuration, descriptors and faults.
+    """The whole block, driven by edge-stamped configuration, descriptors, faults and warnings.
 
     A write, top_config or descriptor stamped with edge e is in its register
     in cycle e, so the scheduler and the burst loads see it from edge e + 1.
     The channel gain is taken in the cycle in which a sample is in the ramp
     register, and the top's register three cycles before the afe_dac word. A
-    fault stamped e is the afe_drv_status[0] sample of edge e.
+    fault stamped e is the afe_drv_status[0] sample of edge e, and a warning
+    stamped e the afe_drv_status[1] sample. A warning only rejects the
+    descriptors evaluated at its edges, and loads, launches and windows go on.
 
     A channel is idle for evaluation from the edge after the cycle in which its
     last window sample is in the ramp register. A loaded burst whose launch
@@ -350,6 +352,7 @@ class Block:
         self.writes = []
         self.descriptors = []
         self.faults = []
+        self.warnings = []
 
     def config(self, edge, channel, address, data):
         self.writes.append((edge, len(self.writes), channel, address, data & 0xFFFFFFFF))
@@ -369,6 +372,9 @@ class Block:
     def fault(self, first_edge, last_edge):
         self.faults.append((first_edge, last_edge))
 
+    def warning(self, first_edge, last_edge):
+        self.warnings.append((first_edge, last_edge))
+
     # configuration writes
     def apply_write(self, channel_index, address, data):
         channel = self.channels[channel_index]
@@ -385,14 +391,14 @@ class Block:
         ticks = 864 * distance if burst["mode"] == 0 else 768 * distance
         return ticks - 64 * fine - burst["advance"] - 64 * burst["latency"], distance
 
-    def evaluate(self, edge, index, descriptor, ts, fine, mode, fault, out):
+    def evaluate(self, edge, index, descriptor, ts, fine, mode, fault, warning, out):
         channel = self.channels[index]
         n = MODE_N[mode]
         advance = (27 * channel.timing_advance) // 8 if mode == 0 else 3 * channel.timing_advance
         burst = {"grant": descriptor["grant"], "mode": mode, "advance": advance,
                  "latency": fixed_latency(self.span, n)}
         r, distance = self.remaining(burst, ts, fine)
-        reason = drop_reason(distance, r, fault)
+        reason = drop_reason(distance, r, fault, warning)
 
         # every descriptor takes its words out of the queue, a dropped one as a discard
         profile = channel.read(PROFILE_BASE + descriptor["profile"])
@@ -450,10 +456,8 @@ class Block:
             if len(mode) < n_edges:
                 raise ValueError("mode needs one flag per edge")
             modes = [mode_bit(flag) for flag in mode[:n_edges]]
-        fault = [False] * n_edges
-        for first, last in self.faults:
-            for k in range(max(first, 0), min(last + 1, n_edges)):
-                fault[k] = True
+        fault = levels(self.faults, n_edges)
+        warning = levels(self.warnings, n_edges)
 
         out = Output(n_edges)
         self.channels = [Channel(queues) for queues in self.payloads]
@@ -501,7 +505,8 @@ class Block:
                                            "first_sample": abort_index})
 
                 if was_idle and changed and channel.pending and channel.pending[0]["edge"] < k:
-                    self.evaluate(k, index, channel.pending.pop(0), ts[k], fine, modes[k], fault[k], out)
+                    self.evaluate(k, index, channel.pending.pop(0), ts[k], fine, modes[k], fault[k],
+                                  warning[k], out)
 
             # configuration written at this edge
             while write_index < len(writes) and writes[write_index][0] <= k:
@@ -547,10 +552,21 @@ class Block:
         return out
 
 
-def drop_reason(distance, r, fault):
+def levels(spans, n_edges):
+    """Per-edge level of a pin sample from (first, last) edge spans."""
+    high = [False] * n_edges
+    for first, last in spans:
+        for k in range(max(first, 0), min(last + 1, n_edges)):
+            high[k] = True
+    return high
+
+
+def drop_reason(distance, r, fault, warning=False):
     """Why a descriptor evaluated with D = distance and R = r is dropped, or None."""
     if fault:
         return "fault"
+    if warning:
+        return "warning"
     if distance >= FAR_LIMIT:
         return "far"
     if r < SETUP_LIMIT:
diff --git a/rtl/top/ubm_top.sv b/rtl/top/ubm_top.sv
index 411e4b6..af064ed 100644
--- a/rtl/top/ubm_top.sv
+++ b/rtl/top/ubm_top.sv
@@ -67,6 +67,7 @@ module ubm_top (
     logic [5:0]       gain_code;
     logic [31:0]      ts;
     logic             fault;
+    logic             warning;
     logic             tick_change;
     logic             tick_step;
     logic [7:0]       fine_ahead;
@@ -216,8 +217,10 @@ module ubm_top (
         .rst_n       (core_rst_n),
         .afe_ts      (afe_ts),
         .afe_fault   (afe_drv_status[0]),
+        .afe_warning (afe_drv_status[1]),
         .ts          (ts),
         .fault       (fault),
+        .warning     (warning),
         .tick_change (tick_change),
         .tick_step   (tick_step),
         .fine_ahead  (fine_ahead)
@@ -255,6 +258,7 @@ module ubm_top (
             .mode            (mode),
             .mode_change     (mode_change),
             .fault           (fault),
+            .warning         (warning),
             .evaluate_enable (evaluate_enable),
             .ctl_idle        (ctl_idle[c]),
             .quiet           (quiet[c]),
diff --git a/rtl/top/ubm_top_scheduler.sv b/rtl/top/ubm_top_scheduler.sv
index e814869..96abca1 100644
--- a/rtl/top/ubm_top_scheduler.sv
+++ b/rtl/top/ubm_top_scheduler.sv
@@ -21,6 +21,7 @@ module ubm_top_scheduler (
     input  logic        mode,
     input  logic        mode_change,
     input  logic        fault,
+    input  logic        warning,
     input  logic        evaluate_enable,
     input  logic        ctl_idle,
     output logic        quiet,
@@ -268,7 +269,8 @@ module ubm_top_scheduler (
 
     // Evaluation and launch
     assign evaluate = tick_change & tick_step & base_ready & head_valid & ~loaded & ctl_idle & evaluate_enable_local;
-    assign reject   = far3 | base_below_2048 | fault;
+    // A driver warning rejects a grant as a fault does, and leaves the launch of a loaded burst alone
+    assign reject   = far3 | base_below_2048 | fault | warning;
     assign launch   = loaded & r_valid & r_below_launch;
 
     assign pop         = (evaluate & reject) | launch;
diff --git a/rtl/top/ubm_top_timestamp.sv b/rtl/top/ubm_top_timestamp.sv
index 6ed3bef..af87493 100644
--- a/rtl/top/ubm_top_timestamp.sv
+++ b/rtl/top/ubm_top_timestamp.sv
@@ -4,8 +4,10 @@ module ubm_top_timestamp (
     input  logic        rst_n,
     input  logic [31:0] afe_ts,
     input  logic        afe_fault,
+    input  logic        afe_warning,
     output logic [31:0] ts,
     output logic        fault,
+    output logic        warning,
     output logic        tick_change,
     output logic        tick_step,
     output logic [7:0]  fine_ahead
@@ -22,6 +24,15 @@ module ubm_top_timestamp (
         end
     end
 
+    // Driver warning pin register. It is kept apart from the scan chains.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            warning <= 1'b0;
+        end else begin
+            warning <= afe_warning;
+        end
+    end
+
     ubm_top_tick u_tick (
         .clk         (clk),
         .rst_n       (rst_n),
diff --git a/tb/ubm_tb.sv b/tb/ubm_tb.sv
index 9121fc8..64b1bb1 100644
--- a/tb/ubm_tb.sv
+++ b/tb/ubm_tb.sv
@@ -147,6 +147,7 @@ module ubm_tb;
     // Case data
     string       test_name = "";
     string       case_folder = "";
+    string       case_root = "tests/cases/";
     logic [63:0] edge_mem [0:EDGE_WORDS-1];
     logic [63:0] alt_mem [0:EDGE_WORDS-1];
     logic [63:0] mac_mem [0:MAC_WORDS-1];
@@ -214,6 +215,7 @@ module ubm_tb;
     longint compared_edges = 0;
     int     refill_words = 0;
     int     fault_samples = 0;
+    int     warning_edges = 0;
     int     status_checks = 0;
     int     held_cycles = 0;
     int     room_watched = 0;
@@ -721,6 +723,9 @@ module ubm_tb;
         if (word[BIT_WORKLOAD]) begin
             workload_clocks++;
         end
+        if (word[BIT_WARNING]) begin
+            warning_edges++;
+        end
     endtask
 
     task automatic run_phase(input int id, input string mode_text, input int first, input int count, input string name);
@@ -1002,7 +1007,11 @@ module ubm_tb;
         if (!$value$plusargs("test=%s", test_name)) begin
             abandon("no +test=NAME given");
         end
-        case_folder = {"tests/cases/", test_name, "/"};
+        // A patched copy of the project keeps its own cases
+        if ($value$plusargs("cases=%s", case_root)) begin
+            $display("cases from %s", case_root);
+        end
+        case_folder = {case_root, test_name, "/"};
         load_case();
         power_up();
         run_script();
@@ -1014,7 +1023,8 @@ module ubm_tb;
                  test_name, compared_edges, packets_sent, refill_words, status_checks);
         $display("%s: %0d samples of mac_status[16] high with the fault, %0d clk_mac cycles with a word held by mac_ready,",
                  test_name, fault_samples, held_cycles);
-        $display("%s: %0d clk_mac cycles with a room bit held to never rise", test_name, room_watched);
+        $display("%s: %0d clk_mac cycles with a room bit held to never rise, %0d edges with afe_drv_status[1] high",
+                 test_name, room_watched, warning_edges);
         if (error_count == 0) begin
             $display("BENCH PASS");
         end else begin
diff --git a/tests/make_cases.py b/tests/make_cases.py
index 4fe50da..8bf8c56 100755
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -117,6 +117,8 @@ class Segment:
             for address, data in case.registers[channel].items():
                 self.block.config(-1, channel, address, data)
         self.block.top_config(-1, case.top_gain)
+        for first, last in phase.warnings:
+            self.block.warning(first, last)
 
 
 class Phase:
@@ -133,6 +135,7 @@ class Phase:
 
         # The model's gain stages start empty, so afe_gain is compared from the fourth edge on
         self.no_compare = [k < 3 for k in range(self.count)]
+        self.warnings = []
         self.segments = [Segment(self, 0)]
         self.packets = []
         self.armed = []
@@ -220,7 +223,11 @@ class Phase:
             segment.block.fault(first, last)
 
     def warning(self, first, last):
+        """afe_drv_status[1] high in the samples of edges first to last, for every model of the phase."""
         self.set_bit(BIT_WARNING, first, last + 1)
+        self.warnings.append((first, last))
+        for segment in self.segments:
+            segment.block.warning(first, last)
 
     def core_reset(self, first, length):
         self.set_bit(BIT_RST_CORE, first, first + length, 0)
@@ -323,7 +330,9 @@ class Phase:
                 case.drop_level[channel] ^= drops[channel] & 1
             if underruns[channel] > 0:
                 case.underrun_level[channel] ^= underruns[channel] & 1
-        mask, value = levels or (0xFF, sum(case.drop_level[c] << c | case.underrun_level[c] << (4 + c) for c in range(4)))
+        mask, value = levels or (0xFF, None)
+        if value is None:
+            value = sum(case.drop_level[c] << c | case.underrun_level[c] << (4 + c) for c in range(4))
 
         self.write_packets()
         case.script.extend(self.armed)
@@ -1012,6 +1021,27 @@ def case_reset_core():
     assert len(phase.events("launch", 1)) == 2
     assert min(e["first_dac_cycle"] for e in phase.events("window_open", 1)) > settle
     phase.finish()
+
+    # The warning is high when the core reset ends, and held until after the tick that evaluates the first grant
+    # sent after the reset. That grant is dropped, and the next one on its queue sends its own payload.
+    evaluation = 700
+    ts = hold(ticks(25000, 3600, "A"), 250, evaluation)
+    phase = case.phase("warning_at_core_release", "A", ts)
+    phase.core_reset(300, 40)
+    phase.warning(320, evaluation + 20)
+    sent = 310
+    phase.new_segment(evaluation - 50)
+    phase.segments[0].hi = 300
+    phase.config(0, CARRIER["A"], carrier_word(19.0, "A"), at=sent)
+    phase.config(0, CHANNEL_GAIN, 1200, at=sent)
+    phase.config(0, TIMING_ADVANCE, 0, at=sent)
+    phase.top_config(top_gain_word(200, 14), at=sent)
+    phase.burst(0, 0, 0, 0, 40, ts[evaluation] + 40, at=sent)
+    phase.burst(0, 0, 1, 1, 60, ts[evaluation + 100] + 40, at=evaluation + 60)
+    phase.run()
+    assert [(e["edge"], e["reason"]) for e in phase.events("drop")] == [(evaluation, "warning")]
+    assert len(phase.events("launch")) == 1
+    phase.finish()
     case.write()
 
 
@@ -1084,6 +1114,24 @@ def case_reset_mac():
 
     # Whether the scheduler reports the descriptor that the MAC reset discarded is not specified
     phase.finish(levels=(0xFD, 0xF0))
+
+    # The warning is high when the MAC reset ends. It is sampled in the core domain, which the reset leaves alone, so
+    # the first grant after the reset is dropped and the next one on its queue sends its own payload.
+    evaluation = 700
+    ts = hold(ticks(27000, 3600, "A"), 250, evaluation)
+    phase = case.phase("warning_at_mac_release", "A", ts)
+    phase.mac_reset(300, 5)
+    phase.warning(290, evaluation + 20)
+    phase.burst(2, 0, 0, 0, 40, ts[evaluation] + 40, at=301)
+    phase.burst(2, 0, 1, 1, 60, ts[evaluation + 100] + 40, at=evaluation + 60)
+    phase.run()
+    assert [(e["channel"], e["edge"], e["reason"]) for e in phase.events("drop")] == [(2, evaluation, "warning")]
+    assert len(phase.events("launch")) == 1
+
+    # What a MAC reset alone leaves in the toggle levels is not specified, so only the drop bits that were 0 before
+    # it are compared
+    assert case.drop_level[0] == case.drop_level[2] == case.drop_level[3] == 0
+    phase.finish(levels=(0x0D, None))
     case.write()
 
 
@@ -1104,10 +1152,23 @@ def case_rate_change():
     end = last_en(out)
     phase.rate_request(end - 2000, 1)
     phase.ts = hold(phase.ts, end, end + 60)
+    phase.warning(phase.count - 150, phase.count - 1)
     phase.run()
     phase.finish()
 
+    # The warning stays high through the switch to B and for 40 clocks after it, so the grant evaluated at the first
+    # tick in B is dropped. The next grant on its queue sends its own payload.
     case.rate(1)
+    ts = ticks(25000, 2600, "B")
+    phase = case.phase("warning_in_b", "B", ts)
+    phase.warning(0, 40)
+    phase.burst(3, 0, 0, 1, 40, 25040)
+    phase.burst(3, 0, 1, 0, 40, ts[120] + 40, at=100)
+    phase.run()
+    assert [(e["edge"], e["reason"]) for e in phase.events("drop")] == [(6, "warning")]
+    assert len(phase.events("launch")) == 1
+    phase.finish()
+
     phase = case.phase("bursts_in_b", "B", ticks(30000, 6000, "B"))
     phase.burst(0, 0, 1, 1, 120, 30030)
     phase.burst(2, 1, 0, 0, 150, 30032)
@@ -1239,6 +1300,7 @@ def case_fault():
     phase.run()
     assert sorted(e["channel"] for e in phase.events("drop")) == [0, 3]
     assert all(e["reason"] == "fault" for e in phase.events("drop")) and len(phase.events("abort")) == 3
+    assert all(fault_first < e["edge"] <= fault_first + 200 for e in phase.events("drop"))
     phase.finish()
 
     # Four equal windows, and a fault sampled 65 clocks before their last sample is in the ramp register. The abort
@@ -1264,6 +1326,7 @@ def case_fault():
     assert not phase.events("drop") and len(phase.events("launch")) == 8
     phase.finish()
     fault_before_rise(case)
+    driver_warning(case)
     case.write()
 
 
@@ -1297,6 +1360,57 @@ def fault_before_rise(case):
     phase.finish()
 
 
+def driver_warning(case):
+    """Grants evaluated while the warning sample is 1 are dropped, and nothing else changes."""
+
+    # afe_ts is held for 400 clocks before each evaluation, so that a descriptor sent in the hold is evaluated at the
+    # tick edge that ends it, whatever the MAC crossing takes
+    evaluations = {"before": 1100, "at": 1800, "after": 2500, "pulse": 5700, "between": 6300}
+    ts = ticks(50000, 9400, "A")
+    for edge in evaluations.values():
+        ts = hold(ts, edge - 400, edge)
+    phase = case.phase("driver_warning", "A", ts)
+
+    # Channel 3 is on air across the first two warnings
+    phase.burst(3, 0, 0, 0, 200, 50040)
+
+    # The warning sample is 1 from one clock before an evaluation edge, and from that edge
+    before = evaluations["before"]
+    phase.warning(before - 1, before + 100)
+    phase.burst(0, 0, 0, 0, 40, ts[before] + 40, at=before - 380)
+    at = evaluations["at"]
+    phase.warning(at, at + 100)
+    phase.burst(1, 1, 0, 0, 40, ts[at] + 40, at=at - 380)
+
+    # From one clock after: the grant is loaded, launches and ends with the ordinary ramp under the warning
+    after = evaluations["after"]
+    warning_end = evaluations["pulse"] - 400
+    phase.warning(after + 1, warning_end)
+    phase.burst(2, 1, 1, 0, 40, ts[after] + 40, at=after - 380)
+
+    # A one-clock warning at an evaluation edge, then one clock either side of another
+    pulse = evaluations["pulse"]
+    phase.warning(pulse, pulse)
+    phase.burst(1, 1, 1, 0, 30, ts[pulse] + 40, at=pulse - 380)
+    between = evaluations["between"]
+    phase.warning(between - 1, between - 1)
+    phase.warning(between + 1, between + 1)
+    phase.burst(0, 0, 1, 0, 50, ts[between] + 40, at=between - 380)
+    phase.burst(1, 1, 0, 0, 50, ts[between] + 41, at=between - 380)
+    phase.run()
+
+    drops = [(e["channel"], e["edge"], e["reason"]) for e in phase.events("drop")]
+    assert drops == [(0, before, "warning"), (1, at, "warning"), (1, pulse, "warning")], drops
+    loads = [(e["channel"], e["edge"]) for e in phase.events("load")]
+    assert loads == [(3, 6), (2, after), (0, between), (1, between)], loads
+    (first, last), = window_range(phase, 3)
+    assert first < before - 1 and at + 100 < last and not phase.events("abort")
+    launch = next(e["edge"] for e in phase.events("launch") if e["channel"] == 2)
+    (_, last), = window_range(phase, 2)
+    assert after + 1 < launch and last + 20 < warning_end
+    phase.finish()
+
+
 def case_config_during_burst():
     case = Case("config_during_burst", 111)
     ts = ticks(90000, 16000, "A")
