#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py    Golden vectors for the testbench model run
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.edc_model import (  # noqa: E402
    LATENCY,
    PHASES,
    REG_ACTIVE,
    REG_ID,
    REG_STATUS,
    REG_SWAP_CTRL,
    STATUS_SWAP_DROPPED,
    VandaliaEdc,
    encode_bytes,
    register_read_packet,
    register_write_packet,
    store_read_packet,
    store_write_packet,
    swap_ctrl_value,
)

# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

CYCLES            = 1500
SEED              = 7411
WORD_SPACING      = 8
FIRST_CHECKED     = 21
COMMAND           = "python3 model/gen_vectors.py"
OUTPUT_FOLDER     = ROOT / "tests" / "cases"

# rst_n low in cycles f to r-1
RESETS            = [(0, 10), (850, 870)]

# profile: 7-tap set (the centre T are used) and c0 to c5
PROFILES = {
    5  : ((2, -4, -10, 92, -10, -4, 2),             (3, 60, -6, 2, -3, 1)),
    17 : ((-60, -128, -110, 100, -110, -128, -60),  (-8, 100, 20, 30, -20, 10)),
    42 : ((2, -4, -10, 92, -10, -4, 2),             (-5, 66, 4, -3, 5, -2)),
}
MILD, HEAVY, ALTERNATE = 5, 17, 42

# Kernel word bits above the fields must be ignored by the datapath
UNUSED_BYTE       = 0xA5

ALIGN_PULSES      = [309, 400, 600, 880, 1100, 1400]

# packet start cycle and words, in order
def packet_schedule(taps_count):
    schedule = []
    start = 16
    for profile, (taps, coefficients) in PROFILES.items():
        centre = (7 - taps_count) // 2
        used = list(taps[centre:centre + taps_count])
        tap_word = encode_bytes(used + [UNUSED_BYTE] * (8 - taps_count))
        coefficient_word = encode_bytes(list(coefficients) + [UNUSED_BYTE] * 2)
        schedule.append((start, store_write_packet(2 * profile, tap_word, tag=1)))
        start += 3 * WORD_SPACING
        schedule.append((start, store_write_packet(2 * profile + 1, coefficient_word,
                                                   tag=2)))
        start += 3 * WORD_SPACING

    def swap(cycle, profile, immediate, tag):
        schedule.append((cycle, register_write_packet(
            REG_SWAP_CTRL, swap_ctrl_value(profile, immediate), tag)))

    schedule.append((start, register_read_packet(REG_ID, tag=3)))
    schedule.append((start + 16, store_read_packet(2 * HEAVY, tag=4)))
    swap(200, MILD, True, 5)
    swap(300, HEAVY, False, 6)
    swap(324, ALTERNATE, True, 7)
    swap(348, MILD, True, 8)
    schedule.append((372, register_write_packet(REG_STATUS, STATUS_SWAP_DROPPED, 9)))
    swap(500, MILD, True, 10)
    swap(700, HEAVY, True, 11)
    swap(800, ALTERNATE, False, 12)
    swap(816, MILD, True, 13)
    swap(RESETS[1][1] + 6, ALTERNATE, True, 14)
    schedule.append((950, register_read_packet(REG_ACTIVE, tag=15)))
    swap(1000, HEAVY, False, 1)
    swap(1250, MILD, True, 2)
    return schedule


