diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py	2026-12-23 04:38:39.766430911 +0000
+++ b/model/acq_model.py	2026-12-23 04:38:39.769024796 +0000
@@ -9,7 +9,8 @@
 COEF = 2
 COUNTER_LOAD = 3
 STATUS = 4
-PAYLOAD_BEATS = {PLAN: 0, COEF: 1, COUNTER_LOAD: 0, STATUS: 0}
+READ_CLEAR = 5
+PAYLOAD_BEATS = {PLAN: 0, COEF: 1, COUNTER_LOAD: 0, STATUS: 0, READ_CLEAR: 0}
 CARRIERS = 16
 MAX_LENGTH = 256
 REGION_WORDS = 128
@@ -28,6 +29,23 @@
 # Cycles kept clear of every exact boundary that a run does not probe on purpose
 MARGIN = 4
 
+# Status counters, indexed as in the status beat
+COUNT_BAD = 0
+COUNT_REFUSED_PLAN = 1
+COUNT_REFUSED_COEF = 2
+COUNT_DROPPED = 3
+
+# Edges from the cycle in which the model takes an event to the edge at which its counter moves
+LAND_BAD = 1
+LAND_REFUSED_COEF = 1
+LAND_REFUSED_PLAN = 4
+LAND_DROP_OPEN = 4
+LAND_DROP_GUARD = 3
+
+# A request header accepted at edge a reaches the request queue in cycle a + 2, and the queue holds 15
+STATUS_REQUEST_DELAY = 2
+STATUS_QUEUE = 15
+
 BEAT_DESCRIPTOR = 0
 BEAT_SAMPLES = 1
 BEAT_TRAILER = 2
@@ -682,8 +700,10 @@
 class StatusRequest:
     identifier: int
     cycle: int
+    clearing: bool = False
     snapshots: dict = field(default_factory=dict)
     data: int = None
+    load_cycle: int = None
 
 
 class Slice:
@@ -706,6 +726,7 @@
         self.releases = []
         self.test_changes = []
         self.cuts = []
+        self.status_cuts = []
         self.logs = {timing.name: {} for timing in timings}
         self.writes = []
         self.epoch = 0
@@ -724,6 +745,13 @@
         self.refused_plan = 0
         self.refused_coef = 0
         self.dropped = 0
+        self.count_events = []
+        self.interval_start = 0
+        self.status_arrivals = {}
+        self.status_waiting = deque()
+        self.status_pin = None
+        self.pin_state = "empty"
+        self.clear_q = False
         self.carrier_drops = [0] * CARRIERS
         self.write_counts = [0] * CARRIERS
         self.stores = [dict() for _ in range(CARRIERS)]
@@ -736,6 +764,17 @@
     def counts(self):
         return (self.bad, self.refused_plan, self.refused_coef, self.dropped)
 
+    def count_event(self, index, edge):
+        self.count_events.append((edge, index))
+
+    def interval_counts(self, edge):
+        """Counter values seen in the cycle that ends at the given edge, since the last clear."""
+        totals = [0, 0, 0, 0]
+        for landed, index in self.count_events:
+            if self.interval_start <= landed < edge:
+                totals[index] += 1
+        return tuple(min(total, COUNT_LIMIT) for total in totals)
+
     def agree(self, cycle, decisions, what):
         if len(set(decisions)) > 1:
             names = ", ".join(f"{timing.name}={decision}" for timing, decision in zip(self.timings, decisions))
@@ -801,6 +840,9 @@
                 discarding = False
             previous_reset = reset_level
 
+            if not discarding:
+                self.status_port(cycle, ready_level)
+
             # step the slot counter
             if ncr_level and not previous_ncr:
                 steps_due.add(cycle + 3)
@@ -847,8 +889,6 @@
                     continue
                 self.problem(cycle, f"reset meets burst {job.burst.ident} in {job.state} "
                                     f"({shadow.timing.name} timing)")
-            if shadow.status_requests or shadow.status_out != shadow.status_built:
-                self.problem(cycle, f"reset meets a status beat ({shadow.timing.name} timing)")
         for ident, counts in cut.items():
             if len(counts) != len(self.shadows) or len(set(counts)) > 1:
                 self.problem(cycle, f"reset cuts burst {ident} after {counts} beats, which depends on timing")
