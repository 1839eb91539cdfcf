diff --git a/model/edc_model.py b/model/edc_model.py
--- a/model/edc_model.py
+++ b/model/edc_model.py
@@ -61,6 +61,8 @@ STATUS_SWAP_DROPPED     = 1 << 8
 # response status
 RESPONSE_OK         = 0
 RESPONSE_RANGE      = 1
+RESPONSE_PENDING    = 2
+RESPONSE_REFUSED    = 3
 
 PASS_THROUGH_COEFFICIENTS = (0, 64, 0, 0, 0, 0)
 
@@ -303,6 +305,14 @@ class SwapControl:
     def busy(self):
         return self.flight is not None
 
+    # A deferred swap waits for its pulse from A to P. The strobe is already
+    # set in P, because begin() runs ahead of the packet unit.
+    def waiting(self, cycle):
+        flight = self.flight
+        if flight is None or flight.immediate:
+            return False
+        return flight.strobe is None or cycle <= flight.strobe - 4
+
 # ----------------------------------------------------------------------------
 # Capture buffer
 # ----------------------------------------------------------------------------
@@ -315,6 +325,7 @@ class CaptureUnit:
     def __init__(self):
         self.buffer = [[0] * PHASES for _ in range(CAPTURE_VECTORS)]
         self.log = []
+        self.packet_read = None
         self.reset()
 
     def reset(self):
@@ -347,6 +358,10 @@ class CaptureUnit:
         if self.state == "armed" and self.start is None and align:
             self.start = cycle
 
