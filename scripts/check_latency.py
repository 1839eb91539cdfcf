#!/usr/bin/env python3
# ==============================================================================
# check_latency.py    Register stages from sample port to DAC port
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

# Specification figures
TAPS    = 7
H       = (TAPS - 1) // 2
LATENCY = 13

# Registers between tile ports, from the stages that the interface
# specification gives for each port (the tile input register is stage 2)
TILE_STAGES = {
    ("in_data",       "out_data"):         11,
    ("in_valid",      "out_valid"):        11,
    ("in_data",       "prev_field_early"): 2,
    ("in_data",       "prev_field"):       3,
    ("in_data",       "next_field"):       3,
    ("in_data",       "next_x"):           7,
    ("prev_field_in", "out_data"):         8,
    ("next_field_in", "out_data"):         8,
    ("next_field_in", "next_x"):           4,
    ("prev_x_in",     "out_data"):         4,
}

# Bits of one phase in each tile port
TILE_INPUTS  = {"in_data": 8, "in_valid": 1, "prev_field_in": 7, "next_field_in": 7, "prev_x_in": 8}
TILE_OUTPUTS = {"out_data": 8, "out_valid": 1, "prev_field": 7, "prev_field_early": 7, "next_field": 7, "next_x": 8}

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def cell_pins(lef_files):
    pins = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
    return pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", source.read(), flags=re.S)
    tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            words = statement()
            module = Module(words[1])
            modules[module.name] = module
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            words = statement()
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.ports[name] = word
        elif word == "assign":
            words = statement()
            split = words.index("=")
            left = expand(module, words[1:split])
            right = expand(module, words[split + 1:])
            module.instances.append(("$assign", f"assign{len(module.instances)}", {"A": right, "Y": left}))
        else:
            words = statement()
            master, name = words[0], words[1]
            connections = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    start = index + 3
                    index = start
                    while depth or words[index] != ")":
                        depth += {"(": 1, ")": -1}.get(words[index], 0)
                        index += 1
                    connections[pin] = expand(module, words[start:index])
                index += 1
            module.instances.append((master, name, connections))
    return modules