@@ -859,9 +899,17 @@
             if (not burst.dropped and burst.cut is None and burst.epoch == self.epoch
                     and not self.complete_before_reset(burst)):
                 burst.cleared = True
+        # A reset drops the waiting requests and a status beat held in the pin register
         for request in self.statuses:
-            if request.data is None and len(request.snapshots) < len(self.timings):
-                request.data = "cleared"
+            if request.data is None and cycle - MARGIN - STATUS_REQUEST_DELAY <= request.cycle:
+                self.problem(cycle, f"reset meets status request {request.identifier} in the configuration stages")
+        held = [request for request in self.statuses if request.data is None]
+        if self.status_pin is not None and self.pin_state == "status":
+            held.append(self.status_pin)
+        if held:
+            self.status_cuts.append(cycle)
+        for request in held:
+            request.data = "cleared"
         self.epoch += 1
         self.clear()
 
@@ -905,6 +953,7 @@
                 self.open_window(cycle, carrier, tick, length)
             elif distance < 0:
                 self.refused_plan = saturate(self.refused_plan)
+                self.count_event(COUNT_REFUSED_PLAN, cycle + LAND_REFUSED_PLAN)
 
     def live_bursts(self, carrier):
         return [burst for burst in self.carrier_bursts[carrier] if not burst.dropped]
@@ -918,15 +967,16 @@
         decisions = [sum(1 for other in live if shadow.in_flight(other)) >= 2 for shadow in self.shadows]
         if self.agree(cycle, decisions, f"window drop on carrier {carrier}"):
             burst.dropped = "two in flight"
-            self.count_drop(carrier)
+            self.count_drop(carrier, cycle + LAND_DROP_OPEN)
             return
         self.carrier_bursts[carrier].append(burst)
         for shadow in self.shadows:
             shadow.open(burst)
 
-    def count_drop(self, carrier):
+    def count_drop(self, carrier, edge):
         self.carrier_drops[carrier] = min(self.carrier_drops[carrier] + 1, DROP_LIMIT)
         self.dropped = saturate(self.dropped)
+        self.count_event(COUNT_DROPPED, edge)
 
     # Configuration packets
 
@@ -940,6 +990,7 @@
         if self.parser == "payload":
             if not last:
                 self.bad = saturate(self.bad)
+                self.count_event(COUNT_BAD, cycle + LAND_BAD)
                 self.parser = "discard"
                 return
             target = 1 - self.active
@@ -961,6 +1012,7 @@
             bad = bool(last) if kind == COEF else not last
         if bad:
             self.bad = saturate(self.bad)
+            self.count_event(COUNT_BAD, cycle + LAND_BAD)
             self.parser = "header" if last else "discard"
             return
 
@@ -972,6 +1024,7 @@
                          for shadow in self.shadows]
             if self.agree(cycle, decisions, f"coefficient set {inactive} in use"):
                 self.refused_coef = saturate(self.refused_coef)
+                self.count_event(COUNT_REFUSED_COEF, cycle + LAND_REFUSED_COEF)
                 self.parser = "discard"
                 return
             self.stash = (data >> 32) & 0xFFFFFFFFFFFFFFFF
@@ -989,27 +1042,57 @@
             disorder = len(queue) == 1 and to_signed(tick - queue[0][0], 32) <= 0
             if late or full or disorder:
                 self.refused_plan = saturate(self.refused_plan)
+                self.count_event(COUNT_REFUSED_PLAN, cycle + LAND_REFUSED_PLAN)
             else:
                 queue.append((tick, plan_length))
         elif kind == COUNTER_LOAD:
             self.config_marks.append((cycle, "load", None))
             self.pending_load = (data >> 32) & 0xFFFFFFFF
-        elif kind == STATUS:
+        elif kind in (STATUS, READ_CLEAR):
             self.config_marks.append((cycle, "status", None))
-            request = StatusRequest(len(self.statuses), cycle)
+            request = StatusRequest(len(self.statuses), cycle, kind == READ_CLEAR)
             self.statuses.append(request)
+            self.status_arrivals[cycle + STATUS_REQUEST_DELAY] = request
             for shadow in self.shadows:
                 shadow.request_status(request.identifier, cycle)
 
     def status_built(self, identifier, timing_name, cycle):
