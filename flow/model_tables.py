#!/usr/bin/env python3
"""Rewrite a tile's raw timing model with the boundary arcs measured in its
view session (flow/views.tcl).

The raw model from write_timing_model has scalar setup and hold checks on
each input and a clock-to-output table over the load on each output. This
script replaces
- each setup_rising and hold_rising constraint by a table over the clock
  port's slew (related_pin_transition) and the input's slew
  (constrained_pin_transition), from the measured margins;
- each rising_edge cell_rise and cell_fall table by a table over the clock
  port's slew (input_net_transition) and the load, shifted from the raw table
  by the measured arrival at each clock slew less the raw model's own;
- with the guards given: every setup margin, and a late clock-to-output,
  take that many ps more.

Every arc of the raw model must have its measurement and the other way
round; the raw clock-to-output read at the pin's load must lie within
3 ps of the measured late arrival at no clock slew (the raw table stands
at the net's whole load). Any mismatch stops the script.
"""
import argparse
import re
import sys
from collections import defaultdict


# Largest difference allowed between the raw clock-to-output at the pin's
# load and the measured late arrival (both at no clock slew)
TOLERANCE_PS = 3.0


def fail(message):
    sys.exit(f"model_tables: {message}")


def read_margins(path):
    head = {}
    checks = {}                      # (kind, pin, rf) -> {(cs, ds): value}
    outputs = {}                     # (pin, rf) -> {cs: (early, late)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("corner", "output_arrival"):
                head[words[0]] = words[1]
            elif words[0] in ("clock_slews", "data_slews"):
                head[words[0]] = [float(word) for word in words[1:]]
            elif words[0] == "load":
                head["load"] = float(words[1])
            elif words[0] in ("setup", "hold") and len(words) == 6:
                kind, pin, rf, cs, ds, value = words
                checks.setdefault((kind, pin, rf), {})[(float(cs), float(ds))] = float(value)
            elif words[0] == "output" and len(words) == 6:
                _, pin, rf, cs, early, late = words
                outputs.setdefault((pin, rf), {})[float(cs)] = (float(early), float(late))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("corner", "output_arrival", "clock_slews", "data_slews", "load"):
        if key not in head:
            fail(f"{path}: no {key} line")
    if head["output_arrival"] not in ("early", "late"):
        fail(f"{path}: output_arrival {head['output_arrival']}")
    return head, checks, outputs


