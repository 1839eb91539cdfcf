# ============================================================================
# test_model.py    Tests of the Vandalia-EDC reference model
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import gen_vectors  # noqa: E402
from model.edc_model import (  # noqa: E402
    ACTIVE_PASS_THROUGH,
    OP_CAPTURE_READ,
    OP_REGISTER_READ,
    OP_REGISTER_WRITE,
    OP_STORE_READ,
    OP_STORE_WRITE,
    PASS_THROUGH_COEFFICIENTS,
    PHASES,
    REG_ACTIVE,
    REG_CAPTURE_CTRL,
    REG_ID,
    REG_PKT_ERRORS,
    REG_REPORT_COUNT,
    REG_STATUS,
    REG_SWAP_CTRL,
    REG_TRAIN_CTRL,
    REG_TRAIN_STEP,
    REG_TRAIN_TAP,
    RESPONSE_OK,
    RESPONSE_PENDING,
    RESPONSE_RANGE,
    RESPONSE_REFUSED,
    STATUS_CAPTURE_ARMED,
    STATUS_CAPTURE_RUNNING,
    STATUS_SWAP_BUSY,
    STATUS_SWAP_DROPPED,
    STATUS_SWAP_PENDING,
    STATUS_TRAINER_BUSY,
    KernelStore,
    SwapControl,
    VandaliaEdc,
    capture_ctrl_value,
    capture_read_packet,
    encode_bytes,
    error_report_packet,
    field,
    fir_vector,
    fir_x,
    packet_header,
    pass_through_taps,
    register_read_packet,
    register_write_packet,
    store_read_packet,
    store_write_packet,
    swap_ctrl_value,
    train_ctrl_value,
    volterra_code,
    volterra_vector,
)

TAPS = 7
H    = (TAPS - 1) // 2
ZERO = [0] * PHASES


def centre_tap(value):
    return (0,) * H + (value,) + (0,) * H

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

class Bench:
    def __init__(self, seed=1, samples=None, gaps=0.0):
        self.model     = VandaliaEdc(taps=TAPS)
        self.rng       = random.Random(seed)
        self.gaps      = gaps
        self.samples   = samples or (lambda cycle: [self.rng.randrange(256)
                                                    for _ in range(PHASES)])
        self.inputs    = []
        self.outputs   = []
        self.snapshots = []
        self.responses = []

    @property
    def cycle(self):
        return self.model.cycle

    def tick(self, **overrides):
        inputs = {"rst_n": 1, "smp_valid": int(self.rng.random() >= self.gaps),
                  "smp_data": self.samples(self.cycle), "dac_align": 0,
                  "pkt_out_ready": 1}
        inputs.update(overrides)
        self.snapshots.append({"active": self.model.swap.active,
                               "status": self.model.status()})
        out = self.model.step(inputs)
        self.inputs.append(inputs)
        self.outputs.append(out)
        if out["pkt_out_valid"] and inputs["pkt_out_ready"]:
            if out["pkt_out_first"]:
                self.responses.append([])
            self.responses[-1].append(out["pkt_out_data"])
        return out

    def run(self, cycles, **overrides):
        for _ in range(cycles):
            self.tick(**overrides)

    def reset(self, length=10):
        self.run(length, rst_n=0)
        while not self.model.outputs()["pkt_in_ready"]:
            self.tick()

    # A word that is not taken within 1,000 cycles fails the test instead of
    # hanging it
    def send(self, words, on_last=None):
        for i, word in enumerate(words):
            last = i == len(words) - 1
            overrides = dict(on_last or {}) if last else {}
            offered = self.cycle
            while True:
                cycle = self.cycle
                assert cycle - offered < 1000, "pkt_in_ready stayed low"
                out = self.tick(pkt_in_valid=1, pkt_in_data=word,
                                pkt_in_first=int(i == 0),
                                pkt_in_last=int(last), **overrides)
                if out["pkt_in_ready"]:
                    break
        return cycle

    def settle(self, cycles=6):
        self.run(cycles)

    def write_register(self, address, data):
        last = self.send(register_write_packet(address, data))
        self.settle()
        return last

    def read_register(self, address):
        self.send(register_read_packet(address))
        self.settle()
        return self.responses[-1][1]

    def load_profile(self, profile, taps, coefficients):
        self.send(store_write_packet(2 * profile, encode_bytes(taps)))
        self.settle()
        self.send(store_write_packet(2 * profile + 1, encode_bytes(coefficients)))
        self.settle()

    def swap(self, profile, immediate):
        return self.send(register_write_packet(REG_SWAP_CTRL,
                                               swap_ctrl_value(profile, immediate)))

    def fields(self, t):
        inputs = self.inputs[t]
        intensities = inputs["smp_data"] if inputs["smp_valid"] else ZERO
        return [field(i) for i in intensities]

    def stream(self):
        return [f for t in range(len(self.inputs)) for f in self.fields(t)]

    # Codes of vector t when t and t-1 were filtered with the given kernels
    def reference(self, t, taps, coefficients, previous_taps=None):
        fields = self.fields
        x = fir_vector(taps, fields(t - 1), fields(t), fields(t + 1))
        previous_x = fir_vector(previous_taps or taps, fields(t - 2), fields(t - 1),
                                fields(t))
        return volterra_vector(coefficients, x, previous_x)

    def codes_at(self, cycle):
        return self.outputs[cycle]["dac_codes"]