-        request = self.statuses[identifier]
-        request.snapshots[timing_name] = (self.counts(), self.counter & 0xFFFF, cycle)
-        if len(request.snapshots) == len(self.timings):
-            values = {snapshot[:2] for snapshot in request.snapshots.values()}
-            if len(values) > 1:
-                self.problem(cycle, f"status beat {identifier} depends on datapath timing {request.snapshots}")
-            counts, counter, _ = request.snapshots[self.timings[0].name]
-            request.data = status_data(counts, counter)
+        # The shadows time only the output; the beat's counts come from the status port.
+        self.statuses[identifier].snapshots[timing_name] = (None, None, cycle)
+
+    # Status port
+
+    def status_port(self, cycle, ready):
+        """Steps the request queue and the pin register for status beats, edge by edge. A status beat loaded at
+        edge r carries the counts that landed before edge r, and a clearing beat starts the new interval at r."""
+        blocked = self.clear_q
+        self.clear_q = False
+        arriving = self.status_arrivals.pop(cycle, None)
+        if not ready and self.pin_state == "unknown" and (self.status_waiting or arriving):
+            self.problem(cycle, "a status beat waits on a pin register that may or may not hold a burst beat")
+        free = ready or self.pin_state == "empty"
+        send = free and bool(self.status_waiting) and not blocked
+        if send:
+            request = self.status_waiting.popleft()
+            request.load_cycle = cycle
+            request.data = status_data(self.interval_counts(cycle), self.counter)
+            if request.clearing:
+                self.interval_start = cycle
+                self.clear_q = True
+        if arriving is not None:
+            if len(self.status_waiting) < STATUS_QUEUE:
+                self.status_waiting.append(arriving)
+            else:
+                arriving.data = "lost"
+
+        # Follow the pin register
+        if send:
+            self.status_pin = request
+            self.pin_state = "status"
+        elif free:
+            self.status_pin = None
+            waiting = [any(owner is not None for owner in shadow.fifo) for shadow in self.shadows]
+            self.pin_state = "unknown" if len(set(waiting)) > 1 else ("burst" if waiting[0] else "empty")
 
     # Sample beats and the buffer
 
@@ -1039,7 +1122,7 @@
             newest.dropped = "write guard"
             newest.drop_cycle = cycle
             newest.drop_beat = beat.index
-            self.count_drop(carrier)
+            self.count_drop(carrier, cycle + LAND_DROP_GUARD)
             for shadow in self.shadows:
                 text = shadow.remove(newest)
                 if text:
@@ -1085,7 +1168,8 @@
             if kind == "release":
                 window = (mark_cycle - MARGIN, mark_cycle + 2 * MARGIN)
             elif kind == "status":
-                window = (mark_cycle - MARGIN, mark_cycle + STATUS_SETTLE)
+                # The status port times requests exactly, so they need no margin from the steps.
+                continue
             else:
                 window = (mark_cycle - MARGIN, mark_cycle + CONFIG_SETTLE)
             for step in self.step_cycles:
@@ -1118,6 +1202,9 @@
         for reset_cycle, ident in self.cuts:
             if any(self.ready_history[reset_cycle:reset_cycle + 3]):
                 self.problem(reset_cycle, f"m_axis_tready is high while the reset cuts burst {ident}")
+        for reset_cycle in self.status_cuts:
+            if any(self.ready_history[reset_cycle:reset_cycle + 3]):
+                self.problem(reset_cycle, "m_axis_tready is high while the reset drops status requests")
         for burst in self.bursts:
             if burst.dropped or burst.cleared:
                 continue
@@ -1160,7 +1247,7 @@
         return [burst for burst in self.bursts if burst.cut is not None]
 
     def status_beats(self):