def expand(module, words):
    """Bits of a connection, most significant first; None for a constant."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(words) - 1):
            depth += {"{": 1, "}": -1}.get(words[index], 0)
            if depth == 0 and words[index] == ",":
                bits += expand(module, words[start:index])
                start = index + 1
        return bits + expand(module, words[start:-1])
    if "'" in words[0]:
        return [None] * int(words[0].split("'")[0])
    name = words[0]
    if len(words) >= 4 and words[1] == "[":
        high = int(words[2])
        low = int(words[4]) if words[3] == ":" else high
    elif name in module.widths:
        high, low = module.widths[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# ------------------------------------------------------------------------------
# Stage graph
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self):
        self.edges = defaultdict(set)

    def add(self, source, target, stages):
        if source is not None and target is not None:
            self.edges[source].add((target, stages))


def build_graph(module, pins, blocks):
    graph = Graph()
    for master, name, connections in module.instances:
        if master == "$assign":
            for left, right in zip(connections["Y"], connections["A"]):
                graph.add(right, left, 0)
            continue
        if master in blocks:
            # A hardened block joins its input phases to its output bits
            for pin, bits in connections.items():
                for offset, bit in enumerate(reversed(bits)):
                    if pin in TILE_INPUTS:
                        graph.add(bit, (name, port_group(pin, offset)), 0)
                    elif pin in TILE_OUTPUTS:
                        for source, stage_set in blocks[master].get(f"{pin}[{offset}]", {}).items():
                            for stages in stage_set:
                                graph.add((name, source), bit, stages)
            continue
        directions = pins.get(master)
        if directions is None or "GCLK" in directions:
            continue
        outputs = [bit for pin, bits in connections.items() if directions.get(pin) == "OUTPUT" for bit in bits]
        if "CLK" in directions:
            inputs = connections.get("D", [])
            stages = 1
        else:
            inputs = [bit for pin, bits in connections.items() if directions.get(pin) == "INPUT" for bit in bits]
            stages = 0
        for bit in inputs:
            for output in outputs:
                graph.add(bit, output, stages)
    return graph


def port_group(port, offset):
    width = TILE_INPUTS.get(port) or TILE_OUTPUTS.get(port) or 1
    return f"{port}.{offset // width}"


def propagate(graph, sources, sinks):
    """Stage counts from every source group to every sink bit."""
    forward = set()
    queue = deque(sources)
    while queue:
        node = queue.popleft()
        if node in forward:
            continue
        forward.add(node)
        queue.extend(target for target, _ in graph.edges.get(node, ()))

    backward_edges = defaultdict(set)
    for node in forward:
        for target, _ in graph.edges.get(node, ()):
            backward_edges[target].add(node)
    cone = set()
    queue = deque(sink for sink in sinks if sink in forward)
    while queue:
        node = queue.popleft()
        if node in cone:
            continue
        cone.add(node)
        queue.extend(backward_edges[node])

    pending = defaultdict(int)
    for node in cone:
        for target, _ in graph.edges.get(node, ()):
            if target in cone:
                pending[target] += 1
    labels = {node: set() for node in cone}
    for node, group in sources.items():
        if node in cone:
            labels[node].add((group, 0))
    ready = deque(node for node in cone if pending[node] == 0)
    done = 0
    while ready:
        node = ready.popleft()
        done += 1
        for target, stages in graph.edges.get(node, ()):
            if target not in cone:
                continue
            labels[target] |= {(group, count + stages) for group, count in labels[node]}
            pending[target] -= 1
            if pending[target] == 0:
                ready.append(target)
    if done != len(cone):
        looped = sorted(str(node) for node in cone if pending[node] > 0)[:5]
        sys.exit(f"FAIL a loop lies between the ports, near {', '.join(looped)}")
    return {sink: labels.get(sink, set()) for sink in sinks}


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def port_bits(module, names):
    bits = {}
    for name in names:
        if name in module.ports:
            for offset, bit in enumerate(reversed(expand(module, [name]))):
                bits[bit] = (name, offset)
    return bits


def tile_map(module, pins):
    graph = build_graph(module, pins, {})
    sources = {bit: port_group(*place) for bit, place in port_bits(module, TILE_INPUTS).items()}
    sinks = port_bits(module, TILE_OUTPUTS)
    reached = propagate(graph, sources, list(sinks))
    outputs = defaultdict(lambda: defaultdict(set))
    for bit, labels in reached.items():
        port, offset = sinks[bit]
        for source, stages in labels:
            outputs[f"{port}[{offset}]"][source].add(stages)
    return outputs


def check_tile(outputs):
    found = defaultdict(set)
    for sink, sources in outputs.items():
        for source, stage_set in sources.items():
            found[(source.split(".")[0], sink.split("[")[0])] |= stage_set
    failed = False
    print(f"{'from':<16} {'to':<18} {'stages':>8} {'expected':>9}")
    for pair in sorted(set(found) | set(TILE_STAGES)):
        expected = TILE_STAGES.get(pair)
        stages = sorted(found.get(pair, ()))
        ok = expected is not None and stages == [expected]
        failed |= not ok
        shown = ",".join(map(str, stages)) or "none"
        print(f"{pair[0]:<16} {pair[1]:<18} {shown:>8} {expected if expected else '-':>9}"
              f"{'' if ok else '  FAIL'}")
    return failed


def window_offset(source, sink):
    """Vector offset of input phase source in the window of output phase sink."""
    for offset in (0, -1, 1):
        if sink - H - 1 <= source + 64 * offset <= sink + H:
            return offset
    return None


def check_top(module, pins, tile):
    graph = build_graph(module, pins, {"edc_tile": tile})
    sources = {}
    for bit, (name, offset) in port_bits(module, ["smp_data", "smp_valid"]).items():
        sources[bit] = offset // 8 if name == "smp_data" else "valid"
    sinks = port_bits(module, ["dac_data", "dac_valid"])
    reached = propagate(graph, sources, list(sinks))

    rows = defaultdict(lambda: [0, set()])
    failures = []
    for bit, labels in sorted(reached.items()):
        name, offset = sinks[bit]
        phase = offset // 8
        if not labels:
            failures.append(f"{bit} is reached from no sample port")
        for source, stages in labels:
            if name == "dac_valid":
                allowed = {LATENCY} if source == "valid" else set()
                kind = "smp_valid to dac_valid" if source == "valid" else "smp_data to dac_valid"
            elif source == "valid":
                allowed = {LATENCY - window_offset(q, phase) for q in range(64)
                           if window_offset(q, phase) is not None}
                kind = "smp_valid to dac_data"
            else:
                vector = window_offset(source, phase)
                allowed = set() if vector is None else {LATENCY - vector}
                kind = {0: "own vector", -1: "previous vector", 1: "next vector", None: "outside window"}[vector]
            rows[kind][0] += 1
            rows[kind][1].add(stages)
            if stages not in allowed:
                failures.append(f"{bit} from {'smp_valid' if source == 'valid' else f'smp_data phase {source}'}"
                                f" after {stages} stages, expected {sorted(allowed) or 'no path'}")

    print(f"{'paths':<24} {'pairs':>6} {'stages':>8}")
    for kind, (count, stage_set) in sorted(rows.items()):
        print(f"{kind:<24} {count:>6} {','.join(map(str, sorted(stage_set))):>8}")
    for line in failures[:20]:
        print(f"FAIL {line}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    return bool(failures)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, with the tile as a block")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    if not lef_files:
        sys.exit(f"FAIL no cell LEF under {lef_dir}")
    pins = cell_pins(lef_files)

    tile = read_netlist(args.tile).get("edc_tile")
    if tile is None:
        sys.exit(f"FAIL {args.tile} holds no edc_tile")
    tile_paths = tile_map(tile, pins)
    print(f"Tile register stages between ports, {args.tile}")
    failed = check_tile(tile_paths)

    if args.top:
        top = read_netlist(args.top).get("vandalia_edc")
        if top is None:
            sys.exit(f"FAIL {args.top} holds no vandalia_edc")
        print(f"\nRegister stages from smp_ to dac_, {args.top} with the tile above")
        print(f"{LATENCY} on a vector's own phases, {LATENCY + 1} from the previous vector,"
              f" {LATENCY - 1} from the next vector (FIR window wrap)")
        failed |= check_top(top, pins, tile_paths)

    print("FAIL latency" if failed else "PASS latency")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
