--- a/model/ppmrx_model.py
+++ b/model/ppmrx_model.py
@@ -1,3 +1,4 @@
+from itertools import chain
 from operator import itemgetter
 
 # CODE CONSTANTS
@@ -512,6 +513,57 @@
         self.bins = count
 
 
+# HOST REQUESTS
+CONTROL = 0x01
+SOFT_RESET = 0x02
+SOFT_RESET_CYCLES = 16
+INTAKE, DECODER, OUTPUT = 0, 1, 2
+REVISIONS = ("1.0", "1.1")
+
+
+class Registers:
+    """CONTROL and the soft reset pulses, a core cycle a step.
+
+    Revision 1.1 also starts the intake reset on a CONTROL write that clears
+    RUN while it is set, so that the time base takes a new reference before
+    RUN is set again. A 1.0 die needs the SOFT_RESET write for that.
+    """
+
+    def __init__(self, control=0, revision="1.1"):
+        if revision not in REVISIONS:
+            raise ValueError("unknown revision " + revision)
+        self.revision = revision
+        self.run = bool(control & 1)
+        self.override = bool(control & 2)
+        self.pulses = [0, 0, 0]         # core cycles left, by unit
+
+    def write(self, address, value):
+        """Units whose reset the write starts. A unit in reset is not restarted."""
+        requests = [False, False, False]
+        if address == CONTROL:
+            requests[INTAKE] = self.revision == "1.1" and self.run and not value & 1
+            self.run = bool(value & 1)
+            self.override = bool(value & 2)
+        elif address == SOFT_RESET:
+            requests = [bool((value >> unit) & 1) for unit in range(3)]
+        started = []
+        for unit, request in enumerate(requests):
+            if request and not self.pulses[unit]:
+                self.pulses[unit] = SOFT_RESET_CYCLES
+                started.append(unit)
+        return started
+
+    def cycle(self, count=1):
+        self.pulses = [max(0, left - count) for left in self.pulses]
+
+    def read(self, address):
+        if address == CONTROL:
+            return (self.override << 1) | self.run
+        if address == SOFT_RESET:
+            return sum(1 << unit for unit, left in enumerate(self.pulses) if left)
+        raise ValueError("no such register in the model")
+
+
 # DIE CONFIGURATION
 class Config:
     def __init__(self, next_mode=0x0C50, iter_max=6, dead_time=0x28, sync=0x020C,
@@ -552,13 +604,17 @@
 class Die:
     """Receiver and decoder from FIFO entries to output bytes.
 
-    Slot closes are driven by entries, not by clk cycles. The time of an
-    entry (R) stands in for the core time where a duration in core cycles
-    matters (histogram scan, decoder passes).
+    Slot closes are driven by entries, not by clk cycles. Where a duration
+    in core cycles matters (histogram scan, decoder passes), the die time
+    stands in for core time: 40 units an evt_clk cycle from the first
+    event, counted on while the intake is stopped.
     """
 
-    def __init__(self, config):
+    def __init__(self, config, revision="1.1"):
         self.config = config
+        self.registers = Registers(config.control, revision)
+        self.elapsed = None
+        self.core_ps = 0
         self.order, self.width = 32, 80
         self.armed = True               # NEXT_MODE written before the stream
         self.next_mode = config.next_mode
@@ -606,7 +662,7 @@
 
     # metric parameters in force
     def scale_hit_erase(self):
-        if self.config.override:
+        if self.registers.override:
             word = self.config.metric_set
             return word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF
         if self.estimates is None:
@@ -614,21 +670,30 @@
         return self.estimates.scale, self.estimates.hit, self.estimates.erase
 
     # FIFO entries
+    # An entry stands for one evt_clk cycle. None is taken while RUN is
+    # clear or the intake is in reset.
     def entry(self, valid, data=0):
+        self.core_ps += CYCLE_UNITS * UNIT_PS
+        self.registers.cycle(self.core_ps // CORE_PERIOD_PS)
+        self.core_ps %= CORE_PERIOD_PS
+        if self.elapsed is not None:
+            self.elapsed += CYCLE_UNITS
+        if not self.registers.run or self.registers.pulses[INTAKE]:
+            return
         stamp = data & STAMP_MASK
         dead = (data >> 15) & 1
         if not self.started:
             if not valid:
                 return
             self.started = True
-            self.elapsed = 0
+            if self.elapsed is None:
+                self.elapsed = 0
             self.reference = stamp
             self.start_time = stamp
             self.count = 0
             t = stamp
         else:
             self.reference = (self.reference + CYCLE_UNITS) & TIME_MASK
-            self.elapsed += CYCLE_UNITS
             if valid:
                 d = (stamp - self.reference) & STAMP_MASK
                 if d >= 1 << 14:
@@ -637,7 +702,7 @@
                 t = (self.reference + d) & TIME_MASK
             else:
                 t = (self.reference - IDLE_LAG) & TIME_MASK
-        self.now = self.reference
+        self.now = self.elapsed & TIME_MASK
         while time_diff(t, self.start_time) >= self.width:
             self.close_slot()
         if not valid:
@@ -657,6 +722,34 @@
             if self.histogram[index] < 0xFFFFFFFF:
                 self.histogram[index] += 1
 
+    # host writes
+    def write(self, address, value):
+        started = self.registers.write(address, value)
+        if INTAKE in started:
+            self.intake_reset()
+        if address == CONTROL and value & 4 and self.locked:
+            self.lose_lock(self.start_time)
+        return started
+
+    # MODE, PHASE, the hit history and the buffers that the decoder holds
+    # are kept. The history refills before the estimates of the first
+    # window allow a lock.
+    def intake_reset(self):
+        if self.locked:
+            self.lose_lock(self.start_time)
+        self.started = False
+        self.count = 0
+        self.blind_start = 0
+        self.blind_end = 0
+        self.pending_correction = None
+        self.histogram = [0] * 256
+        self.counting = True
+        self.window_slots = 0
+        self.scan_end = None
+        self.scan_result = None
+        self.estimates = None
+        self.frame = 0
+
     # slot close
     def close_slot(self):
         config = self.config
@@ -852,10 +945,15 @@
         previous = cycle
 
 
-def run_die(config, events, tail_cycles=0):
-    die = Die(config)
-    for valid, data in entries_from_events(events):
+def run_die(config, events, tail_cycles=0, writes=(), revision="1.1"):
+    """Die fed with events. writes holds (cycle, address, value) host writes,
+    cycles counted as in events, each made before the entry of its cycle."""
+    die = Die(config, revision)
+    pending = sorted(writes)
+    cycle = events[0][0] if events else 0
+    for valid, data in chain(entries_from_events(events), [(0, 0)] * tail_cycles):
+        while pending and pending[0][0] <= cycle:
+            die.write(*pending.pop(0)[1:])
         die.entry(valid, data)
-    for _ in range(tail_cycles):
-        die.entry(0)
+        cycle += 1
     return die
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -284,3 +284,114 @@
     for handover in handovers:
         tx = stream.frame_at(stream.first_time + handover.data_time)
         assert handover.data == stream.frames[tx].data
+
+
+# HOST REQUESTS
+def intake_starts(registers, writes):
+    """Writes in a row, one core cycle apart, and whether each started the intake reset."""
+    started = []
+    for address, value in writes:
+        started.append(model.INTAKE in registers.write(address, value))
+        registers.cycle()
+    return started
+
+
+def test_intake_reset_requests():
+    registers = model.Registers(0, "1.1")
+    writes = [(model.CONTROL, 0x0001), (model.CONTROL, 0x0005), (model.CONTROL, 0x0003),
+              (model.CONTROL, 0x0000)]
+    assert intake_starts(registers, writes) == [False, False, False, True]
+    registers.cycle(model.SOFT_RESET_CYCLES)
+    writes = [(model.CONTROL, 0x0000), (model.CONTROL, 0x0002), (model.SOFT_RESET, 0x0006),
+              (model.SOFT_RESET, 0x0001)]
+    assert intake_starts(registers, writes) == [False, False, False, True]
+    assert not registers.run and registers.override
+
+
+def test_intake_reset_on_1_0():
+    registers = model.Registers(1, "1.0")
+    assert intake_starts(registers, [(model.CONTROL, 0x0000)]) == [False]
+    assert registers.read(model.SOFT_RESET) == 0
+    assert intake_starts(registers, [(model.SOFT_RESET, 0x0001)]) == [True]
+
+
+def test_intake_reset_length():
+    # neither request restarts a pulse that the other started
+    registers = model.Registers(1, "1.1")
+    assert registers.write(model.CONTROL, 0x0000) == [model.INTAKE]
+    readings = []
+    for cycle in range(20):
+        if cycle == 6:
+            assert registers.write(model.SOFT_RESET, 0x0003) == [model.DECODER]
+        readings.append(registers.read(model.SOFT_RESET) & 1)
+        registers.cycle()
+    assert readings == [1] * 16 + [0] * 4
+    assert registers.write(model.SOFT_RESET, 0x0001) == [model.INTAKE]
+    assert registers.write(model.CONTROL, 0x0001) == []
+    assert registers.write(model.CONTROL, 0x0000) == []
+
+
+# RUN CLEARED AND SET AGAIN
+PAUSE_STREAM = []
+PAUSE_AT = 25000
+
+
+def pause_stream():
+    if not PAUSE_STREAM:
+        PAUSE_STREAM.append(channel.make_stream(6, [(16, 80)] * 4, 6.0, 0.04))
+    return PAUSE_STREAM[0]
+
+
+def pause_config():
+    return model.Config(next_mode=model.mode_word(16, 80), hist_window=0)
+
+
+def paused_die(revision, pause, soft_reset=False):
+    """A die whose host clears RUN in the second frame and sets it again pause cycles later."""
+    stream = pause_stream()
+    stop = stream.events[0][0] + PAUSE_AT
+    writes = [(stop, model.CONTROL, 0x0000), (stop + pause, model.CONTROL, 0x0001)]
+    if soft_reset:
+        writes.append((stop + pause // 2, model.SOFT_RESET, 0x0001))
+    die = model.run_die(pause_config(), stream.events, 100, writes, revision)
+    after = []
+    for handover in die.decode_all():
+        if handover.data_time >= (stop - stream.events[0][0]) * model.CYCLE_UNITS:
+            tx = stream.frame_at(stream.first_time + handover.data_time)
+            after.append(handover.data == stream.frames[tx].data)
+    return die, stop, after
+
+
+def test_run_clear_resets_intake():
+    stream = pause_stream()
+    stop = [(stream.events[0][0] + PAUSE_AT, model.CONTROL, 0x0000)]
+    die = model.run_die(pause_config(), stream.events, 0, stop, "1.1")
+    assert [event for event, _, _ in die.lock_log] == ["gained", "lost"]
+    assert die.estimates is None and die.frame == 0 and not die.started
+    assert die.registers.read(model.SOFT_RESET) == 0
+    die = model.run_die(pause_config(), stream.events, 0, stop, "1.0")
+    assert die.locked and die.estimates is not None and die.started
+
+
+def test_pause_relocks():
+    die, stop, after = paused_die("1.1", 1434)
+    assert [event for event, _, _ in die.lock_log] == ["gained", "lost", "gained"]
+    stopped = (stop - pause_stream().events[0][0]) * model.CYCLE_UNITS
+    window = (1 << 10) * 80
+    assert abs(die.lock_log[1][1] - stopped) < model.IDLE_LAG + 80
+    assert die.lock_log[2][1] > stopped + 1434 * model.CYCLE_UNITS + window
+    assert after == [True]
+    assert die.late_events == 0
+
+
+def test_pause_on_1_0():
+    # After 1,434 cycles (57,360 units, 24,592 modulo the 15-bit stamp) the
+    # stale reference runs about 8,200 units ahead of the stamps, so every
+    # event falls behind the open slot and lock is never found again.
+    die, _, after = paused_die("1.0", 1434)
+    assert die.late_events > 1000
+    assert after == [False]
+    assert die.lock_log[-1][0] == "lost"
+    die, _, after = paused_die("1.0", 1434, soft_reset=True)
+    assert after == [True]
+    assert die.late_events == 0