-        return [OutBeat(0, BEAT_STATUS, 1, request.data) for request in self.statuses
+        return [OutBeat(int(request.clearing), BEAT_STATUS, 1, request.data) for request in self.statuses
                 if isinstance(request.data, int)]
 
     def completion(self):
@@ -1168,4 +1255,5 @@
         for log in self.logs.values():
             cycles += [job.done_cycle for job in log.values() if job.done_cycle is not None]
         cycles += [snapshot[2] for request in self.statuses for snapshot in request.snapshots.values()]
+        cycles += [request.load_cycle for request in self.statuses if request.load_cycle is not None]
         return max(cycles)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 04:38:39.766531449 +0000
+++ b/model/gen_cases.py	2026-12-23 04:38:39.769202619 +0000
@@ -263,6 +263,25 @@
         self.config.append(model.Beat(cycles[0], CONFIG_USER, 1, data, tag="status"))
         return cycles[0]
 
+    def requests(self, k, kinds):
+        """Sends STATUS and READ_CLEAR requests, and bad packets for None, in consecutive cycles of one zone."""
+        cycles = self.zone(k, len(kinds), exclusive=True)
+        if cycles is None:
+            raise GenerationError(f"{self.name}: no room for {len(kinds)} requests at tick {k}")
+        for cycle, kind in zip(cycles, kinds):
+            self.request_at(cycle, kind)
+        return cycles
+
+    def request_at(self, cycle, kind):
+        if kind is None:
+            self.config.append(model.Beat(cycle, CONFIG_USER, 1, self.bad_data(), tag="config"))
+        else:
+            data = model.header_data(kind) | self.junk(32, 128)
+            self.config.append(model.Beat(cycle, CONFIG_USER, 1, data, tag="status"))
+
+    def bad_data(self):
+        return (model.header_data(model.STATUS) ^ 0x0001) | self.junk(32, 128)
+
     def plan(self, design, k_send=None):
         carrier = design.carrier
         lowest = max(self.last_anchor(design.tick_index), self.release_ticks[-1])
@@ -797,10 +816,23 @@
 
 def idle(builder):
     builder.noise = [35.0] * model.CARRIERS
+
+    # Leave a bad packet and a refused entry, then clear them long after the control gate has closed
+    builder.send(3, [(builder.bad_data(), 1)])
+    builder.send(4, [(builder.plan_data(0, builder.counter(4) - 100, 64), 1)])
     builder.stream_end = 5600
+    builder.requests(builder.tick_at(5400), [model.READ_CLEAR])
     builder.status(builder.tick_at(5500))
     builder.stream_end = 6000
 
+    def check(run):
+        counts = [status_counts(request) for request in run.statuses]
+        if counts != [(1, 1, 0, 0), (0, 0, 0, 0)] or not run.statuses[0].clearing:
+            raise GenerationError(f"idle: status counts {counts}")
+        builder.lines.append(f"clear at cycle {run.statuses[0].load_cycle} with the control gate closed; "
+                             f"status counts {counts}")
+    builder.checks.append(check)
+
 
 def reset(builder):
     span = builder.span
@@ -860,6 +892,9 @@
         k += 1
     drain_rise = builder.falling(k) + 8
     builder.ready_low(builder.close_time(drained) - 100, drain_fall + 2 * model.MARGIN)
+
+    # queue requests behind the held beat for the reset to drop
+    waiting = builder.requests(drain_tick - 1, [model.READ_CLEAR, model.STATUS, model.READ_CLEAR])
     builder.reset(drain_fall, drain_rise, test_mode=True)
     for offset in (0, 1):
         builder.config.append(model.Beat(drain_fall + offset, CONFIG_USER, 1, late_status | builder.junk(32, 128),
@@ -867,6 +902,9 @@
     stale = model.header_data(model.PLAN) | model.plan_fields(10, 64, STALE_TICK) | builder.junk(96, 128)
     held = model.Beat(drain_fall + 2, CONFIG_USER, 1, stale, tag="reset")
     builder.config.append(held)
+
+    # ask for both types after the release, plain first
+    builder.requests(builder.first_counting_tick(drain_rise) + 2, [model.STATUS, model.READ_CLEAR])
     builder.stream_end = drain_rise + 300
     builder.finish([acquired])
 
@@ -893,12 +931,15 @@
         cycles = [run.accepted[i] for i, flag in enumerate(run.discarded) if flag and run.accepted[i] >= drain_fall]
         if cycles != [drain_fall, drain_fall + 1]:
             raise GenerationError(f"reset: discarded beats at {cycles}, expected {[drain_fall, drain_fall + 1]}")
-        status = run.statuses[-1].data
-        if (status & 0xFFF, (status >> 12) & 0xFFF) != (0, 1):
-            raise GenerationError(f"reset: status after the test-mode reset is {status:#x}")
+        dropped = [request.data for request in run.statuses if request.cycle in waiting]
+        if dropped != ["cleared"] * 3:
+            raise GenerationError(f"reset: requests waiting at the reset ended as {dropped}")
+        after = [(status_counts(request), int(request.clearing)) for request in run.statuses[-3:]]
+        if after != [((0, 1, 0, 0), 0), ((0, 1, 0, 0), 1), ((0, 0, 0, 0), 0)]:
+            raise GenerationError(f"reset: status after the test-mode reset is {after}")
         builder.lines.append(f"burst on tick {drained.tick:#x} cut after {DRAIN_PULSES} beats by the reset before edge "
                              f"{drain_fall}; test-mode release before edge {drain_rise}, held beat accepted at "
-                             f"{drain_rise + 3}")
+                             f"{drain_rise + 3}; three requests behind the held beat dropped by the reset")
     builder.checks.append(check_drain)
 
 
@@ -956,17 +997,37 @@
                      (builder.plan_data(4, later.tick, p), 1)])
     builder.plans[4] += [(k, near.tick_index), (k, later.tick_index)]
     closing = builder.status(builder.tick_at(builder.end_time(later) + 900))
