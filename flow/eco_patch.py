#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py    Functional patch from two synthesized netlists
# ==============================================================================
"""Finds the sinks whose logic differs between the released and the patched
synthesized netlists and writes the cells that rebuild them on a routed
database. Every net is hashed by structure, from its cell and the hashes of
that cell's inputs, down to registers, macros, ports and constants, which
are matched by name. A net of the patched netlist whose hash the released
netlist has, and whose driver the routed database still holds, is reused.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def bit_names(text, ranges):
    """Single-bit net names of a connection expression."""
    text = text.strip()
    if text.startswith("{"):
        names = []
        for part in split_concat(text[1:-1]):
            names.extend(bit_names(part, ranges))
        return names
    if text.startswith("\\"):
        return [text[1:].strip()]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        raise ValueError(f"connection not read: {text}")
    name, high, low = match.groups()
    if high is None:
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_concat(text):
    parts = []
    token = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.index(" ", index)
            token += text[index:end + 1]
            index = end + 1
            continue
        if char == ",":
            parts.append(token)
            token = ""
        else:
            token += char
        index += 1
    if token.strip():
        parts.append(token)
    return [part.strip() for part in parts]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ranges = {}
    for match in re.finditer(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+([A-Za-z_][\w$]*)\s*;", body, re.M):
        ranges[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M):
        for name in bit_names(match.group(2), ranges):
            ports[name] = match.group(1)
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\n\s*\);", re.M | re.S)
    for match in instance.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            if pin.group(2).strip():
                connections[pin.group(1)] = bit_names(pin.group(2), ranges)
        cells[name] = (master, connections)
    return cells, ports


# ------------------------------------------------------------------------------
# Structural hashes
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.sinks = []
        macros = []
        for name, (master, connections) in self.cells.items():
            if not CELL_SUFFIX.search(master):
                macros.append(name)
                continue
            sequential = master.startswith(("DFF", "SDF", "ICG"))
            for pin, nets in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[nets[0]] = (name, pin)
                elif sequential:
                    self.sinks.append((name, pin, 0, nets[0]))

        # A macro pin is an input where a cell or an input port drives its
        # nets, and an output where nothing else does.
        inputs = {net for net, direction in self.ports.items() if direction == "input"}
        for name in macros:
            for pin, nets in self.cells[name][1].items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if net in self.driver and self.driver[net][0] != name or net in inputs:
                        self.sinks.append((name, pin, bit, net))
                    else:
                        self.driver[net] = (name, pin)
        for net, direction in self.ports.items():
            if direction == "output":
                self.sinks.append(("port", net, 0, net))
        self.hashes = {}
        self.alias = {}

    def reset_hashes(self, alias):
        self.hashes = {}
        self.alias = alias

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if master.startswith("ICG"):
            return "gate"
        if CELL_SUFFIX.search(master):
            return "logic"
        return "macro"

    def net_hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) in ("register", "gate", "macro"):
                self.hashes[current] = ("leaf", self.alias.get(current, current))
                stack.pop()
                continue
            name, pin = driver
            kind = self.kind(name)
            if kind in ("one", "zero"):
                self.hashes[current] = ("const", kind)
                stack.pop()
                continue
            master, connections = self.cells[name]
            inputs = [(p, n[0]) for p, n in sorted(connections.items()) if p not in OUTPUT_PINS]
            missing = [n for p, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue

            # Buffers are transparent, because synthesis buffers the two
            # netlists differently.
            if master.startswith(("BUF", "HB")):
                self.hashes[current] = self.hashes[inputs[0][1]]
                stack.pop()
                continue
            key = (CELL_SUFFIX.sub("", master), pin, tuple((p, self.hashes[n]) for p, n in inputs))
            self.hashes[current] = ("cell", hash(key), key)
            stack.pop()
        return self.hashes[net]


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

PATTERN_BITS = 4096


def cell_functions(libraries):
    """Output pin functions of the library's cells as Python expressions."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = CELL_SUFFIX.sub("", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text)
    return functions