def numbers(text):
    return [float(word) for word in re.findall(r"[-+0-9.eE]+", text)]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            x0, x1 = axis[index], axis[index + 1]
            y0, y1 = values[index], values[index + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def fmt(values):
    return ", ".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--setup-guard", type=float, required=True,
                        help="ps added to every setup margin")
    parser.add_argument("--late-output-guard", type=float, required=True,
                        help="ps added to a late clock-to-output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, checks, outputs = read_margins(args.margins)
    clock_slews = head["clock_slews"]
    data_slews = head["data_slews"]
    pick = 0 if head["output_arrival"] == "early" else 1
    lines = open(args.raw).read().split("\n")

    used_checks = set()
    used_outputs = set()
    templates = {}                   # raw load template -> clock-slew template
    out = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*pin\(\"(.+)\"\) \{$", line)
        if match:
            pin = match.group(1)
        match = re.match(r"(\s*)direction : input;$", line)
        if match:
            # As every input of the raw model, bus or bit
            out.append(line)
            out.append(f"{match.group(1)}max_transition : {args.max_transition:g};")
            index += 1
            continue
        if re.match(r"\s*timing\(\) \{$", line):
            indent = line[: len(line) - len(line.lstrip())]
            end = index + 1
            while lines[end] != indent + "}":
                end += 1
            block = lines[index : end + 1]
            out.extend(rewrite(block, pin, checks, outputs, clock_slews, data_slews,
                               pick, head["load"], templates, used_checks, used_outputs,
                               args.setup_guard, args.late_output_guard))
            index = end + 1
            continue
        out.append(line)
        index += 1

    missing = set(checks) - used_checks
    if missing:
        fail(f"{len(missing)} measured checks have no arc in the raw model, e.g. {sorted(missing)[0]}")
    missing = set(outputs) - used_outputs
    if missing:
        fail(f"{len(missing)} measured outputs have no arc in the raw model, e.g. {sorted(missing)[0]}")

    # Templates go after the raw model's own
    text = "\n".join(out)
    definitions = [
        "  lu_table_template(boundary_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f"    index_1(\"{fmt(clock_slews)}\");",
        f"    index_2(\"{fmt(data_slews)}\");",
        "  }",
    ]
    for raw_name, (name, loads) in sorted(templates.items()):
        definitions += [
            f"  lu_table_template({name}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f"    index_1(\"{fmt(clock_slews)}\");",
            f"    index_2(\"{fmt(loads)}\");",
            "  }",
        ]
    anchor = text.index("  lu_table_template(")
    text = text[:anchor] + "\n".join(definitions) + "\n" + text[anchor:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"model_tables: {len(used_checks)} check tables and {len(used_outputs)} output tables rewritten "
          f"({head['corner']}, {head['output_arrival']} clock-to-output; guards: setup {args.setup_guard:g} ps, "
          f"late clock-to-output {args.late_output_guard:g} ps)")


def rewrite(block, pin, checks, outputs, clock_slews, data_slews, pick, load,
            templates, used_checks, used_outputs, setup_guard, late_output_guard):
    kind = None
    for line in block:
        match = re.match(r"\s*timing_type : (\w+);$", line)
        if match:
            kind = match.group(1)
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return block
    if kind not in ("setup_rising", "hold_rising", "rising_edge"):
        fail(f"pin {pin}: timing_type {kind} is not handled")
    result = []
    index = 0
    while index < len(block):
        line = block[index]
        match = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{$", line)
        if match and kind in ("setup_rising", "hold_rising"):
            indent, rf = match.groups()
            check = "setup" if kind == "setup_rising" else "hold"
            key = (check, pin, rf)
            if key not in checks:
                fail(f"pin {pin}: {check} {rf} has an arc in the raw model and no measurement")
            table = checks[key]
            rows = []
            for cs in clock_slews:
                row = []
                for ds in data_slews:
                    if (cs, ds) not in table:
                        fail(f"pin {pin}: {check} {rf} not measured at clock slew {cs} and slew {ds}")
                    row.append(table[(cs, ds)] + (setup_guard if check == "setup" else 0.0))
                rows.append(row)
            used_checks.add(key)
            result.append(f"{indent}{rf}_constraint(boundary_check) {{")
            result.append(f"{indent}  values(" + ", \\\n".join(f"{indent}    \"{fmt(row)}\"" if n else f"\"{fmt(row)}\"" for n, row in enumerate(rows)) + ");")
            result.append(f"{indent}}}")
            # skip the raw scalar group: values line and closing brace
            index += 1
            while block[index].strip() != "}":
                index += 1
            index += 1
            continue
        match = re.match(r"(\s*)cell_(rise|fall)\((\w+)\) \{$", line)
        if match and kind == "rising_edge":
            indent, rf, raw_template = match.groups()
            key = (pin, rf)
            if key not in outputs:
                fail(f"pin {pin}: clock-to-output {rf} has an arc in the raw model and no measurement")
            loads = numbers(re.search(r"index_1\((.*)\)", block[index + 1]).group(1))
            raw = numbers(re.search(r"values\((.*)\)", block[index + 2]).group(1))
            if len(loads) != len(raw):
                fail(f"pin {pin}: {rf} table of {len(raw)} values on {len(loads)} loads")
            measured = outputs[key]
            for cs in clock_slews:
                if cs not in measured:
                    fail(f"pin {pin}: clock-to-output {rf} not measured at clock slew {cs}")
            # The raw table is the late arrival at no clock slew, at the
            # net's whole load of the session (the pin's load and the wire
            # to it); each row moves from it by the measured difference.
            # Read at the pin's load alone, it must stand within a few ps
            # of the measured late arrival, or the two are not one corner.
            raw_at_load = interpolate(loads, raw, load)
            late_at_zero = measured[clock_slews[0]][1]
            if clock_slews[0] != 0 or abs(raw_at_load - late_at_zero) > TOLERANCE_PS:
                fail(f"pin {pin}: raw clock-to-output {rf} {raw_at_load:.2f} ps at {load} fF, "
                     f"measured late arrival {late_at_zero:.2f} ps at no clock slew")
            # The raw tables override their template's loads with the
            # driver's own, and so do these
            name = templates.setdefault(raw_template, (f"{raw_template}_clock_slew", loads))[0]
            guard = late_output_guard if pick == 1 else 0.0
            rows = [[value + measured[cs][pick] - late_at_zero + guard for value in raw] for cs in clock_slews]
            used_outputs.add(key)
            result.append(f"{indent}cell_{rf}({name}) {{")
            result.append(f"{indent}  index_1(\"{fmt(clock_slews)}\");")
            result.append(f"{indent}  index_2(\"{fmt(loads)}\");")
            result.append(f"{indent}  values(" + ", \\\n".join(f"{indent}    \"{fmt(row)}\"" if n else f"\"{fmt(row)}\"" for n, row in enumerate(rows)) + ");")
            result.append(f"{indent}}}")
            index += 3
            if block[index].strip() != "}":
                fail(f"pin {pin}: unexpected line in cell_{rf}: {block[index].strip()}")
            index += 1
            continue
        if re.match(r"\s*(rise|fall)_constraint\(", line) or re.match(r"\s*cell_(rise|fall)\(", line):
            fail(f"pin {pin}: unhandled table: {line.strip()}")
        result.append(line)
        index += 1
    return result


if __name__ == "__main__":
    main()