-    builder.stream_end = closing + 400
+
+    # READ_CLEAR with a wrong length and without tlast, and the next unused type, all bad
+    k = builder.tick_at(closing) + 2
+    builder.send(k, [(model.header_data(model.READ_CLEAR, 1) | junk(32, 128), 1)])
+    builder.send(k + 1, [(model.header_data(model.READ_CLEAR) | junk(32, 128), 0), (junk(0, 128), 1)])
+    builder.send(k + 2, [(model.header_data(6, 0) | junk(32, 128), 1)])
+    builder.status(k + 4)
+
+    # Send clearing and plain requests back to back with m_axis_tready high
+    # Bad packets between them land in the loading cycles and right after, so every beat after a clear
+    # depends on where the new interval starts.
+    clear = model.READ_CLEAR
+    kinds = [clear, model.STATUS, None, clear, clear, None, model.STATUS, None, None, model.STATUS, None]
+    last = builder.requests(k + 6, kinds)[-1]
+    builder.stream_end = last + 400
 
     def check(run):
         values = [request.data for request in run.statuses]
         counts = [(v & 0xFFF, (v >> 12) & 0xFFF, (v >> 24) & 0xFFF, (v >> 36) & 0xFFF) for v in values]
-        wanted = [(7, 0, 0, 0), (7, 3, 0, 0), (8, 3, 1, 0), (9, 6, 1, 0), (9, 7, 1, 0)]
+        wanted = [(7, 0, 0, 0), (7, 3, 0, 0), (8, 3, 1, 0), (9, 6, 1, 0), (9, 7, 1, 0), (12, 7, 1, 0),
+                  (12, 7, 1, 0), (1, 0, 0, 0), (1, 0, 0, 0), (1, 0, 0, 0), (2, 0, 0, 0), (3, 0, 0, 0)]
         if counts != wanted:
             raise GenerationError(f"config_errors: status counts {counts}, designed {wanted}")
+        tids = [int(request.clearing) for request in run.statuses]
+        loads = [request.load_cycle - run.statuses[6].load_cycle for request in run.statuses[6:]]
+        if tids[6:] != [1, 0, 1, 1, 0, 0] or loads != [0, 2, 3, 5, 7, 9]:
+            raise GenerationError(f"config_errors: back-to-back requests loaded at {loads} with tid {tids[6:]}")
         if after.burst.set_index != 0 or held.burst.set_index != 1:
             raise GenerationError("config_errors: coefficient sets bound wrongly")
-        builder.lines.append(f"status counts {counts}")
+        builder.lines.append(f"status counts {counts}; back-to-back requests loaded at {loads} cycles after the "
+                             f"first clear")
     builder.checks.append(check)
 
 
@@ -1040,6 +1101,27 @@
     others = [builder.burst(carrier, k + 1 + carrier % 3, span.span + 16 * (carrier % 2),
                             lateness=rng.randrange(LATE_MAX + 1), choice=rng.randrange(3)) for carrier in (2, 3, 4, 5)]
     builder.ready_random(hold_end, builder.end_time(report) + 600, high=(2, 60), low=(1, 30))
