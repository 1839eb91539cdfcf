#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py    Stage-by-stage comparison of two build folders
# ==============================================================================

import argparse
import hashlib
import os
import sys

STAGES = ("2_floorplan", "3_pdn", "4_global", "5_place", "6_cts", "7_global_route",
          "8_route", "8_eco", "8_fix", "9_final")


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


def plain(path):
    with open(path, "rb") as handle:
        return digest(handle.read())


def spef_without_date(path):
    with open(path, "rb") as handle:
        lines = [line for line in handle if not line.startswith(b"*DATE")]
    return digest(b"".join(lines))


def def_without_date(path):
    with open(path, "rb") as handle:
        lines = [line for line in handle if not line.startswith(b"# Created") and b"DATE" not in line[:8]]
    return digest(b"".join(lines))


def gds_without_dates(path):
    """The stream with the dates of BGNLIB and BGNSTR records set to zero"""
    with open(path, "rb") as handle:
        data = handle.read()
    out = bytearray()
    index = 0
    while index + 4 <= len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            break
        record = data[index:index + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        out += record
        index += length
    if index != len(data) and any(data[index:]):
        raise ValueError(f"{path}: unreadable record at byte {index}")
    return digest(bytes(out))


def compare(label, first, second, reader, rows):
    present = [os.path.isfile(first), os.path.isfile(second)]
    if not all(present):
        rows.append((label, "missing" if not present[0] else "-", "missing" if not present[1] else "-", "FAIL"))
        return False
    a = reader(first)
    b = reader(second)
    rows.append((label, a, b, "same" if a == b else "DIFFERENT"))
    return a == b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="build folder")
    parser.add_argument("second", help="build folder")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--databases", action="store_true",
                        help="compare every stage's database byte for byte too")
    args = parser.parse_args()

    rows = []
    same = True
    for level in args.level:
        paths = [os.path.join(folder, level) for folder in (args.first, args.second)]
        if args.databases:
            for stage in STAGES:
                if all(not os.path.isfile(os.path.join(path, stage + ".odb")) for path in paths):
                    continue
                same &= compare(f"{level} {stage}.odb", *[os.path.join(p, stage + ".odb") for p in paths],
                                plain, rows)
        for name, reader in (("9_final.def", def_without_date), ("9_final.spef", spef_without_date),
                             ("9_final.gds", gds_without_dates), ("1_synth.v", plain)):
            same &= compare(f"{level} {name}", *[os.path.join(p, name) for p in paths], reader, rows)
    width = max(len(row[0]) for row in rows)
    for row in rows:
        print(f"{row[0]:<{width}}  {row[1]:<16}  {row[2]:<16}  {row[3]}")
    print("SAME" if same else "DIFFERENT")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
