#!/usr/bin/env python3
"""Threshold-voltage mix of the final netlists."""

import argparse
import re
import sys

SLVT_LIMIT = 0.35
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def count_cells(path, macros):
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    blocks = {}
    with open(path) as netlist:
        text = netlist.read()
    if "endmodule" not in text:
        raise ValueError(f"{path}: no complete module")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell = match.group(1)
        if cell in macros:
            blocks[cell] = blocks.get(cell, 0) + 1
            continue
        flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if flavor is None:
            raise ValueError(f"{path}: cell {cell} is neither a known macro nor an ASAP7 cell")
        if PHYSICAL.match(cell):
            continue
        counts[FLAVORS[flavor.group(1)]] += 1
    return counts, blocks


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise ValueError("no logic cells")
    return counts["SLVT"] / total, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/cabac_lane/final/cabac_lane.v")
    parser.add_argument("--top", default="build/afyon_cabac/final/afyon_cabac.v")
    args = parser.parse_args()

    # Count each level's own cells
    failures = 0
    try:
        lane, _ = count_cells(args.lane, {"fakeram_256x128"})
        top, blocks = count_cells(args.top, {"cabac_lane"})
    except (OSError, ValueError) as error:
        print(f"FAIL  vt mix: {error}")
        return 1
    lanes = blocks.get("cabac_lane", 0)
    if lanes != 8:
        print(f"FAIL  vt mix: the top holds {lanes} lanes, not 8")
        failures += 1

    # Add up the whole block, every lane counted once a copy
    whole = {flavor: top[flavor] + lanes * lane[flavor] for flavor in top}
    for name, counts in (("cabac_lane", lane), ("afyon_cabac own", top), ("all levels", whole)):
        fraction, total = share(counts)
        verdict = "PASS" if fraction <= SLVT_LIMIT else "FAIL"
        failures += verdict == "FAIL"
        mix = ", ".join(f"{flavor} {counts[flavor]}" for flavor in counts if counts[flavor])
        print(f"{verdict}  slvt share {name:16s} {fraction * 100:5.1f}% of {total} cells ({mix}; limit {SLVT_LIMIT * 100:.0f}%)")

    print(f"vt mix: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