def started_bench(**arguments):
    bench = Bench(**arguments)
    bench.reset()
    bench.settle(16)
    return bench


PASS_TAPS    = centre_tap(64)
PASS_KERNEL  = (PASS_TAPS, PASS_THROUGH_COEFFICIENTS)
MILD_KERNEL  = ((2, -4, -10, 92, -10, -4, 2), (3, 60, -6, 2, -3, 1))

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_field_hand_values():
    assert field(0) == 0
    assert field(1) == 8
    assert field(2) == 11
    assert field(63) == 63
    assert field(64) == 64
    assert field(255) == 127


def test_fir_rounds_half_up():
    negate = centre_tap(-1)
    unity = centre_tap(1)
    assert fir_x(negate, centre_tap(32)) == 0
    assert fir_x(negate, centre_tap(33)) == -1
    assert fir_x(unity, centre_tap(31)) == 0
    assert fir_x(unity, centre_tap(32)) == 1
    assert fir_x(unity, centre_tap(95)) == 1
    assert fir_x(unity, centre_tap(96)) == 2


def test_fir_hand_values():
    # 20 - 80 - 300 + 3680 - 500 - 240 + 140 = 2720, (2720 + 32) / 64 = 43
    assert fir_x((2, -4, -10, 92, -10, -4, 2), [10, 20, 30, 40, 50, 60, 70]) == 43

    # 381 + 0 + 704 + 6400 + 5 - 180 + 72 = 7382, reversed taps give 114
    assert fir_x((3, -7, 11, 64, 5, -2, 9), [127, 0, 64, 100, 1, 90, 8]) == 115


def test_fir_saturates_at_both_ends():
    assert fir_x((127,) * TAPS, [127] * TAPS) == 127
    assert fir_x((-128,) * TAPS, [127] * TAPS) == -128
    assert fir_x(centre_tap(127), centre_tap(65)) == 127
    assert fir_x(centre_tap(-127), centre_tap(65)) == -128


def test_fir_vector_wraps_three_phases_each_way():
    # Phases 0 to 2 reach back to phases 61 to 63 of the previous vector (64),
    # phases 61 to 63 forward to phases 0 to 2 of the next (32), for example
    # 32 * (32 + 40 + 48) = 3840 -> 60. The 127 one phase further out must not count.
    taps = (8, 16, 24, 0, 32, 40, 48)
    previous = [0] * 60 + [127, 64, 64, 64]
    following = [32, 32, 32, 127] + [0] * 60
    expected = [48, 24, 8] + [0] * 58 + [24, 44, 60]
    assert fir_vector(taps, previous, ZERO, following) == expected


def test_pass_through_gives_field_plus_128():
    assert pass_through_taps(TAPS) == PASS_TAPS
    for intensity in (0, 1, 63, 64, 200, 255):
        f = field(intensity)
        x = fir_x(PASS_TAPS, centre_tap(f))
        assert volterra_code(PASS_THROUGH_COEFFICIENTS, x, 0) == f + 128
    assert volterra_code(PASS_THROUGH_COEFFICIENTS, -128, 0) == 0
    assert volterra_code(PASS_THROUGH_COEFFICIENTS, 127, 0) == 255


def test_volterra_hand_values():
    # s = 12288 + 179200 + 5000 - 6000 + 1600 = 192088, y = 47
    assert volterra_code((3, 60, -5, 2, -3, 1), 50, 40) == 175
    assert volterra_code((0, 0, 0, 2, 0, 0), 32, 0) == 129
    assert volterra_code((0, 0, 0, -2, 0, 0), 32, 0) == 128
    assert volterra_code((0, 0, 0, -2, 0, -1), 32, 1) == 127
    assert volterra_code((0, 0, 64, 0, 0, 0), 5, -20) == 108


def test_volterra_saturates_at_both_ends():
    assert volterra_code((127, 127, 0, 0, 0, 0), 127, 0) == 255
    assert volterra_code((-128, -128, 0, 0, 0, 0), 127, 0) == 0
    assert volterra_code((0, 0, 0, 127, 127, 127), -128, -128) == 255

# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

