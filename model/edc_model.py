# ============================================================================
# edc_model.py    Bit-exact cycle model of Vandalia-EDC
# ============================================================================

import math
from collections import deque

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PHASES              = 64
LATENCY             = 13
STORE_WORDS         = 128
CAPTURE_VECTORS     = 64
CAPTURE_SAMPLES     = PHASES * CAPTURE_VECTORS
CAPTURE_READ_WORDS  = CAPTURE_SAMPLES // 4
CAPTURE_NUMBERS     = 16
RESET_DELAY         = 6
ID_CODE             = 0x454443
ACTIVE_PASS_THROUGH = 0x80

# opcodes
OP_REGISTER_WRITE   = 0x1
OP_REGISTER_READ    = 0x2
OP_STORE_WRITE      = 0x3
OP_STORE_READ       = 0x4
OP_ERROR_REPORT     = 0x5
OP_CAPTURE_READ     = 0x6

PACKET_LENGTH = {
    OP_REGISTER_WRITE : 2,
    OP_REGISTER_READ  : 1,
    OP_STORE_WRITE    : 3,
    OP_STORE_READ     : 1,
    OP_ERROR_REPORT   : 1,
    OP_CAPTURE_READ   : 1,
}

# register addresses
REG_ID              = 0x00
REG_STATUS          = 0x01
REG_SWAP_CTRL       = 0x02
REG_ACTIVE          = 0x03
REG_CAPTURE_CTRL    = 0x04
REG_TRAIN_CTRL      = 0x05
REG_TRAIN_STEP      = 0x06
REG_REPORT_COUNT    = 0x07
REG_PKT_ERRORS      = 0x08
REG_TRAIN_TAP       = 0x10

# STATUS bits
STATUS_SWAP_BUSY        = 1 << 0
STATUS_SWAP_PENDING     = 1 << 1
STATUS_CAPTURE_ARMED    = 1 << 2
STATUS_CAPTURE_RUNNING  = 1 << 3
STATUS_WINDOW_VALID     = 1 << 4
STATUS_TRAINER_BUSY     = 1 << 5
STATUS_SWAP_DROPPED     = 1 << 8

# response status
RESPONSE_OK         = 0
RESPONSE_RANGE      = 1
RESPONSE_PENDING    = 2
RESPONSE_REFUSED    = 3

