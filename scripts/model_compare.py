#!/usr/bin/env python3
"""Compare the top's timing through the tile's model with flat timing, by
boundary class (top to tile, tile to top, tile to tile), for each session
of scripts/flat_timing.tcl (mode and corner).

Each session's log holds one line per class:
    MODE CORNER CLASS SETUP_WNS HOLD_WNS
for the flat session and for the model session. The difference is model
slack less flat slack. The check binding at each corner is judged: setup at
SS and hold at FF, since each corner's view carries the clock-to-output that
is safe for its binding check (the late one at SS, the early one at FF). A
model more than 1 ps optimistic there fails; the aim is within 3 ps, and a
class outside it is listed. The other check at each corner is printed for
information. A session or class missing from either log fails.
"""
import argparse
import re
import sys

CLASSES = ("top to tile", "tile to top", "tile to tile")
BINDING = {"SS": "setup", "FF": "hold"}
LINE = re.compile(r"^(func|shift)\s+(SS|FF)\s+(.+?)\s+([-+]?\d+\.\d+|none)\s+([-+]?\d+\.\d+|none)\s*$")


def read(path):
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line.rstrip("\n"))
                if match:
                    mode, corner, name, setup, hold = match.groups()
                    table[(mode, corner, name)] = {"setup": None if setup == "none" else float(setup),
                                                   "hold": None if hold == "none" else float(hold)}
    except OSError as error:
        sys.exit(f"FAIL model comparison: {error}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="directory of the flat sessions' logs")
    parser.add_argument("--model", required=True, help="directory of the model sessions' logs")
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--optimism-ps", type=float, default=1.0)
    parser.add_argument("--aim-ps", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Model against flat slack by boundary class (ps; difference = model - flat)",
             f"{'mode':6} {'corner':6} {'class':14} {'check':6} {'flat':>9} {'model':>9} {'diff':>8}  judged"]
    failed = []
    missed = []
    unmodelled = []
    for session in args.sessions:
        mode, corner = session.split(".")
        flat = read(f"{args.flat}/{session}.log")
        model = read(f"{args.model}/{session}.log")
        for name in CLASSES:
            key = (mode, corner, name)
            for table, what in ((flat, "flat"), (model, "model")):
                if key not in table:
                    failed.append(f"{mode} {corner} {name}: no {what} result")
            if key not in flat or key not in model:
                continue
            for check in ("setup", "hold"):
                judged = BINDING[corner] == check
                flat_slack = flat[key][check]
                model_slack = model[key][check]
                if flat_slack is None:
                    failed.append(f"{mode} {corner} {name} {check}: no flat path")
                    continue
                if model_slack is None:
                    # The tile's views carry func-mode arcs only
                    lines.append(f"{mode:6} {corner:6} {name:14} {check:6} {flat_slack:+9.1f} "
                                 f"{'none':>9} {'':>8}  no path through the model")
                    unmodelled.append(f"{mode} {corner} {name} {check}")
                    continue
                diff = model_slack - flat_slack
                verdict = "information"
                if judged:
                    verdict = "ok"
                    if diff > args.optimism_ps:
                        verdict = f"FAIL: model optimistic by more than {args.optimism_ps:g} ps"
                        failed.append(f"{mode} {corner} {name} {check}: model {diff:+.1f} ps")
                    elif abs(diff) > args.aim_ps:
                        verdict = f"aim missed: more than {args.aim_ps:g} ps apart"
                        missed.append(f"{mode} {corner} {name} {check}: {diff:+.1f} ps")
                lines.append(f"{mode:6} {corner:6} {name:14} {check:6} {flat_slack:+9.1f} "
                             f"{model_slack:+9.1f} {diff:+8.1f}  {verdict}")
    lines.append("")
    lines.append(f"aim missed (pessimistic by more than {args.aim_ps:g} ps): {len(missed)}")
    lines.extend(f"  {item}" for item in missed)
    lines.append(f"classes with no path through the model (not compared): {len(unmodelled)}")
    lines.extend(f"  {item}" for item in unmodelled)
    lines.append(f"failed: {len(failed)}")
    lines.extend(f"  {item}" for item in failed)
    lines.append("FAIL model comparison" if failed else "PASS model comparison")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