def test_latency_and_pass_through_after_reset():
    bench = started_bench()
    bench.run(40, smp_valid=1)
    for t in range(bench.cycle - 30, bench.cycle - 14):
        assert bench.outputs[t + 13]["dac_valid"] == 1
        assert bench.codes_at(t + 13) == [field(i) + 128
                                          for i in bench.inputs[t]["smp_data"]]


def test_invalid_vector_keeps_neighbour_terms():
    bench = started_bench(samples=lambda cycle: [255] * PHASES)
    bench.load_profile(9, (8, 8, 8, 8, 8, 8, 8), PASS_THROUGH_COEFFICIENTS)
    bench.swap(9, True)
    bench.settle(20)
    bench.run(3)
    gap = bench.cycle
    bench.tick(smp_valid=0)
    bench.run(16)

    # Each field of 127 adds 8 * 127 = 1016, so k of them give
    # 128 + floor((1016 k + 32) / 64): 144, 160, 176, 192, 207, 223, 239
    assert bench.outputs[gap + 13]["dac_valid"] == 0
    assert bench.codes_at(gap + 13) == [176, 160, 144] + [128] * 58 + [144, 160, 176]
    assert bench.codes_at(gap + 12) == [239] * 61 + [223, 207, 192]
    assert bench.codes_at(gap + 14) == [192, 207, 223] + [239] * 61


@pytest.mark.parametrize("taps, expected_shift", [
    ((64, 0, 0, 0, 0, 0, 0), -3),
    ((0, 64, 0, 0, 0, 0, 0), -2),
    ((0, 0, 64, 0, 0, 0, 0), -1),
    ((0, 0, 0, 0, 64, 0, 0), 1),
    ((0, 0, 0, 0, 0, 64, 0), 2),
    ((0, 0, 0, 0, 0, 0, 64), 3),
])
def test_fir_wraps_across_tiles_and_vectors(taps, expected_shift):
    bench = started_bench(seed=3, gaps=0.2)
    bench.load_profile(4, taps, PASS_THROUGH_COEFFICIENTS)
    bench.swap(4, True)
    bench.settle(40)

    stream = bench.stream()
    for t in range(bench.cycle - 30, bench.cycle - 14):
        expected = [stream[t * PHASES + n + expected_shift] + 128 for n in range(PHASES)]
        assert bench.codes_at(t + 13) == expected


def test_previous_field_wraps_to_phase_63():
    bench = started_bench(seed=4, gaps=0.2)
    bench.load_profile(6, PASS_TAPS, (0, 0, 64, 0, 0, 0))
    bench.swap(6, True)
    bench.settle(40)

    stream = bench.stream()
    for t in range(bench.cycle - 30, bench.cycle - 14):
        assert bench.codes_at(t + 13) == [stream[t * PHASES + n - 1] + 128
                                          for n in range(PHASES)]

# ----------------------------------------------------------------------------
# Swap timing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("new_kernel", [
    MILD_KERNEL,
    (PASS_TAPS, (0, 70, 0, 0, 0, 0)),
    (PASS_TAPS, (9, 64, 0, 0, 0, 0)),
    (PASS_TAPS, (0, 50, 7, 3, -4, 2)),
    (MILD_KERNEL[0], PASS_THROUGH_COEFFICIENTS),
])
def test_immediate_swap_lands_at_w_plus_16(new_kernel):
    bench = started_bench(seed=5, gaps=0.1)
    bench.load_profile(3, *new_kernel)
    w = bench.swap(3, True)
    bench.settle(30)

    effective = w + 8
    assert bench.snapshots[effective - 1]["active"] == ACTIVE_PASS_THROUGH
    assert bench.snapshots[effective]["active"] == 3
    for cycle in range(w, w + 20):
        busy = bool(bench.snapshots[cycle]["status"] & STATUS_SWAP_BUSY)
        assert busy == (w + 3 <= cycle <= effective + 5)

    first = w + 16 - 13
    assert bench.codes_at(w + 15) == bench.reference(first - 1, *PASS_KERNEL)
    assert bench.codes_at(w + 16) == bench.reference(first, *new_kernel,
                                                     previous_taps=PASS_TAPS)
    for t in range(first + 1, first + 8):
        assert bench.codes_at(t + 13) == bench.reference(t, *new_kernel)


def test_deferred_swap_waits_for_pulse_at_or_after_accept():
    bench = started_bench(seed=6, gaps=0.1)
    bench.load_profile(7, *MILD_KERNEL)
    w = bench.swap(7, False)
    accept = w + 3

    # a pulse in A-2 makes P = A-1, which is too early
    bench.tick(dac_align=1)
    bench.settle(30)
    assert bench.snapshots[bench.cycle - 1]["active"] == ACTIVE_PASS_THROUGH
    assert bench.model.swap.log[-1]["accept"] == accept

    pulse = bench.cycle
    bench.tick(dac_align=1)
    bench.settle(30)
    assert bench.snapshots[pulse + 6]["active"] == ACTIVE_PASS_THROUGH
    assert bench.snapshots[pulse + 7]["active"] == 7
    assert bench.codes_at(pulse + 14) == bench.reference(pulse + 1, *PASS_KERNEL)
    assert bench.codes_at(pulse + 15) == bench.reference(pulse + 2, *MILD_KERNEL,
                                                         previous_taps=PASS_TAPS)