+
+    # Clear the drop count once the slice is idle and its control gate closed
+    k = builder.tick_at(max(builder.end_time(design) for design in [report] + others) + 900)
+    while any(tick in builder.zone_used for tick in range(k, k + 5)):
+        k += 1
+    idle_clear = builder.requests(k, [model.READ_CLEAR])[0]
+
+    # Hold a status beat behind m_axis_tready low, queue 15 requests behind it and lose a 16th
+    k += 2
+    held = builder.requests(k, [model.STATUS])[0]
+    clear = model.READ_CLEAR
+    kinds = [clear, model.STATUS, clear, clear, model.STATUS, model.STATUS, clear, model.STATUS,
+             clear, clear, clear, model.STATUS, model.STATUS, clear, model.STATUS, clear]
+    queued = builder.requests(k + 1, kinds[:8]) + builder.requests(k + 2, kinds[8:])
+    rise = builder.rising(k + 10) + 25
+    builder.ready_low(held - 1, rise)
+
+    # Land bad packets in the loading cycles of the first beats after the rise
+    for offset in (-1, 1, 4, 9, 14):
+        builder.request_at(rise + offset, None)
+    builder.stream_end = rise
     builder.finish([report] + others)
 
     def check(run):
@@ -1052,6 +1134,22 @@
                              f"after its close; descriptor of tick {report.tick:#x} reports 2 drops")
     builder.checks.append(check)
 