PASS_THROUGH_COEFFICIENTS = (0, 64, 0, 0, 0, 0)

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat8(value):
    return max(-128, min(127, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def field(intensity):
    return math.isqrt(64 * intensity)


def fir_x(taps, window):
    total = sum(tap * sample for tap, sample in zip(taps, window, strict=True))
    return sat8(round_half_up(total, 6))


def volterra_products(c, x, x1):
    return (64 * (c[1] * x + c[2] * x1)
            + c[3] * x * x + c[4] * x * x1 + c[5] * x1 * x1)


def dac_code(total):
    return sat8(round_half_up(total, 12)) + 128


def volterra_code(c, x, x1):
    return dac_code(4096 * c[0] + volterra_products(c, x, x1))


def fir_vector(taps, previous_fields, fields, next_fields):
    half = len(taps) // 2
    window = (list(previous_fields[PHASES - half:]) + list(fields)
              + list(next_fields[:half]))
    return [fir_x(taps, window[n:n + len(taps)]) for n in range(PHASES)]


def volterra_vector(coefficients, x, previous_x):
    x1 = [previous_x[PHASES - 1]] + list(x[:PHASES - 1])
    return [volterra_code(coefficients, x[n], x1[n]) for n in range(PHASES)]

# ----------------------------------------------------------------------------
# Kernel and vector encoding
# ----------------------------------------------------------------------------

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def decode_taps(word, taps_count):
    return tuple(signed8(word >> (8 * k)) for k in range(taps_count))


def decode_coefficients(word):
    return tuple(signed8(word >> (8 * k)) for k in range(6))


def encode_bytes(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def pass_through_taps(taps_count):
    return tuple(64 if k == taps_count // 2 else 0 for k in range(taps_count))


def pack_vector(values):
    return encode_bytes(values)


def unpack_vector(word):
    return [(word >> (8 * p)) & 0xFF for p in range(PHASES)]

# ----------------------------------------------------------------------------
# Packet encoding
# ----------------------------------------------------------------------------

def packet_header(opcode, low_bits, tag=0):
    return (opcode << 28) | ((tag & 0xF) << 24) | (low_bits & 0xFFFFFF)


def register_write_packet(address, data, tag=0):
    return [packet_header(OP_REGISTER_WRITE, address & 0xFFFF, tag),
            data & 0xFFFFFFFF]


def register_read_packet(address, tag=0):
    return [packet_header(OP_REGISTER_READ, address & 0xFFFF, tag)]


def store_write_packet(address, value, tag=0):
    return [packet_header(OP_STORE_WRITE, address & 0xFFFF, tag),
            value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF]


def store_read_packet(address, tag=0):
    return [packet_header(OP_STORE_READ, address & 0xFFFF, tag)]


def error_report_packet(index, error_sign, number, tag=0):
    low_bits = (index & 0xFFF) | ((error_sign & 1) << 12) | ((number & 0xF) << 16)
    return [packet_header(OP_ERROR_REPORT, low_bits, tag)]


def capture_read_packet(address, tag=0):
    return [packet_header(OP_CAPTURE_READ, address & 0xFFFF, tag)]


def swap_ctrl_value(profile, immediate):
    return (profile & 0x3F) | (int(immediate) << 8)


def capture_ctrl_value(arm, immediate):
    return int(arm) | (int(immediate) << 1)


def train_ctrl_value(profile, load=False, commit=False, immediate=False):
    return ((profile & 0x3F) | (int(load) << 8) | (int(commit) << 9)
            | (int(immediate) << 10))

# ----------------------------------------------------------------------------
# Kernel store
# ----------------------------------------------------------------------------

class KernelStore:
    def __init__(self):
        self.words = [0] * STORE_WORDS
        self.claimed = False

    def claim(self):
        if self.claimed:
            return False
        self.claimed = True
        return True

# ----------------------------------------------------------------------------
# Swap control
# ----------------------------------------------------------------------------

class SwapFlight:
    def __init__(self, profile, immediate, accept):
        self.profile      = profile
        self.immediate    = immediate
        self.accept       = accept
        self.taps         = None
        self.coefficients = None
        self.strobe       = accept + 3 if immediate else None

    @property
    def effective(self):
        return None if self.strobe is None else self.strobe + 2


class SwapControl:
    def __init__(self, taps_count, store):
        self.taps_count = taps_count
        self.store = store
        self.log = []
        self.reset()

    def reset(self):
        self.taps_active         = pass_through_taps(self.taps_count)
        self.coefficients_active = PASS_THROUGH_COEFFICIENTS
        self.offset_active       = PASS_THROUGH_COEFFICIENTS[0]
        self.active              = ACTIVE_PASS_THROUGH
        self.flight              = None
        self.pending             = None
        self.dropped             = False

    def cancel(self, cycle):
        for entry in self.log:
            if entry["done"] is None:
                entry["done"] = cycle
                entry["cancelled"] = True

    def begin(self, cycle, align):
        flight = self.flight
        if flight is None:
            return

        # Profile reads own the store port in A and A+1
        if cycle == flight.accept:
            self.store.claim()
            flight.taps = decode_taps(self.store.words[2 * flight.profile],
                                      self.taps_count)
        elif cycle == flight.accept + 1:
            self.store.claim()
            flight.coefficients = decode_coefficients(
                self.store.words[2 * flight.profile + 1])

        if flight.strobe is None and align:
            flight.strobe = cycle + 4
            self.log[-1]["strobe"] = flight.strobe

    def offer(self, profile, immediate, source):
        if self.pending is None:
            self.pending = (profile, immediate, source)
            return True
        if source == "packet":
            self.dropped = True
        return False

    def end(self, cycle):
        flight = self.flight

        # Active copies, each loaded at the edge before the cycle that uses it
        if flight is not None and flight.strobe is not None:
            effective = flight.effective
            if cycle == effective - 1:
                self.taps_active = flight.taps
                self.active = flight.profile
            if cycle == effective + 4:
                self.coefficients_active = flight.coefficients
            if cycle == effective + 5:
                self.offset_active = flight.coefficients[0]
                self.flight = None
                self.log[-1]["done"] = cycle

        # The slot frees in the accept cycle A, so a request in A stays pending
        if self.flight is None and self.pending is not None:
            profile, immediate, source = self.pending
            self.flight = SwapFlight(profile, immediate, cycle + 1)
            self.pending = None
            self.log.append({"profile": profile, "immediate": immediate,
                             "source": source, "accept": cycle + 1,
                             "strobe": self.flight.strobe, "done": None,
                             "cancelled": False})

    @property
    def busy(self):
        return self.flight is not None

    # A deferred swap waits for its pulse from A to P. The strobe is already
    # set in P, because begin() runs ahead of the packet unit.
    def waiting(self, cycle):
        flight = self.flight
        if flight is None or flight.immediate:
            return False
        return flight.strobe is None or cycle <= flight.strobe - 4

# ----------------------------------------------------------------------------
# Capture buffer
# ----------------------------------------------------------------------------

class CaptureUnit:
    # Buffer writes trail the port by two cycles, which only sets when
    # window_valid rises and when waiting reads are released
    WRITE_DELAY = 2

    def __init__(self):
        self.buffer = [[0] * PHASES for _ in range(CAPTURE_VECTORS)]
        self.log = []
        self.packet_read = None
        self.reset()

    def reset(self):
        self.state        = "idle"
        self.number       = 0
        self.start        = None
        self.writes       = {}
        self.window_valid = False
        self.window_id    = 0
        self.next_id      = 0

    @property
    def blocked(self):
        return self.state != "idle"

    def arm(self, cycle, immediate):
        self.state        = "armed"
        self.number       = self.next_id
        self.next_id      = (self.next_id + 1) % CAPTURE_NUMBERS
        self.window_valid = False
        self.writes       = {}
        self.start        = cycle + 2 if immediate else None

    def cancel(self):
        self.state  = "idle"
        self.start  = None
        self.writes = {}

    def clock(self, cycle, align, intensities):
        if self.state == "armed" and self.start is None and align:
            self.start = cycle

        # Armed up to the start cycle, running from the cycle after it
        if self.state == "armed" and self.start is not None and cycle > self.start:
            self.state = "running"

        if self.blocked and self.start is not None:
            if self.start <= cycle < self.start + CAPTURE_VECTORS:
                self.writes[cycle + self.WRITE_DELAY] = (cycle - self.start,
                                                         list(intensities))

        landing = self.writes.pop(cycle, None)
        if landing is None:
            return
        word, data = landing
        self.buffer[word] = data
        if word == CAPTURE_VECTORS - 1:
            self.state = "idle"
            self.window_valid = True
            self.window_id = self.number
            self.log.append({"number": self.number, "start": self.start,
                             "done": cycle})

    def sample(self, index):
        return self.buffer[index // PHASES][index % PHASES]

    def registers(self):
        return {"state": self.state, "window_valid": self.window_valid,
                "window_id": self.window_id}

# ----------------------------------------------------------------------------
# LMS trainer
# ----------------------------------------------------------------------------

class Trainer:
    def __init__(self, taps_count, store):
        self.taps_count = taps_count
        self.store = store
        self.reset()

    def reset(self):
        self.taps      = list(pass_through_taps(self.taps_count))
        self.step      = 1
        self.applied   = 0
        self.discarded = 0
        self.command   = None
        self.job       = None

    @property
    def busy(self):
        return self.command is not None or self.job is not None

    def start(self, cycle, profile, load, commit, immediate):
        stages = (["load"] if load else []) + (["write", "request"] if commit else [])
        if stages:
            self.command = {"profile": profile, "immediate": immediate,
                            "stages": stages, "start": cycle + 1}

    def take_report(self, cycle, index, error_sign, number):
        self.job = {"index": index, "error_sign": error_sign, "number": number,
                    "read": cycle + 1, "update": None}

    def discard(self):
        self.discarded = (self.discarded + 1) & 0xFFFF
        self.job = None

    # The buffer read sees the capture registers as they were before the
    # packet unit's write in the same cycle. A capture armed and not started
    # may never get its pulse, so a report that meets one is discarded.
    def read_report(self, cycle, capture, seen):
        job = self.job
        if seen["state"] == "armed":
            self.discard()
            return
        if seen["state"] == "running" or capture.packet_read == cycle:
            return
        if not seen["window_valid"] or job["number"] != seen["window_id"]:
            self.discard()
            return

        half = self.taps_count // 2
        regressors = []
        for k in range(self.taps_count):
            j = job["index"] + k - half
            if 0 <= j < CAPTURE_SAMPLES:
                regressors.append(1 if field(capture.sample(j)) >= 64 else -1)
            else:
                regressors.append(None)
        job["regressors"] = regressors
        job["update"] = cycle + 2

    def update_taps(self, step):
        job = self.job
        error_term = 1 if job["error_sign"] else -1
        for k, regressor_term in enumerate(job["regressors"]):
            if regressor_term is not None:
                self.taps[k] = sat8(self.taps[k] - step * error_term * regressor_term)
        self.applied = (self.applied + 1) & 0xFFFF
        self.job = None

    def clock(self, cycle, swap, capture, seen, step):
        job = self.job
        if job is not None and cycle >= job["read"]:
            if job["update"] is None:
                self.read_report(cycle, capture, seen)
            elif cycle == job["update"]:
                self.update_taps(step)

        command = self.command
        if command is None or cycle < command["start"]:
            return

        stage = command["stages"][0]
        address = 2 * command["profile"]
        if stage == "load" and self.store.claim():
            self.taps = list(decode_taps(self.store.words[address], self.taps_count))
            command["stages"].pop(0)
        elif stage == "write" and self.store.claim():
            self.store.words[address] = encode_bytes(self.taps)
            command["stages"].pop(0)
        elif stage == "request":
            if swap.offer(command["profile"], command["immediate"], "trainer"):
                command["stages"].pop(0)

        if not command["stages"]:
            self.command = None

# ----------------------------------------------------------------------------
# Packet unit
# ----------------------------------------------------------------------------

class PacketUnit:
    def __init__(self):
        self.outbound = deque()
        self.reset()

    def reset(self):
        self.packet  = None
        self.request = None
        self.errors  = 0
        self.outbound.clear()

    def drop(self):
        self.errors = (self.errors + 1) & 0xFFFF
        self.packet["error"] = True

    def take_word(self, cycle, data, first, last):
        if first:
            if self.packet is not None and not self.packet["error"]:
                self.drop()
            self.packet = {"words": [data], "error": False}
            if (data >> 28) not in PACKET_LENGTH:
                self.drop()
        elif self.packet is not None:
            self.packet["words"].append(data)
        else:
            # Words outside a packet are discarded uncounted, as after reset
            return

        packet = self.packet
        if not packet["error"]:
            header = packet["words"][0]
            expected = PACKET_LENGTH[header >> 28]
            count = len(packet["words"])
            if count == expected and last:
                # Every request starts two cycles after its last word, as a
                # register write does. Response timing after that is the model's own.
                self.request = {"opcode": header >> 28,
                                "tag": (header >> 24) & 0xF,
                                "low_bits": header & 0xFFFFFF,
                                "payload": packet["words"][1:],
                                "ready_at": cycle + 2}
            elif count >= expected or last:
                self.drop()

        if last:
            self.packet = None

    # The status is fixed here, in the cycle the request executes, and the
    # response waits with the request until the outbound stream is empty
    def respond(self, opcode, tag, status, address, data_words=()):
        header = ((opcode << 28) | (tag << 24) | (status << 20)
                  | (address & 0xFFFF))
        self.request["response"] = [header] + list(data_words)

    def release(self):
        request = self.request
        if request is None or "response" not in request or self.outbound:
            return
        words = request["response"]
        for i, word in enumerate(words):
            self.outbound.append((word, i == 0, i == len(words) - 1))
        self.request = None

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class _Vector:
    __slots__ = ("fields", "valid", "x", "partial", "codes")

    def __init__(self, intensities, valid):
        self.fields      = [field(i) for i in intensities]
        self.valid       = valid
        self.x           = [0] * PHASES
        self.partial     = [0] * PHASES
        self.codes       = [128] * PHASES


class VandaliaEdc:
    def __init__(self, taps=7):
        if taps not in (3, 5, 7):
            raise ValueError("TAPS must be 3, 5 or 7")
        self.taps_count = taps
        self.cycle      = 0
        self.in_reset   = False
        self.reset_line = deque([True] * (RESET_DELAY - 1))
        self.align      = False
        self.vectors    = {}
        self.store      = KernelStore()
        self.swap       = SwapControl(taps, self.store)
        self.capture    = CaptureUnit()
        self.trainer    = Trainer(taps, self.store)
        self.packets    = PacketUnit()

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def status(self):
        value = 0
        if self.swap.busy:
            value |= STATUS_SWAP_BUSY
        if self.swap.pending is not None:
            value |= STATUS_SWAP_PENDING
        if self.capture.state == "armed":
            value |= STATUS_CAPTURE_ARMED
        if self.capture.state == "running":
            value |= STATUS_CAPTURE_RUNNING
        if self.capture.window_valid:
            value |= STATUS_WINDOW_VALID
        if self.trainer.busy:
            value |= STATUS_TRAINER_BUSY
        if self.swap.dropped:
            value |= STATUS_SWAP_DROPPED
        return value

    def read_register(self, address):
        capture = self.capture
        if address == REG_ID:
            return RESPONSE_OK, (ID_CODE << 8) | self.taps_count
        if address == REG_STATUS:
            return RESPONSE_OK, self.status()
        if address in (REG_SWAP_CTRL, REG_TRAIN_CTRL):
            return RESPONSE_OK, 0
        if address == REG_ACTIVE:
            return RESPONSE_OK, self.swap.active
        if address == REG_CAPTURE_CTRL:
            return RESPONSE_OK, (int(capture.blocked) | (capture.window_id << 8)
                                 | (int(capture.window_valid) << 12)
                                 | (capture.next_id << 16))
        if address == REG_TRAIN_STEP:
            return RESPONSE_OK, self.trainer.step
        if address == REG_REPORT_COUNT:
            return RESPONSE_OK, self.trainer.applied | (self.trainer.discarded << 16)
        if address == REG_PKT_ERRORS:
            return RESPONSE_OK, self.packets.errors
        if REG_TRAIN_TAP <= address < REG_TRAIN_TAP + self.taps_count:
            return RESPONSE_OK, self.trainer.taps[address - REG_TRAIN_TAP] & 0xFFFFFFFF
        return RESPONSE_RANGE, 0

    def write_register(self, cycle, address, data):
        if address == REG_STATUS:
            if data & STATUS_SWAP_DROPPED:
                self.swap.dropped = False
        elif address == REG_SWAP_CTRL:
            self.swap.offer(data & 0x3F, bool(data & 0x100), "packet")
        elif address == REG_CAPTURE_CTRL:
            if data & 1:
                self.capture.arm(cycle, bool(data & 2))
            else:
                self.capture.cancel()
        elif address == REG_TRAIN_CTRL:
            self.trainer.start(cycle, data & 0x3F, bool(data & 0x100),
                               bool(data & 0x200), bool(data & 0x400))
        elif address == REG_TRAIN_STEP:
            self.trainer.step = data & 0xF
        elif address > REG_PKT_ERRORS and not (
                REG_TRAIN_TAP <= address < REG_TRAIN_TAP + self.taps_count):
            return RESPONSE_RANGE
        return RESPONSE_OK

    # ------------------------------------------------------------------------
    # Request execution
    # ------------------------------------------------------------------------

    def execute_request(self, cycle):
        request = self.packets.request
        opcode   = request["opcode"]
        tag      = request["tag"]
        address  = request["low_bits"] & 0xFFFF
        payload  = request["payload"]
        packets  = self.packets
        capture  = self.capture

        if opcode == OP_REGISTER_WRITE:
            data = payload[0]

            # A commit is refused while the pending slot is full behind a
            # deferred swap that waits for its pulse, because the slot would
            # not empty before that pulse. The refusal does not wait for the
            # trainer.
            if (address == REG_TRAIN_CTRL and data & 0x200
                    and self.swap.pending is not None and self.swap.waiting(cycle)):
                packets.respond(opcode, tag, RESPONSE_REFUSED, address)
                return
            if address == REG_TRAIN_CTRL and self.trainer.busy:
                return
            status = self.write_register(cycle, address, data)
            packets.respond(opcode, tag, status, address)

        elif opcode == OP_REGISTER_READ:
            status, value = self.read_register(address)
            packets.respond(opcode, tag, status, address, [value])

        elif opcode == OP_STORE_WRITE:
            if address < STORE_WORDS:
                if not self.store.claim():
                    return
                self.store.words[address] = payload[0] | (payload[1] << 32)
                packets.respond(opcode, tag, RESPONSE_OK, address)
            else:
                packets.respond(opcode, tag, RESPONSE_RANGE, address)

        elif opcode == OP_STORE_READ:
            if address < STORE_WORDS:
                if not self.store.claim():
                    return
                value = self.store.words[address]
                packets.respond(opcode, tag, RESPONSE_OK, address,
                                [value & 0xFFFFFFFF, value >> 32])
            else:
                packets.respond(opcode, tag, RESPONSE_RANGE, address, [0, 0])

        elif opcode == OP_ERROR_REPORT:
            if self.trainer.busy:
                return
            low_bits = request["low_bits"]
            self.trainer.take_report(cycle, low_bits & 0xFFF, (low_bits >> 12) & 1,
                                     (low_bits >> 16) & 0xF)
            packets.request = None

        # A read that meets an armed capture completes at once, because the
        # pulse that starts the capture may never come
        elif opcode == OP_CAPTURE_READ:
            if address >= CAPTURE_READ_WORDS:
                packets.respond(opcode, tag, RESPONSE_RANGE, address, [0])
            elif capture.state == "armed":
                packets.respond(opcode, tag, RESPONSE_PENDING, address, [0])
            elif not capture.blocked:
                capture.packet_read = cycle
                samples = [capture.sample(4 * address + j) for j in range(4)]
                packets.respond(opcode, tag, RESPONSE_OK, address,
                                [encode_bytes(samples)])

    # ------------------------------------------------------------------------
    # Datapath
    # ------------------------------------------------------------------------

    def vector(self, t):
        found = self.vectors.get(t)
        if found is None:
            found = _Vector([0] * PHASES, False)
            self.vectors[t] = found
        return found

    def clock_datapath(self, cycle, intensities, accepted):
        self.vectors[cycle] = _Vector(intensities, accepted)

        # FIR of vector c-5 against the taps active in cycle c
        t = cycle - 5
        self.vector(t).x = fir_vector(self.swap.taps_active,
                                      self.vector(t - 1).fields,
                                      self.vector(t).fields,
                                      self.vector(t + 1).fields)

        # Products of vector c-10, offset and code of vector c-11
        t = cycle - 10
        c = self.swap.coefficients_active
        x = self.vector(t).x

        # Phase 0 takes x of phase 63 as vector t-1 was filtered, so the first
        # vector after a swap sees one x1 made with the old taps
        x1 = [self.vector(t - 1).x[PHASES - 1]] + x[:PHASES - 1]
        self.vector(t).partial = [volterra_products(c, x[n], x1[n])
                                  for n in range(PHASES)]

        t = cycle - 11
        offset = 4096 * self.swap.offset_active
        self.vector(t).codes = [dac_code(offset + p) for p in self.vector(t).partial]

        self.vectors.pop(cycle - LATENCY - 2, None)

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def outputs(self):
        out_vector = self.vector(self.cycle - LATENCY)
        outbound = self.packets.outbound[0] if self.packets.outbound else (0, False, False)
        return {
            "dac_valid"     : int(out_vector.valid),
            "dac_codes"     : list(out_vector.codes),
            "dac_data"      : pack_vector(out_vector.codes),
            "pkt_in_ready"  : int(not self.in_reset and self.packets.request is None),
            "pkt_out_valid" : int(bool(self.packets.outbound)),
            "pkt_out_data"  : outbound[0],
            "pkt_out_first" : int(outbound[1]),
            "pkt_out_last"  : int(outbound[2]),
        }

    def step(self, inputs):
        cycle = self.cycle
        outputs = self.outputs()

        rst_n         = bool(inputs.get("rst_n", 1))
        smp_valid     = bool(inputs.get("smp_valid", 0))
        smp_data      = inputs.get("smp_data", 0)
        dac_align     = bool(inputs.get("dac_align", 0))
        pkt_in_valid  = bool(inputs.get("pkt_in_valid", 0))
        pkt_out_ready = bool(inputs.get("pkt_out_ready", 1))

        if isinstance(smp_data, int):
            intensities = unpack_vector(smp_data)
        else:
            intensities = [int(i) & 0xFF for i in smp_data]

        # Reset as seen by the control registers
        reset_next = not self.reset_line.popleft()
        self.reset_line.append(rst_n)

        # Datapath
        accepted = smp_valid and not reset_next
        if not accepted:
            intensities = [0] * PHASES
        self.clock_datapath(cycle, intensities, accepted)
        if reset_next:
            for t in range(cycle - LATENCY + 1, cycle + 1):
                self.vector(t).valid = False

        # Control, in priority order at the kernel store
        align = self.align
        self.align = dac_align
        self.store.claimed = False
        self.swap.begin(cycle, align)
        self.capture.clock(cycle, align, intensities)
        seen = self.capture.registers()
        step = self.trainer.step
        request = self.packets.request
        if request is not None and cycle >= request["ready_at"]:
            if "response" not in request:
                self.execute_request(cycle)
            self.packets.release()
        self.trainer.clock(cycle, self.swap, self.capture, seen, step)

        # Streams
        if pkt_in_valid and outputs["pkt_in_ready"]:
            self.packets.take_word(cycle, int(inputs.get("pkt_in_data", 0)) & 0xFFFFFFFF,
                                   bool(inputs.get("pkt_in_first", 0)),
                                   bool(inputs.get("pkt_in_last", 0)))
        if pkt_out_ready and outputs["pkt_out_valid"]:
            self.packets.outbound.popleft()

        self.swap.end(cycle)

        # Control reset, held in cycles f+6 to r+5
        if reset_next:
            self.swap.cancel(cycle + 1)
            self.swap.reset()
            self.capture.reset()
            self.trainer.reset()
            self.packets.reset()
        self.in_reset = reset_next

        self.cycle += 1
        return outputs