def test_deferred_swap_uses_pulse_with_p_equal_to_accept():
    bench = started_bench(seed=7)
    bench.load_profile(7, *MILD_KERNEL)
    w = bench.swap(7, False)
    bench.tick()
    pulse = bench.cycle
    assert pulse == w + 2
    bench.tick(dac_align=1)
    bench.settle(30)
    assert bench.model.swap.log[-1]["strobe"] == w + 3 + 4
    assert bench.codes_at(pulse + 15) == bench.reference(pulse + 2, *MILD_KERNEL,
                                                         previous_taps=PASS_TAPS)


def test_pending_request_and_dropped_request():
    bench = started_bench(seed=8)
    bench.load_profile(1, *MILD_KERNEL)
    bench.load_profile(2, PASS_TAPS, (5, 64, 0, 0, 0, 0))
    bench.load_profile(3, PASS_TAPS, (-5, 64, 0, 0, 0, 0))

    bench.swap(1, False)
    bench.settle(8)
    bench.swap(2, True)
    bench.settle(8)
    assert bench.model.status() & STATUS_SWAP_PENDING
    bench.swap(3, True)
    bench.settle(8)
    assert bench.model.status() & STATUS_SWAP_DROPPED
    assert bench.model.swap.pending[0] == 2

    pulse = bench.cycle
    bench.tick(dac_align=1)
    bench.settle(40)
    effective = pulse + 7
    log = bench.model.swap.log
    assert [entry["profile"] for entry in log] == [1, 2]
    assert log[1]["accept"] == effective + 6
    assert bench.snapshots[effective + 11]["active"] == 2
    assert all(snapshot["active"] != 3 for snapshot in bench.snapshots)

    assert bench.read_register(REG_STATUS) & STATUS_SWAP_DROPPED
    bench.write_register(REG_STATUS, STATUS_SWAP_DROPPED)
    assert not bench.read_register(REG_STATUS) & STATUS_SWAP_DROPPED


def test_request_in_accept_cycle_takes_the_freed_slot():
    store = KernelStore()
    swap = SwapControl(TAPS, store)
    swap.offer(1, True, "packet")
    swap.end(0)
    assert swap.flight.accept == 1 and swap.pending is None
    swap.begin(1, False)
    assert swap.offer(2, True, "packet")
    assert not swap.dropped


def test_packet_request_wins_the_slot_over_trainer_commit():
    store = KernelStore()
    swap = SwapControl(TAPS, store)
    swap.offer(1, True, "packet")
    swap.end(0)
    assert swap.offer(2, False, "packet")
    assert not swap.offer(3, True, "trainer")
    assert not swap.dropped
    assert swap.pending == (2, False, "packet")

    assert not swap.offer(4, True, "packet")
    assert swap.dropped


def test_trainer_commit_writes_taps_and_swaps():
    bench = started_bench(seed=9)
    trained = (1, -2, 5, 70, -3, 4, -6)
    raw_taps = encode_bytes(trained) | (0xAB << 8 * TAPS)
    bench.send(store_write_packet(18, raw_taps))
    bench.settle()
    bench.send(store_write_packet(21, encode_bytes((0, 64, 0, 0, 0, 0))))
    bench.settle()

    bench.write_register(REG_TRAIN_CTRL, train_ctrl_value(9, load=True))
    assert [bench.read_register(REG_TRAIN_TAP + k) for k in range(TAPS)] == \
        [1, 0xFFFFFFFE, 5, 70, 0xFFFFFFFD, 4, 0xFFFFFFFA]

    bench.write_register(REG_TRAIN_CTRL, train_ctrl_value(10, commit=True, immediate=True))
    bench.settle(30)
    assert bench.model.store.words[20] == encode_bytes(trained)
    entry = bench.model.swap.log[-1]
    assert (entry["profile"], entry["source"], entry["immediate"]) == (10, "trainer", True)
    effective = entry["strobe"] + 2
    t = effective - 5
    assert bench.codes_at(t + 13) == bench.reference(
        t, trained, (0, 64, 0, 0, 0, 0), previous_taps=PASS_TAPS)

# ----------------------------------------------------------------------------
# Capture and trainer
# ----------------------------------------------------------------------------

def pattern(cycle):
    return [200 if p % 3 == 0 else 20 for p in range(PHASES)]