# expected swaps: profile, accept cycle A, cycle E, cancelled by reset
EXPECTED_SWAPS = [
    (MILD,      211,  216,  False),
    (HEAVY,     311,  407,  False),
    (ALTERNATE, 413,  418,  False),
    (MILD,      511,  516,  False),
    (HEAVY,     711,  716,  False),
    (ALTERNATE, 811,  None, True),
    (ALTERNATE, 887,  892,  False),
    (HEAVY,     1011, 1107, False),
    (MILD,      1261, 1266, False),
]

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def intensity_vector(rng, cycle):
    if 720 <= cycle < 732:
        return [255] * PHASES
    if 732 <= cycle < 740:
        return [0] * PHASES
    if 740 <= cycle < 748:
        return [255 if (p // 2) % 2 else 0 for p in range(PHASES)]
    # Lone bright samples, so negative outer taps leave x at the top limit
    if 748 <= cycle < 756:
        return [255 if p % 8 == 0 else 0 for p in range(PHASES)]
    if 1300 <= cycle < 1310:
        return [rng.choice((0, 63, 64, 255)) for _ in range(PHASES)]
    return [rng.randrange(256) for _ in range(PHASES)]


def sample_valid(rng, cycle):
    if 450 <= cycle < 455 or 1120 <= cycle < 1123:
        return 0
    return int(rng.random() >= 0.08)


def build_stimulus(taps_count):
    rng = random.Random(SEED)
    stimulus = []
    for cycle in range(CYCLES):
        in_reset = any(f <= cycle < r for f, r in RESETS)
        first_reset = cycle < RESETS[0][1]
        stimulus.append({
            "rst_n"         : int(not in_reset),
            "smp_valid"     : 0 if first_reset else sample_valid(rng, cycle),
            "smp_data"      : [0] * PHASES if first_reset else intensity_vector(rng, cycle),
            "dac_align"     : int(cycle in ALIGN_PULSES),
            "pkt_in_valid"  : 0,
            "pkt_in_first"  : 0,
            "pkt_in_last"   : 0,
            "pkt_in_data"   : 0,
            "pkt_out_ready" : 1,
        })

    for start, words in packet_schedule(taps_count):
        for i, word in enumerate(words):
            line = stimulus[start + i * WORD_SPACING]
            assert not line["pkt_in_valid"], f"packet words collide at {start}"
            line.update(pkt_in_valid=1, pkt_in_data=word,
                        pkt_in_first=int(i == 0), pkt_in_last=int(i == len(words) - 1))
    return stimulus


def checked(cycle):
    if cycle < FIRST_CHECKED:
        return False
    vector = cycle - LATENCY
    return not any(f - 7 <= vector <= f + 4 for f, _ in RESETS)

# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def run(taps_count):
    stimulus = build_stimulus(taps_count)
    model = VandaliaEdc(taps=taps_count)
    outputs = []
    fir_limits = {}
    for cycle, inputs in enumerate(stimulus):
        taps = model.swap.taps_active
        out = model.step(inputs)
        if inputs["pkt_in_valid"] and not out["pkt_in_ready"]:
            raise RuntimeError(f"pkt_in_ready low under a packet word in cycle {cycle}")
        outputs.append(out)

        # Vector c-5 is filtered in cycle c, as new codes appear at E+8
        vector = cycle - 5
        if checked(vector + LATENCY):
            reached = {-128, 127} & set(model.vector(vector).x)
            fir_limits.setdefault(taps, set()).update(reached)

    accepted = [(entry["profile"], entry["accept"],
                 None if entry["cancelled"] else entry["strobe"] + 2,
                 entry["cancelled"]) for entry in model.swap.log]
    if accepted != EXPECTED_SWAPS:
        raise RuntimeError(f"swap sequence differs from the scenario: {accepted}")

    codes = {code for cycle, out in enumerate(outputs) if checked(cycle)
             for code in out["dac_codes"]}
    if not {0, 255} <= codes:
        raise RuntimeError("scenario does not reach both ends of the DAC code")
    if {-128, 127} not in fir_limits.values():
        raise RuntimeError("no kernel drives the FIR field to both limits")
    return stimulus, outputs, model

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def stimulus_line(inputs):
    smp_data = encode_bytes(inputs["smp_data"])
    value = ((inputs["rst_n"] << 551) | (inputs["smp_valid"] << 550)
             | (inputs["dac_align"] << 549)
             | (inputs["pkt_in_valid"] << 547) | (inputs["pkt_in_first"] << 546)
             | (inputs["pkt_in_last"] << 545)
             | (inputs["pkt_in_data"] << 512) | smp_data)
    return f"{value:0138x}"


def expect_line(cycle, out):
    value = ((int(checked(cycle)) << 515) | (out["dac_valid"] << 514)
             | out["dac_data"])
    return f"{value:0129x}"


def render(taps_count):
    stimulus, outputs, model = run(taps_count)
    command = COMMAND if taps_count == 7 else f"{COMMAND} --taps {taps_count}"
    banner = f"// Generated by {command} (TAPS = {taps_count}), do not edit"

    stim_text = "\n".join([banner] + [stimulus_line(s) for s in stimulus]) + "\n"
    expect_text = "\n".join([banner] + [expect_line(c, o)
                                        for c, o in enumerate(outputs)]) + "\n"

    unchecked = [c for c in range(CYCLES) if not checked(c)]
    ranges = []
    for c in unchecked:
        if ranges and ranges[-1][1] == c - 1:
            ranges[-1][1] = c
        else:
            ranges.append([c, c])

    info = [str(CYCLES),
            f"# Generated by {command}, do not edit",
            f"# TAPS {taps_count}, seed {SEED}, latency {LATENCY} cycles",
            "# Data word c of each hex file, after its comment line, is cycle c.",
            "# rst_n low in cycles " + ", ".join(f"{f} to {r - 1}" for f, r in RESETS),
            "# dac_align high in cycles " + ", ".join(str(c) for c in ALIGN_PULSES),
            "# Packet words are 8 cycles apart and pkt_out_ready is held high.",
            "# Kernel store profiles written by packet, unused bytes 0xA5:"]
    for profile, (taps, coefficients) in PROFILES.items():
        centre = (7 - taps_count) // 2
        used = list(taps[centre:centre + taps_count])
        info.append(f"#   profile {profile:2d}  taps {used}  c0..c5 {list(coefficients)}")
    info.append("# Swaps (A accept, E first cycle with new taps, new codes at E+8):")
    for entry in model.swap.log:
        kind = "immediate" if entry["immediate"] else "deferred "
        if entry["cancelled"]:
            info.append(f"#   profile {entry['profile']:2d}  {kind}  A {entry['accept']:4d}"
                        f"  cancelled by reset in cycle {entry['done']}")
        else:
            effective = entry["strobe"] + 2
            info.append(f"#   profile {entry['profile']:2d}  {kind}  A {entry['accept']:4d}"
                        f"  E {effective:4d}  codes from cycle {effective + 8}")
    info.append("# The SWAP_CTRL write to profile 5 applied in cycle 358 finds the"
                " pending slot full and is dropped.")
    info.append("# A pending request to profile 5 is cancelled by the reset at 850.")
    info.append("# Unchecked cycles (check = 0): "
                + ", ".join(f"{a} to {b}" for a, b in ranges))
    info_text = "\n".join(info) + "\n"

    return {"model_stim.hex": stim_text, "model_expect.hex": expect_text,
            "model_info.txt": info_text}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=7)
    parser.add_argument("--output", type=Path, default=OUTPUT_FOLDER)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, text in render(arguments.taps).items():
        (arguments.output / name).write_text(text)
        print(f"wrote {arguments.output / name}")


if __name__ == "__main__":
    main()