def simulate(netlist, functions, mask):
    """A PATTERN_BITS-wide value of every net, leaves drawn from their names."""
    values = {}

    def leaf(name):
        return int(hashlib.sha256(name.encode()).hexdigest() * (PATTERN_BITS // 256), 16) & mask

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            digest = netlist.net_hash(current)
            if digest[0] == "leaf":
                values[current] = leaf(digest[1])
                stack.pop()
                continue
            if digest[0] == "const":
                values[current] = mask if digest[1] == "one" else 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.cells[name]
            inputs = {p: n[0] for p, n in connections.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = functions[(CELL_SUFFIX.sub("", master), pin)]
            pins = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(function, {"pins": pins}) & mask
            stack.pop()
        return values[net]

    return value


# ------------------------------------------------------------------------------
# Proof of unchanged registers
# ------------------------------------------------------------------------------

def prove_registers(arguments):
    """Registers of the same name whose next state Yosys could not prove
    equal in the two netlists. Where the structure differs, ABC often mapped
    unchanged logic anew, which the proof then clears."""
    script = os.path.join(arguments.work, "eco_equiv.ys")
    log = os.path.join(arguments.work, "eco_equiv.log")
    with open(script, "w") as out:
        for library in arguments.liberty:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"read_verilog {arguments.released}\nrename {top_of(arguments.released)} gold\n")
        out.write(f"read_verilog {arguments.patched}\nrename {top_of(arguments.patched)} gate\n")
        out.write("flatten gold gate\nrename -hide w:_*\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
                  "opt_clean\nequiv_simple -seq 1\nequiv_status\n")
    subprocess.run(["yosys", "-q", "-l", log, script], check=True, stdout=subprocess.DEVNULL)
    differing = set()
    for line in open(log):
        match = re.search(r"Unproven \$equiv \S+ \\?(\S+)\.IQN_gold", line)
        if match:
            differing.add(match.group(1))
    if "equiv_status" not in open(script).read() or not re.search(r"(Found \d+ unproven|all equivalent)", open(log).read()):
        raise SystemExit(f"eco_patch: no result from the register proof, see {log}")
    print(f"eco_patch: {len(differing)} registers not proved unchanged")
    return differing


def top_of(path):
    return re.search(r"^module\s+(\w+)", open(path).read(), re.M).group(1)


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--database-nets", required=True,
                        help="net name and driver instance/pin of each routed net, one a line")
    parser.add_argument("--liberty", action="append", default=[],
                        help="cell library for the proof of unchanged registers")
    parser.add_argument("--work", required=True, help="folder for the proof's script and log")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for the ECO stage")
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)

    database = {}
    for line in open(arguments.database_nets):
        fields = line.split()
        if fields:
            database[fields[0].replace("\\", "")] = fields[1] if len(fields) > 1 else "-"

    # Released nets by hash, where the routed database still has the net
    # with the same driver
    available = {}
    for net in list(released.driver) + [n for n in released.ports]:
        digest = released.net_hash(net)
        driver = released.driver.get(net)
        if net not in database:
            continue
        if driver and released.kind(driver[0]) == "logic" and database[net] != f"{driver[0]}/{driver[1]}":
            continue
        available.setdefault(digest, net)

    # Sinks of each netlist by instance and pin
    def sink_map(netlist):
        found = {}
        for name, pin, bit, net in netlist.sinks:
            found[(name, pin, bit)] = net
        return found

    released_sinks = sink_map(released)
    patched_sinks = sink_map(patched)

    # Registers match by the name of their output net, which synthesis gives
    # after the register.
    def register_names(netlist):
        names = {}
        for name, (master, connections) in netlist.cells.items():
            if netlist.kind(name) == "register":
                names[name] = connections["QN"][0]
        return names

    released_registers = register_names(released)
    patched_registers = register_names(patched)

    # Registers that synthesis named differently (a register that became a
    # module output takes the upper net's name, and unnamed ones are
    # numbered) are matched by the logic at their inputs, with every
    # unmatched register's output read as one anonymous leaf.
    # Numbered names never match by name.
    numbered = re.compile(r"^_\d+_$")
    released_outputs = {net for net in released_registers.values() if not numbered.match(net)}
    patched_outputs = {net for net in patched_registers.values() if not numbered.match(net)}
    unmatched_released = {net: name for name, net in released_registers.items() if net not in patched_outputs}
    unmatched_patched = {net: name for name, net in patched_registers.items() if net not in released_outputs}
    functions = cell_functions(arguments.liberty)
    mask = (1 << PATTERN_BITS) - 1

    def signatures(netlist, unmatched):
        netlist.reset_hashes({net: "?" for net in unmatched})
        value = simulate(netlist, functions, mask)
        found = defaultdict(list)
        for net, name in unmatched.items():
            found[value(netlist.cells[name][1]["D"][0])].append(net)
        return found

    released_signatures = signatures(released, unmatched_released)
    patched_signatures = signatures(patched, unmatched_patched)
    alias = {}
    for digest, nets in patched_signatures.items():
        if len(nets) == 1 and len(released_signatures.get(digest, [])) == 1:
            alias[nets[0]] = released_signatures[digest][0]
            print(f"eco_patch: register {nets[0]} is the released {alias[nets[0]]}")
    for net in unmatched_patched:
        if net not in alias and numbered.match(net):
            alias[net] = arguments.prefix + "register" + net
    released.reset_hashes({})
    patched.reset_hashes(alias)

    patched_registers = {name: alias.get(net, net) for name, net in patched_registers.items()}
    released_by_output = {net: name for name, net in released_registers.items()
                          if net not in unmatched_released or net in alias.values()}

    sys.setrecursionlimit(100000)
    released_value = simulate(released, functions, mask)
    patched_value = simulate(patched, functions, mask)

    # Registers added and removed
    added = []
    for name, output in sorted(patched_registers.items()):
        if output not in released_by_output:
            added.append({"name": name, "output": output})
    removed = [name for name, output in sorted(released_registers.items())
               if output not in released_by_output]

    differing = prove_registers(arguments)

    new_cells = {}
    new_nets = {}
    order = []

    def reference(net):
        digest = patched.net_hash(net)
        if digest in available:
            return {"old": available[digest]}
        if digest[0] == "leaf":
            net = alias.get(net, net)
            if net in database:
                return {"old": net}
            if net in patched_registers.values():
                return {"new": net}
            raise SystemExit(f"eco_patch: leaf net {net} is not in the routed database")
        if net in new_nets:
            return {"new": new_nets[net]}
        name, pin = patched.driver[net]
        new_name = arguments.prefix + name.lstrip("_").replace(".", "_")
        new_net = arguments.prefix + "net_" + net.lstrip("_").replace(".", "_")
        new_nets[net] = new_net
        master, connections = patched.cells[name]
        pins = {}
        for cell_pin, nets in sorted(connections.items()):
            if cell_pin in OUTPUT_PINS:
                pins[cell_pin] = {"new": new_net} if nets[0] == net else None
            else:
                pins[cell_pin] = reference(nets[0])
        new_cells[new_name] = {"master": master, "pins": pins}
        order.append(new_name)
        return {"new": new_net}

    # Sinks whose driving logic changed
    reconnect = []
    for (name, pin, bit), net in sorted(patched_sinks.items()):
        if name != "port" and patched.kind(name) == "register":
            output = patched_registers[name]
            if output not in released_by_output:
                continue
            old_name = released_by_output[output]
        else:
            old_name = name
        old_net = released_sinks.get((old_name, pin, bit))
        if old_net is not None and released.net_hash(old_net) == patched.net_hash(net):
            continue
        if name != "port" and patched.kind(name) == "register" and old_name not in differing \
                and old_name == name:
            continue
        # A macro input is taken as unchanged when random simulation finds it
        # equal: the change reaches no macro, and the proof of equivalence
        # at sign-off judges the whole netlist.
        if name != "port" and patched.kind(name) == "macro" and old_net is not None \
                and released_value(old_net) == patched_value(net):
            continue
        if name == "port" or patched.kind(name) == "gate" or pin == "CLK":
            raise SystemExit(f"eco_patch: port, clock or clock gate input {name}/{pin} changed")
        reconnect.append({"instance": old_name, "pin": pin, "bit": bit, "net": reference(net)})

    for register in added:
        master, connections = patched.cells[register["name"]]
        register["master"] = master
        register["d"] = reference(connections["D"][0])
        register["clock"] = connections["CLK"][0]

    # Registers matched by their input logic keep their cells, under names
    # of their own: synthesis numbered them, and the same numbers name
    # other registers in the patched netlist.
    renames = []
    for patched_net, released_net in sorted(alias.items()):
        if numbered.match(released_net) and released_net in released_by_output:
            renames.append((released_by_output[released_net], released_net,
                            arguments.prefix + "register" + released_net))

    patch = {
        "cells": [dict(name=name, **new_cells[name]) for name in order],
        "reconnect": reconnect,
        "registers_added": added,
        "registers_removed": removed,
        "renamed": renames,
    }
    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1)

    def word(text):
        if re.search(r"[{}\\\s]", text):
            raise SystemExit(f"eco_patch: name not written as a Tcl word: {text}")
        return "{" + text + "}"

    def net_words(ref):
        kind, net = next(iter(ref.items()))
        return f"{kind} {word(net)}"

    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco_patch.py\n")
        out.write("set eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {net_words(ref)}" for pin, ref in cell["pins"].items() if ref)
            out.write(f"    {{{word(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for entry in reconnect:
            width = len(released.cells[entry["instance"]][1][entry["pin"]])
            pin = entry["pin"] if width == 1 else f"{entry['pin']}[{entry['bit']}]"
            out.write(f"    {{{word(entry['instance'])} {word(pin)} {net_words(entry['net'])}}}\n")
        out.write("}\nset eco_registers {\n")
        for register in added:
            out.write(f"    {{{word(register['name'])} {word(register['output'])} {net_words(register['d'])}}}\n")
        out.write("}\nset eco_renamed {\n")
        for instance, net, name in renames:
            out.write(f"    {{{word(instance)} {word(net)} {word(name)}}}\n")
        out.write("}\nset eco_registers_removed {\n")
        for name in removed:
            out.write(f"    {word(name)}\n")
        out.write("}\n")
    print(f"eco_patch: {len(reconnect)} sinks changed, {len(order)} cells, "
          f"{len(added)} registers added, {len(removed)} removed")


if __name__ == "__main__":
    main()