def test_capture_window_and_numbering():
    bench = started_bench(seed=10)
    w = bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    start = w + 4
    capture = bench.model.capture
    for v in range(64):
        assert capture.buffer[v] == bench.inputs[start + v]["smp_data"]
    assert (capture.window_valid, capture.window_id, capture.next_id) == (True, 0, 1)
    assert bench.read_register(REG_CAPTURE_CTRL) == (0 << 8) | (1 << 12) | (1 << 16)

    bench.send(capture_read_packet(5))
    bench.settle()
    samples = bench.inputs[start]["smp_data"][20:24]
    assert bench.responses[-1][1] == encode_bytes(samples)

    w = bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
    assert not bench.model.capture.window_valid
    pulse = bench.cycle
    assert pulse >= w + 2
    bench.tick(dac_align=1)
    bench.settle(80)
    for v in range(64):
        assert capture.buffer[v] == bench.inputs[pulse + 1 + v]["smp_data"]
    assert (capture.window_valid, capture.window_id, capture.next_id) == (True, 1, 2)


def test_capture_ignores_pulse_before_w_plus_2():
    bench = started_bench(seed=11)
    w = bench.send(register_write_packet(REG_CAPTURE_CTRL, capture_ctrl_value(True, False)))
    bench.tick(dac_align=1)
    bench.tick(dac_align=1)
    bench.settle(80)
    assert bench.model.capture.log[-1]["start"] == w + 3


def test_capture_of_invalid_vectors_stores_zero():
    bench = started_bench(seed=12)
    w = bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.run(10, smp_valid=0)
    bench.settle(70)
    start = w + 4
    for v in range(64):
        inputs = bench.inputs[start + v]
        expected = inputs["smp_data"] if inputs["smp_valid"] else ZERO
        assert bench.model.capture.buffer[v] == expected
    assert ZERO in bench.model.capture.buffer


def test_lms_update_skips_edge_taps():
    bench = started_bench(samples=pattern)
    bench.write_register(REG_TRAIN_STEP, 3)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)

    # Report at i = 0 moves taps 3 to 6 (j = 0 to 3), with f >= 64 at j = 0 and 3
    bench.send(error_report_packet(0, 1, 0))
    bench.settle()
    assert bench.model.trainer.taps == [0, 0, 0, 61, 3, 3, -3]

    # Report at i = 4095 moves taps 0 to 3 (j = 4092 to 4095), with f >= 64 at
    # j = 4092 and 4095
    bench.send(error_report_packet(4095, 0, 0))
    bench.settle()
    assert bench.model.trainer.taps == [3, -3, -3, 64, 3, 3, -3]
    assert [bench.read_register(REG_TRAIN_TAP + k) for k in range(TAPS)] == \
        [3, 0xFFFFFFFD, 0xFFFFFFFD, 64, 3, 3, 0xFFFFFFFD]
    assert bench.read_register(REG_REPORT_COUNT) == 2


def test_lms_update_saturates():
    bench = started_bench(samples=pattern)
    bench.write_register(REG_TRAIN_STEP, 15)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    for _ in range(14):
        bench.send(error_report_packet(0, 1, 0))
    bench.settle()
    assert bench.model.trainer.taps == [0, 0, 0, -128, 127, 127, -128]


def test_stale_and_waiting_reports_are_discarded():
    bench = started_bench(samples=pattern)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)

    bench.send(error_report_packet(100, 1, 0))
    bench.settle()
    assert bench.read_register(REG_REPORT_COUNT) == 1 << 16
    bench.send(error_report_packet(100, 1, 1))
    bench.settle()
    assert bench.read_register(REG_REPORT_COUNT) == (1 << 16) | 1

    # a report for window 1 sent while capture 2 runs waits in the trainer,
    # with the packet unit free, and then finds window 2
    bench.send(register_write_packet(REG_CAPTURE_CTRL, capture_ctrl_value(True, True)))
    bench.settle()
    bench.send(error_report_packet(100, 1, 1))
    bench.settle()
    status = bench.read_register(REG_STATUS)
    assert status & STATUS_CAPTURE_RUNNING and status & STATUS_TRAINER_BUSY
    bench.settle(60)
    assert bench.read_register(REG_REPORT_COUNT) == (2 << 16) | 1


def status_of(response):
    return (response[0] >> 20) & 0xF