+        # Armed up to the start cycle, running from the cycle after it
+        if self.state == "armed" and self.start is not None and cycle > self.start:
+            self.state = "running"
+
         if self.blocked and self.start is not None:
             if self.start <= cycle < self.start + CAPTURE_VECTORS:
                 self.writes[cycle + self.WRITE_DELAY] = (cycle - self.start,
@@ -357,7 +372,6 @@ class CaptureUnit:
             return
         word, data = landing
         self.buffer[word] = data
-        self.state = "running"
         if word == CAPTURE_VECTORS - 1:
             self.state = "idle"
             self.window_valid = True
@@ -368,6 +382,10 @@ class CaptureUnit:
     def sample(self, index):
         return self.buffer[index // PHASES][index % PHASES]
 
+    def registers(self):
+        return {"state": self.state, "window_valid": self.window_valid,
+                "window_id": self.window_id}
+
 # ----------------------------------------------------------------------------
 # LMS trainer
 # ----------------------------------------------------------------------------
@@ -384,10 +402,11 @@ class Trainer:
         self.applied   = 0
         self.discarded = 0
         self.command   = None
+        self.job       = None
 
     @property
     def busy(self):
-        return self.command is not None
+        return self.command is not None or self.job is not None
 
     def start(self, cycle, profile, load, commit, immediate):
         stages = (["load"] if load else []) + (["write", "request"] if commit else [])
@@ -395,25 +414,56 @@ class Trainer:
             self.command = {"profile": profile, "immediate": immediate,
                             "stages": stages, "start": cycle + 1}
 
-    # A report is applied in the cycle it is taken, so trainer_busy covers
-    # only loads and commits
-    def report(self, index, error_sign, number, capture):
-        if not capture.window_valid or number != capture.window_id:
-            self.discarded = (self.discarded + 1) & 0xFFFF
-            return False
+    def take_report(self, cycle, index, error_sign, number):
+        self.job = {"index": index, "error_sign": error_sign, "number": number,
+                    "read": cycle + 1, "update": None}
+
+    def discard(self):
+        self.discarded = (self.discarded + 1) & 0xFFFF
+        self.job = None
+
+    # The buffer read sees the capture registers as they were before the
+    # packet unit's write in the same cycle. A capture armed and not started
+    # may never get its pulse, so a report that meets one is discarded.
+    def read_report(self, cycle, capture, seen):
+        job = self.job
+        if seen["state"] == "armed":
+            self.discard()
+            return
+        if seen["state"] == "running" or capture.packet_read == cycle:
+            return
+        if not seen["window_valid"] or job["number"] != seen["window_id"]:
+            self.discard()
+            return
 
         half = self.taps_count // 2
-        error_term = 1 if error_sign else -1
+        regressors = []
         for k in range(self.taps_count):
-            j = index + k - half
+            j = job["index"] + k - half
             if 0 <= j < CAPTURE_SAMPLES:
-                regressor_term = 1 if field(capture.sample(j)) >= 64 else -1
-                self.taps[k] = sat8(self.taps[k]
-                                    - self.step * error_term * regressor_term)
+                regressors.append(1 if field(capture.sample(j)) >= 64 else -1)
+            else:
+                regressors.append(None)
+        job["regressors"] = regressors
+        job["update"] = cycle + 2
+
+    def update_taps(self, step):
+        job = self.job
+        error_term = 1 if job["error_sign"] else -1
+        for k, regressor_term in enumerate(job["regressors"]):
+            if regressor_term is not None:
+                self.taps[k] = sat8(self.taps[k] - step * error_term * regressor_term)
         self.applied = (self.applied + 1) & 0xFFFF
-        return True
+        self.job = None
+
+    def clock(self, cycle, swap, capture, seen, step):
+        job = self.job
+        if job is not None and cycle >= job["read"]:
+            if job["update"] is None:
+                self.read_report(cycle, capture, seen)
+            elif cycle == job["update"]:
+                self.update_taps(step)
 
-    def clock(self, cycle, swap):
         command = self.command
         if command is None or cycle < command["start"]:
             return
@@ -484,12 +534,21 @@ class PacketUnit:
         if last:
             self.packet = None
 
+    # The status is fixed here, in the cycle the request executes, and the
+    # response waits with the request until the outbound stream is empty
     def respond(self, opcode, tag, status, address, data_words=()):
         header = ((opcode << 28) | (tag << 24) | (status << 20)
                   | (address & 0xFFFF))
-        words = [header] + list(data_words)
+        self.request["response"] = [header] + list(data_words)
+
+    def release(self):
+        request = self.request
+        if request is None or "response" not in request or self.outbound:
+            return
+        words = request["response"]
         for i, word in enumerate(words):
             self.outbound.append((word, i == 0, i == len(words) - 1))
+        self.request = None
 
 # ----------------------------------------------------------------------------
 # Block
@@ -600,13 +659,20 @@ class VandaliaEdc:
         address  = request["low_bits"] & 0xFFFF
         payload  = request["payload"]
         packets  = self.packets
-
-        if opcode != OP_ERROR_REPORT and packets.outbound:
-            return
+        capture  = self.capture
 
         if opcode == OP_REGISTER_WRITE:
             data = payload[0]
-            if address == REG_TRAIN_CTRL and data & 0x300 and self.trainer.busy:
+
+            # A commit is refused while the pending slot is full behind a
+            # deferred swap that waits for its pulse, because the slot would
+            # not empty before that pulse. The refusal does not wait for the
+            # trainer.
+            if (address == REG_TRAIN_CTRL and data & 0x200
+                    and self.swap.pending is not None and self.swap.waiting(cycle)):
+                packets.respond(opcode, tag, RESPONSE_REFUSED, address)
+                return
+            if address == REG_TRAIN_CTRL and self.trainer.busy:
                 return
             status = self.write_register(cycle, address, data)
             packets.respond(opcode, tag, status, address)
@@ -635,23 +701,25 @@ class VandaliaEdc:
                 packets.respond(opcode, tag, RESPONSE_RANGE, address, [0, 0])
 
         elif opcode == OP_ERROR_REPORT:
-            if self.capture.blocked or self.trainer.busy:
+            if self.trainer.busy:
                 return
             low_bits = request["low_bits"]
-            self.trainer.report(low_bits & 0xFFF, (low_bits >> 12) & 1,
-                                (low_bits >> 16) & 0xF, self.capture)
+            self.trainer.take_report(cycle, low_bits & 0xFFF, (low_bits >> 12) & 1,
+                                     (low_bits >> 16) & 0xF)
+            packets.request = None
 
+        # A read that meets an armed capture completes at once, because the
+        # pulse that starts the capture may never come
         elif opcode == OP_CAPTURE_READ:
-            if self.capture.blocked:
-                return
-            if address < CAPTURE_READ_WORDS:
-                samples = [self.capture.sample(4 * address + j) for j in range(4)]
+            if address >= CAPTURE_READ_WORDS:
+                packets.respond(opcode, tag, RESPONSE_RANGE, address, [0])
+            elif capture.state == "armed":
+                packets.respond(opcode, tag, RESPONSE_PENDING, address, [0])
+            elif not capture.blocked:
+                capture.packet_read = cycle
+                samples = [capture.sample(4 * address + j) for j in range(4)]
                 packets.respond(opcode, tag, RESPONSE_OK, address,
                                 [encode_bytes(samples)])
-            else:
-                packets.respond(opcode, tag, RESPONSE_RANGE, address, [0])
-
-        packets.request = None
 
     # ------------------------------------------------------------------------
     # Datapath
@@ -744,9 +812,14 @@ class VandaliaEdc:
         self.store.claimed = False
         self.swap.begin(cycle, align)
         self.capture.clock(cycle, align, intensities)
-        if self.packets.request is not None and cycle >= self.packets.request["ready_at"]:
-            self.execute_request(cycle)
-        self.trainer.clock(cycle, self.swap)
+        seen = self.capture.registers()
+        step = self.trainer.step
+        request = self.packets.request
+        if request is not None and cycle >= request["ready_at"]:
+            if "response" not in request:
+                self.execute_request(cycle)
+            self.packets.release()
+        self.trainer.clock(cycle, self.swap, self.capture, seen, step)
 
         # Streams
         if pkt_in_valid and outputs["pkt_in_ready"]:
diff --git a/model/tests/test_model.py b/model/tests/test_model.py
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -14,6 +14,7 @@ sys.path.insert(0, str(ROOT))
 from model import gen_vectors  # noqa: E402
 from model.edc_model import (  # noqa: E402
     ACTIVE_PASS_THROUGH,
+    OP_CAPTURE_READ,
     OP_REGISTER_READ,
     OP_REGISTER_WRITE,
     OP_STORE_READ,
@@ -30,9 +31,16 @@ from model.edc_model import (  # noqa: E402
     REG_TRAIN_CTRL,
     REG_TRAIN_STEP,
     REG_TRAIN_TAP,
+    RESPONSE_OK,
+    RESPONSE_PENDING,
+    RESPONSE_RANGE,
+    RESPONSE_REFUSED,
+    STATUS_CAPTURE_ARMED,
+    STATUS_CAPTURE_RUNNING,
     STATUS_SWAP_BUSY,
     STATUS_SWAP_DROPPED,
     STATUS_SWAP_PENDING,
+    STATUS_TRAINER_BUSY,
     KernelStore,
     SwapControl,
     VandaliaEdc,
@@ -108,13 +116,19 @@ class Bench:
         while not self.model.outputs()["pkt_in_ready"]:
             self.tick()
 
-    def send(self, words):
+    # A word that is not taken within 1,000 cycles fails the test instead of
+    # hanging it
+    def send(self, words, on_last=None):
         for i, word in enumerate(words):
+            last = i == len(words) - 1
+            overrides = dict(on_last or {}) if last else {}
+            offered = self.cycle
             while True:
                 cycle = self.cycle
+                assert cycle - offered < 1000, "pkt_in_ready stayed low"
                 out = self.tick(pkt_in_valid=1, pkt_in_data=word,
                                 pkt_in_first=int(i == 0),
-                                pkt_in_last=int(i == len(words) - 1))
+                                pkt_in_last=int(last), **overrides)
                 if out["pkt_in_ready"]:
                     break
         return cycle
@@ -559,17 +573,194 @@ def test_stale_and_waiting_reports_are_discarded():
     bench.settle()
     assert bench.read_register(REG_REPORT_COUNT) == (1 << 16) | 1
 
-    # a report for window 1 sent while capture 2 runs waits and then finds window 2
+    # a report for window 1 sent while capture 2 runs waits in the trainer,
+    # with the packet unit free, and then finds window 2
     bench.send(register_write_packet(REG_CAPTURE_CTRL, capture_ctrl_value(True, True)))
     bench.settle()
     bench.send(error_report_packet(100, 1, 1))
-    waiting = bench.cycle
-    bench.settle(20)
-    assert not any(out["pkt_in_ready"] for out in bench.outputs[waiting:waiting + 20])
+    bench.settle()
+    status = bench.read_register(REG_STATUS)
+    assert status & STATUS_CAPTURE_RUNNING and status & STATUS_TRAINER_BUSY
     bench.settle(60)
     assert bench.read_register(REG_REPORT_COUNT) == (2 << 16) | 1
 
 
+def status_of(response):
+    return (response[0] >> 20) & 0xF
+
+
+def test_capture_read_at_an_armed_capture_completes_with_status_2():
+    bench = started_bench(seed=21)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
+    assert bench.model.status() & STATUS_CAPTURE_ARMED
+
+    # No pulse comes. The range is checked first.
+    first = len(bench.responses)
+    bench.send(capture_read_packet(5, tag=1))
+    bench.settle()
+    bench.send(capture_read_packet(1024, tag=2))
+    bench.settle()
+    assert bench.responses[first:] == [
+        [packet_header(OP_CAPTURE_READ, 5, 1) | (RESPONSE_PENDING << 20), 0],
+        [packet_header(OP_CAPTURE_READ, 1024, 2) | (RESPONSE_RANGE << 20), 0],
+    ]
+
+    # A read executed in the start cycle still finds the capture armed. Its
+    # status stays while the response waits for pkt_out_ready.
+    w = bench.send(capture_read_packet(6, tag=3))
+    bench.tick(dac_align=1, pkt_out_ready=0)
+    bench.run(10, pkt_out_ready=0)
+    assert bench.model.capture.start == w + 2
+    assert bench.model.status() & STATUS_CAPTURE_RUNNING
+    bench.settle()
+    assert bench.responses[-1] == [packet_header(OP_CAPTURE_READ, 6, 3)
+                                   | (RESPONSE_PENDING << 20), 0]
+
+
+def test_capture_read_at_a_running_capture_waits_for_the_new_window():
+    bench = started_bench(seed=22)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
+    bench.settle(80)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
+
+    # The pulse with the read's last word starts the capture one cycle before
+    # the read executes
+    first = len(bench.responses)
+    w = bench.send(capture_read_packet(5, tag=1), on_last={"dac_align": 1})
+    start = w + 1
+    bench.settle(30)
+    assert bench.responses[first:] == []
+    assert not any(out["pkt_in_ready"] for out in bench.outputs[w + 1:])
+    bench.settle(50)
+
+    samples = bench.inputs[start]["smp_data"][20:24]
+    assert bench.model.capture.log[-1]["start"] == start
+    assert bench.responses[first:] == [[packet_header(OP_CAPTURE_READ, 5, 1)
+                                | (RESPONSE_OK << 20), encode_bytes(samples)]]
+
+
+def test_report_at_an_armed_capture_is_discarded():
+    bench = started_bench(samples=pattern)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
+    bench.settle(80)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
+
+    # Taken in w+2, read and discarded in w+3
+    w = bench.send(error_report_packet(100, 1, 0))
+    bench.settle()
+    assert bench.snapshots[w + 3]["status"] & STATUS_TRAINER_BUSY
+    assert not bench.snapshots[w + 4]["status"] & STATUS_TRAINER_BUSY
+    assert bench.read_register(REG_REPORT_COUNT) == 1 << 16
+    assert bench.model.trainer.taps == list(PASS_TAPS)
+    assert bench.model.status() & STATUS_CAPTURE_ARMED
+
+
+def test_waiting_report_meets_a_rearmed_capture():
+    bench = started_bench(samples=pattern)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
+    bench.settle(80)
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
+    bench.send(error_report_packet(100, 1, 1))
+    bench.settle()
+    status = bench.model.status()
+    assert status & STATUS_CAPTURE_RUNNING and status & STATUS_TRAINER_BUSY
+
+    # The write in w+2 cancels capture 1 and arms capture 2, which gets no
+    # pulse. The report still waits in w+2 and is discarded in w+3.
+    w = bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
+    assert bench.snapshots[w + 3]["status"] & STATUS_TRAINER_BUSY
+    assert not bench.snapshots[w + 4]["status"] & STATUS_TRAINER_BUSY
+    assert bench.read_register(REG_REPORT_COUNT) == 1 << 16
+    assert bench.model.trainer.taps == list(PASS_TAPS)
+    assert bench.model.capture.state == "armed"
+
+
+def pending_behind_deferred_swap(seed):
+    bench = started_bench(seed=seed)
+    bench.load_profile(1, *MILD_KERNEL)
+    bench.load_profile(2, PASS_TAPS, (5, 64, 0, 0, 0, 0))
+    bench.swap(1, False)
+    bench.settle(8)
+    bench.swap(2, True)
+    bench.settle(8)
+    assert bench.model.status() & STATUS_SWAP_PENDING
+    assert bench.model.swap.waiting(bench.cycle)
+    return bench
+
+
+def test_commit_behind_a_waiting_deferred_swap_is_refused():
+    bench = pending_behind_deferred_swap(seed=23)
+    store = list(bench.model.store.words)
+
+    # The trainer holds a report behind a running capture, and the refusal
+    # does not wait for it
+    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
+    bench.send(error_report_packet(0, 1, 0))
+    bench.settle()
+    bench.send(register_write_packet(REG_TRAIN_CTRL,
+                                     train_ctrl_value(9, load=True, commit=True), tag=4))
+    bench.settle()
+    assert bench.responses[-1] == [packet_header(OP_REGISTER_WRITE, REG_TRAIN_CTRL, 4)
+                                   | (RESPONSE_REFUSED << 20)]
+    assert bench.model.status() & STATUS_CAPTURE_RUNNING
+    assert bench.model.trainer.command is None
+
+    bench.tick(dac_align=1)
+    bench.settle(100)
+    assert bench.model.store.words == store
+    assert [(entry["profile"], entry["source"]) for entry in bench.model.swap.log] == \
+        [(1, "packet"), (2, "packet")]
+
+
+@pytest.mark.parametrize("pulse_with_last_word, expected", [
+    (False, RESPONSE_REFUSED),
+    (True, RESPONSE_OK),
+])
+def test_commit_refusal_ends_with_the_pulse(pulse_with_last_word, expected):
+    bench = pending_behind_deferred_swap(seed=24)
+    words = register_write_packet(REG_TRAIN_CTRL, train_ctrl_value(9, commit=True), tag=5)
+
+    # The write executes in w+2, which is P for a pulse at the port in w+1
+    # and P+1 for one in w
+    if pulse_with_last_word:
+        w = bench.send(words, on_last={"dac_align": 1})
+    else:
+        w = bench.send(words)
+        bench.tick(dac_align=1)
+    bench.settle(40)
+    assert bench.model.swap.log[0]["strobe"] == (w + 1 if pulse_with_last_word else w + 2) + 4
+    assert status_of(bench.responses[-1]) == expected
+
+    # An accepted commit waits for the slot as in release 1.1
+    sources = [(entry["profile"], entry["source"]) for entry in bench.model.swap.log]
+    if expected == RESPONSE_OK:
+        assert sources == [(1, "packet"), (2, "packet"), (9, "trainer")]
+    else:
+        assert sources == [(1, "packet"), (2, "packet")]
+
+
+def test_commit_with_an_empty_slot_is_taken():
+    bench = started_bench(seed=25)
+    bench.load_profile(1, *MILD_KERNEL)
+    bench.swap(1, False)
+    bench.settle(8)
+    assert bench.model.swap.waiting(bench.cycle)
+    assert not bench.model.status() & STATUS_SWAP_PENDING
+
+    bench.send(register_write_packet(REG_TRAIN_CTRL, train_ctrl_value(9, commit=True), tag=6))
+    bench.settle(10)
+    assert bench.responses[-1] == [packet_header(OP_REGISTER_WRITE, REG_TRAIN_CTRL, 6)]
+    assert bench.model.swap.pending == (9, False, "trainer")
+    assert bench.model.store.words[18] == encode_bytes(PASS_TAPS)
+
+    bench.tick(dac_align=1)
+    bench.settle(40)
+    log = bench.model.swap.log
+    assert [(entry["profile"], entry["source"]) for entry in log] == \
+        [(1, "packet"), (9, "trainer")]
+    assert log[1]["strobe"] is None
+
+
 def test_cancel_leaves_window_invalid():
     bench = started_bench(seed=13)
     bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