+    def check_requests(run):
+        requests = {request.cycle: request for request in run.statuses}
+        first = requests[idle_clear]
+        if status_counts(first) != (0, 0, 0, 3) or not first.clearing:
+            raise GenerationError(f"backpressure: the idle clear carries {status_counts(first)}")
+        if requests[held].load_cycle >= rise or status_counts(requests[held]) != (0, 0, 0, 0):
+            raise GenerationError("backpressure: the held status beat was not loaded before the rise")
+        outcomes = [requests[cycle].data for cycle in queued]
+        if outcomes[-1] != "lost" or not all(isinstance(data, int) for data in outcomes[:-1]):
+            raise GenerationError(f"backpressure: queued requests ended as {outcomes}")
+        loads = [requests[cycle].load_cycle - rise for cycle in queued[:-1]]
+        counts = [status_counts(requests[cycle])[0] for cycle in queued[:-1]]
+        builder.lines.append(f"idle clear carries 3 drops; 15 requests behind a held status beat loaded at "
+                             f"{loads} after the rise with bad counts {counts}; the 16th lost")
+    builder.checks.append(check_requests)
+
     def check_records(run):
         if victim.burst.drop_beat != refused:
             raise GenerationError(f"backpressure: the guard refused beat {victim.burst.drop_beat}, not the paired "
@@ -1240,14 +1338,72 @@
     builder.send(k, [(builder.plan_data(4, doomed, 64), 1)])
     builder.load(k + 4, (doomed + 20) & 0xFFFFFFFF)
     after = builder.burst(5, k + 5 + 10, span.span, lateness=14, choice=1)
-    builder.finish([after])
+    middle = builder.finish([after], tail=0)
+
+    # Saturate count_bad and bring count_refused_plan to 4,090 with one-beat packets in three cycles of four
+    cycle = builder.rising(middle + 1)
+    packets = ["bad", "plan"] * 4089 + ["bad"] * 11
+    for kind in packets:
+        if kind == "bad":
+            data = builder.bad_data()
+        else:
+            data = builder.plan_data(12, builder.counter(builder.tick_at(cycle)) - 1000, 64)
+        builder.config.append(model.Beat(cycle, CONFIG_USER, 1, data, tag="config"))
+        cycle += 2 if cycle % 4 == 3 else 1
+
+    # Crowd carriers 15 and 14 so that a third window on each is dropped at the clearing steps
+    k = builder.tick_at(cycle) + 6
+    crowds = {}
+    for carrier in (15, 14):
+        first = builder.burst(carrier, k, 128, lateness=20, choice=0)
+        k_second = builder.clear_tick(carrier, k + 1)
+        while builder.first_beat_at(carrier, k_second) < builder.first_beat_at(carrier, k) + 1:
+            k_second = builder.clear_tick(carrier, k_second + 1)
+        second = builder.burst(carrier, k_second, span.span, s_pre=first.s_pre, amplitude=0.0)
+        crowds[carrier] = (first, second, builder.tick_at(builder.close_time(second) + 6 * BEAT))
+    k_load = max(crowds[15][2] - 1, crowds[14][2] - 2) + 1
+
+    # Queue two entries on each of carriers 0 to 11 that the load passes, so that 12 pop late at each of
+    # the two steps after it
+    before = builder.counter(k_load + 1)
+    jump = (before + 100) & 0xFFFFFFFF
+    for order, tick in enumerate((before + 50, before + 51)):
+        for group in range(3):
+            items = [(builder.plan_data(carrier, tick & 0xFFFFFFFF, 64), 1)
+                     for carrier in range(4 * group, 4 * group + 4)]
+            builder.send(k_load - 8 + 3 * order + group, items)
+    builder.load(k_load, jump)
+    thirds = [builder.burst(15, k_load + 1, span.span, amplitude=0.0, outcome="two in flight", send=False),
+              builder.burst(14, k_load + 2, span.span, amplitude=0.0, outcome="two in flight", send=False)]
+    builder.send(k_load - 2, [(builder.plan_data(third.carrier, third.tick, third.length), 1) for third in thirds])
+
+    # Clear A is loaded in the cycle in which the late pops and a drop of the first step land, clear B one
+    # cycle before those of the second step, each with bad packets beside it
+    step_a = builder.rising(k_load + 1) + 3
+    builder.request_at(step_a + 1, model.READ_CLEAR)
+    for offset in (3, 4, 22):
+        builder.request_at(step_a + offset, None)
+    step_b = builder.rising(k_load + 2) + 3
+    builder.request_at(step_b, model.READ_CLEAR)
+    for offset in (2, 3):
+        builder.request_at(step_b + offset, None)
+    builder.finish([crowds[carrier][index] for carrier in (14, 15) for index in (0, 1)])
 
     def check(run):
-        status = run.statuses[-1].data
-        if (status >> 12) & 0xFFF != 1:
+        counts = [status_counts(request) for request in run.statuses]
+        if counts[0] != (0, 1, 0, 0):
             raise GenerationError("counter_wrap: the late entry was not refused")
         ticks = [hex(d.tick) for d in designs + [after]]
         builder.lines.append(f"windows at ticks {', '.join(ticks)}; entry {doomed:#x} refused after the load")
+        wanted = [(4095, 4090, 0, 0), (3, 12, 0, 1), (2, 12, 0, 1)]
+        clears = run.statuses[1:]
+        loads = [request.load_cycle for request in clears[:2]]
+        if counts[1:] != wanted or [request.clearing for request in clears] != [True, True, False]:
+            raise GenerationError(f"counter_wrap: status counts {counts[1:]}, designed {wanted}")
+        if loads != [step_a + 4, step_b + 3]:
+            raise GenerationError(f"counter_wrap: clears loaded at {loads}, steps at {step_a} and {step_b}")
+        builder.lines.append(f"clears at {loads[0]} and {loads[1]} beside steps {step_a} and {step_b} with 12 late "
+                             f"entries and a drop each; status counts {counts[1:]}")
     builder.checks.append(check)
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 04:38:39.766640453 +0000
+++ b/model/test_model.py	2026-12-23 04:38:39.769300282 +0000
@@ -304,10 +304,24 @@
     assert (data & 0xFFF, (data >> 12) & 0xFFF, (data >> 36) & 0xFFF, data >> 48) == (4, 2, 0, 2), hex(data)
 
 
+def test_status_clear():
+    clear = model.header_data(model.READ_CLEAR)
+    status = model.header_data(model.STATUS)
+    bad = model.header_data(model.STATUS) ^ 1
+    beats = [config(26, bad), config(30, clear), config(31, status), config(32, bad), config(33, clear),
+             config(34, clear), config(40, model.header_data(model.READ_CLEAR, 1)), config(115, status)]
+    run = control_run(beats, base_events(), 300)
+    assert not run.problems, run.problems
+    loads = [(request.load_cycle, request.clearing, request.data & 0xFFF) for request in run.statuses]
+    assert loads == [(33, True, 1), (35, False, 1), (36, True, 1), (38, True, 0), (118, False, 1)], loads
+    assert [beat.tid for beat in run.status_beats()] == [1, 0, 1, 1, 0]
+
+
 TESTS = [test_span_constants, test_tables, test_latency_table, test_cordic_quadrants, test_delta_wrap,
          test_amp_square_root, test_zero_input, test_clean_burst_peak, test_known_answer, test_last_candidates,
          test_other_spans, test_line_formats, test_comparison_detects_corruption, test_reset_acceptance,
-         test_test_mode_release, test_reset_cuts_output, test_window_boundary, test_config_errors]
+         test_test_mode_release, test_reset_cuts_output, test_window_boundary, test_config_errors,
+         test_status_clear]
 
 
 def main():