def test_capture_read_at_an_armed_capture_completes_with_status_2():
    bench = started_bench(seed=21)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
    assert bench.model.status() & STATUS_CAPTURE_ARMED

    # No pulse comes. The range is checked first.
    first = len(bench.responses)
    bench.send(capture_read_packet(5, tag=1))
    bench.settle()
    bench.send(capture_read_packet(1024, tag=2))
    bench.settle()
    assert bench.responses[first:] == [
        [packet_header(OP_CAPTURE_READ, 5, 1) | (RESPONSE_PENDING << 20), 0],
        [packet_header(OP_CAPTURE_READ, 1024, 2) | (RESPONSE_RANGE << 20), 0],
    ]

    # A read executed in the start cycle still finds the capture armed. Its
    # status stays while the response waits for pkt_out_ready.
    w = bench.send(capture_read_packet(6, tag=3))
    bench.tick(dac_align=1, pkt_out_ready=0)
    bench.run(10, pkt_out_ready=0)
    assert bench.model.capture.start == w + 2
    assert bench.model.status() & STATUS_CAPTURE_RUNNING
    bench.settle()
    assert bench.responses[-1] == [packet_header(OP_CAPTURE_READ, 6, 3)
                                   | (RESPONSE_PENDING << 20), 0]


def test_capture_read_at_a_running_capture_waits_for_the_new_window():
    bench = started_bench(seed=22)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))

    # The pulse with the read's last word starts the capture one cycle before
    # the read executes
    first = len(bench.responses)
    w = bench.send(capture_read_packet(5, tag=1), on_last={"dac_align": 1})
    start = w + 1
    bench.settle(30)
    assert bench.responses[first:] == []
    assert not any(out["pkt_in_ready"] for out in bench.outputs[w + 1:])
    bench.settle(50)

    samples = bench.inputs[start]["smp_data"][20:24]
    assert bench.model.capture.log[-1]["start"] == start
    assert bench.responses[first:] == [[packet_header(OP_CAPTURE_READ, 5, 1)
                                | (RESPONSE_OK << 20), encode_bytes(samples)]]


def test_report_at_an_armed_capture_is_discarded():
    bench = started_bench(samples=pattern)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))

    # Taken in w+2, read and discarded in w+3
    w = bench.send(error_report_packet(100, 1, 0))
    bench.settle()
    assert bench.snapshots[w + 3]["status"] & STATUS_TRAINER_BUSY
    assert not bench.snapshots[w + 4]["status"] & STATUS_TRAINER_BUSY
    assert bench.read_register(REG_REPORT_COUNT) == 1 << 16
    assert bench.model.trainer.taps == list(PASS_TAPS)
    assert bench.model.status() & STATUS_CAPTURE_ARMED


def test_waiting_report_meets_a_rearmed_capture():
    bench = started_bench(samples=pattern)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.send(error_report_packet(100, 1, 1))
    bench.settle()
    status = bench.model.status()
    assert status & STATUS_CAPTURE_RUNNING and status & STATUS_TRAINER_BUSY

    # The write in w+2 cancels capture 1 and arms capture 2, which gets no
    # pulse. The report still waits in w+2 and is discarded in w+3.
    w = bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
    assert bench.snapshots[w + 3]["status"] & STATUS_TRAINER_BUSY
    assert not bench.snapshots[w + 4]["status"] & STATUS_TRAINER_BUSY
    assert bench.read_register(REG_REPORT_COUNT) == 1 << 16
    assert bench.model.trainer.taps == list(PASS_TAPS)
    assert bench.model.capture.state == "armed"


def pending_behind_deferred_swap(seed):
    bench = started_bench(seed=seed)
    bench.load_profile(1, *MILD_KERNEL)
    bench.load_profile(2, PASS_TAPS, (5, 64, 0, 0, 0, 0))
    bench.swap(1, False)
    bench.settle(8)
    bench.swap(2, True)
    bench.settle(8)
    assert bench.model.status() & STATUS_SWAP_PENDING
    assert bench.model.swap.waiting(bench.cycle)
    return bench


def test_commit_behind_a_waiting_deferred_swap_is_refused():
    bench = pending_behind_deferred_swap(seed=23)
    store = list(bench.model.store.words)

    # The trainer holds a report behind a running capture, and the refusal
    # does not wait for it
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.send(error_report_packet(0, 1, 0))
    bench.settle()
    bench.send(register_write_packet(REG_TRAIN_CTRL,
                                     train_ctrl_value(9, load=True, commit=True), tag=4))
    bench.settle()
    assert bench.responses[-1] == [packet_header(OP_REGISTER_WRITE, REG_TRAIN_CTRL, 4)
                                   | (RESPONSE_REFUSED << 20)]
    assert bench.model.status() & STATUS_CAPTURE_RUNNING
    assert bench.model.trainer.command is None

    bench.tick(dac_align=1)
    bench.settle(100)
    assert bench.model.store.words == store
    assert [(entry["profile"], entry["source"]) for entry in bench.model.swap.log] == \
        [(1, "packet"), (2, "packet")]


@pytest.mark.parametrize("pulse_with_last_word, expected", [
    (False, RESPONSE_REFUSED),
    (True, RESPONSE_OK),
])
def test_commit_refusal_ends_with_the_pulse(pulse_with_last_word, expected):
    bench = pending_behind_deferred_swap(seed=24)
    words = register_write_packet(REG_TRAIN_CTRL, train_ctrl_value(9, commit=True), tag=5)

    # The write executes in w+2, which is P for a pulse at the port in w+1
    # and P+1 for one in w
    if pulse_with_last_word:
        w = bench.send(words, on_last={"dac_align": 1})
    else:
        w = bench.send(words)
        bench.tick(dac_align=1)
    bench.settle(40)
    assert bench.model.swap.log[0]["strobe"] == (w + 1 if pulse_with_last_word else w + 2) + 4
    assert status_of(bench.responses[-1]) == expected

    # An accepted commit waits for the slot as in release 1.1
    sources = [(entry["profile"], entry["source"]) for entry in bench.model.swap.log]
    if expected == RESPONSE_OK:
        assert sources == [(1, "packet"), (2, "packet"), (9, "trainer")]
    else:
        assert sources == [(1, "packet"), (2, "packet")]


def test_commit_with_an_empty_slot_is_taken():
    bench = started_bench(seed=25)
    bench.load_profile(1, *MILD_KERNEL)
    bench.swap(1, False)
    bench.settle(8)
    assert bench.model.swap.waiting(bench.cycle)
    assert not bench.model.status() & STATUS_SWAP_PENDING

    bench.send(register_write_packet(REG_TRAIN_CTRL, train_ctrl_value(9, commit=True), tag=6))
    bench.settle(10)
    assert bench.responses[-1] == [packet_header(OP_REGISTER_WRITE, REG_TRAIN_CTRL, 6)]
    assert bench.model.swap.pending == (9, False, "trainer")
    assert bench.model.store.words[18] == encode_bytes(PASS_TAPS)

    bench.tick(dac_align=1)
    bench.settle(40)
    log = bench.model.swap.log
    assert [(entry["profile"], entry["source"]) for entry in log] == \
        [(1, "packet"), (9, "trainer")]
    assert log[1]["strobe"] is None


def test_cancel_leaves_window_invalid():
    bench = started_bench(seed=13)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(80)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, True))
    bench.settle(10)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(False, False))
    bench.settle(80)
    capture = bench.model.capture
    assert (capture.state, capture.window_valid, capture.next_id) == ("idle", False, 2)

# ----------------------------------------------------------------------------
# Packets and registers
# ----------------------------------------------------------------------------

def test_register_map_reads():
    bench = started_bench(seed=14)
    assert bench.read_register(REG_ID) == 0x45444300 | TAPS
    assert bench.read_register(REG_ACTIVE) == ACTIVE_PASS_THROUGH
    assert bench.read_register(REG_TRAIN_STEP) == 1
    assert bench.read_register(REG_SWAP_CTRL) == 0
    assert [bench.read_register(REG_TRAIN_TAP + k) for k in range(TAPS)] == list(PASS_TAPS)

    bench.send(register_read_packet(REG_TRAIN_TAP + TAPS, tag=6))
    bench.settle()
    header = bench.responses[-1][0]
    assert bench.responses[-1] == [header, 0]
    assert (header >> 28, (header >> 24) & 0xF, (header >> 20) & 0xF, header & 0xFFFF) \
        == (OP_REGISTER_READ, 6, 1, REG_TRAIN_TAP + TAPS)


def test_store_write_and_read():
    bench = started_bench(seed=15)
    value = 0x0123456789ABCDEF
    bench.send(store_write_packet(77, value, tag=3))
    bench.send(store_read_packet(77, tag=4))
    bench.send(store_read_packet(128, tag=5))
    bench.settle()
    assert bench.responses == [
        [packet_header(OP_STORE_WRITE, 77, 3)],
        [packet_header(OP_STORE_READ, 77, 4), 0x89ABCDEF, 0x01234567],
        [packet_header(OP_STORE_READ, 128, 5) | (1 << 20), 0, 0],
    ]


def test_packet_errors_are_counted_and_dropped():
    bench = Bench(seed=16)
    bench.reset()
    bench.tick(pkt_in_valid=1, pkt_in_data=0x1234, pkt_in_first=0, pkt_in_last=1)
    bench.send([packet_header(0x7, 0)])
    bench.send([packet_header(0x0, 0)])
    bench.send(register_write_packet(REG_TRAIN_STEP, 2) + [0])
    bench.send(register_read_packet(REG_ID) + [0])
    bench.send(store_write_packet(3, 0x55)[:2])
    bench.tick(pkt_in_valid=1, pkt_in_data=store_write_packet(3, 0)[0],
               pkt_in_first=1, pkt_in_last=0)
    bench.send(register_read_packet(REG_PKT_ERRORS, tag=9))
    bench.settle()

    assert bench.responses == [[packet_header(OP_REGISTER_READ, REG_PKT_ERRORS, 9), 6]]
    assert bench.model.trainer.step == 1


def test_register_write_response_in_order():
    bench = started_bench(seed=17)
    bench.send(register_write_packet(REG_TRAIN_STEP, 7, tag=1))
    bench.send(register_read_packet(REG_TRAIN_STEP, tag=2))
    bench.send(register_write_packet(0x09, 1, tag=3))
    bench.settle()
    assert bench.responses == [
        [packet_header(OP_REGISTER_WRITE, REG_TRAIN_STEP, 1)],
        [packet_header(OP_REGISTER_READ, REG_TRAIN_STEP, 2), 7],
        [packet_header(OP_REGISTER_WRITE, 0x09, 3) | (1 << 20)],
    ]


def test_swap_ctrl_accepted_at_w_plus_3():
    bench = started_bench(seed=18)
    w = bench.swap(0, True)
    bench.settle(20)
    assert bench.model.swap.log[-1]["accept"] == w + 3

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

def test_reset_in_mid_traffic():
    bench = started_bench(seed=19)
    bench.load_profile(1, *MILD_KERNEL)
    bench.load_profile(2, PASS_TAPS, (5, 64, 0, 0, 0, 0))
    bench.swap(1, True)
    bench.settle(30)
    bench.write_register(REG_TRAIN_STEP, 9)
    bench.write_register(REG_CAPTURE_CTRL, capture_ctrl_value(True, False))
    bench.swap(2, False)
    bench.settle(8)
    bench.swap(1, True)
    bench.settle(8)
    busy_and_pending = STATUS_SWAP_BUSY | STATUS_SWAP_PENDING
    assert (bench.model.status() & busy_and_pending) == busy_and_pending

    f = bench.cycle
    bench.run(12, rst_n=0)
    r = bench.cycle
    bench.run(6)
    assert bench.outputs[f + 5]["pkt_in_ready"]
    assert not any(out["pkt_in_ready"] for out in bench.outputs[f + 6:r + 6])
    assert bench.model.outputs()["pkt_in_ready"]

    swaps = len(bench.model.swap.log)
    assert bench.send(register_read_packet(REG_ACTIVE, tag=2)) == r + 6
    bench.tick(dac_align=1)
    bench.settle(40)
    assert bench.responses[-1] == [packet_header(OP_REGISTER_READ, REG_ACTIVE, 2),
                                   ACTIVE_PASS_THROUGH]
    assert len(bench.model.swap.log) == swaps
    assert bench.model.swap.log[-1]["cancelled"]
    assert not bench.model.status() & busy_and_pending
    assert bench.model.trainer.step == 1
    assert (bench.model.capture.state, bench.model.capture.next_id) == ("idle", 0)

    # vectors f-7 to r+4 leave with dac_valid low
    for t in range(f - 9, r + 8):
        expected = bench.inputs[t]["smp_valid"] and not f - 7 <= t <= r + 4
        assert bench.outputs[t + 13]["dac_valid"] == int(expected)

    # vectors f+5 to r+4 are not accepted and pass through as zero intensity
    for t in range(f + 5, r + 5):
        assert bench.codes_at(t + 13) == [128] * PHASES
    assert bench.codes_at(r + 5 + 13) == [field(i) + 128
                                          for i in bench.inputs[r + 5]["smp_data"]]


def test_reset_vectors_before_window_are_checked_like_any_other():
    bench = started_bench(seed=20)
    bench.load_profile(1, *MILD_KERNEL)
    bench.swap(1, True)
    bench.settle(30)
    f = bench.cycle
    bench.run(10, rst_n=0)
    bench.settle(30)
    for t in range(f - 12, f - 7):
        assert bench.codes_at(t + 13) == bench.reference(t, *MILD_KERNEL)

# ----------------------------------------------------------------------------
# Golden vectors
# ----------------------------------------------------------------------------

def test_golden_files_are_current():
    cases = ROOT / "tests" / "cases"
    for name, text in gen_vectors.render(TAPS).items():
        assert (cases / name).read_text() == text, f"{name} is stale, rerun the generator"


def test_golden_stimulus_format():
    files = gen_vectors.render(TAPS)
    stimulus = [line for line in files["model_stim.hex"].splitlines()
                if not line.startswith("//")]
    expect = [line for line in files["model_expect.hex"].splitlines()
              if not line.startswith("//")]
    cycles = int(files["model_info.txt"].splitlines()[0])
    assert len(stimulus) == len(expect) == cycles
    assert all(len(line) == 138 for line in stimulus)
    assert all(len(line) == 129 for line in expect)
    assert all(int(line[0], 16) & 0x8 == 0 for line in stimulus[:10])
    assert all(int(line[0], 16) & 0x8 for line in expect[gen_vectors.FIRST_CHECKED:850])
