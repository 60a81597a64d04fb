#!/usr/bin/env python3
# Power at the run's period and at another

import argparse
import csv
import os
import sys

MACRO_CELLS = ("fakeram_256x128", "cabac_lane")


def progress(text):
    print(f"power_periods: {text}", file=sys.stderr, flush=True)


def split(folder):
    """Sum dynamic and leakage power of a sign-off run's cells, logic and macros apart."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"power_periods: missing or empty {path}")
    sums = {"logic": [0.0, 0.0], "macro": [0.0, 0.0]}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("cell", "internal_w", "switching_w", "leakage_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power_periods: {path} has no column {field}")
        for row in reader:
            kind = "macro" if row["cell"] in MACRO_CELLS else "logic"
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except ValueError:
                sys.exit(f"power_periods: {path}: unreadable line {reader.line_num}")
            sums[kind][0] += dynamic * 1e3
            sums[kind][1] += leakage * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"power_periods: {path} holds no cells")
    progress(f"{rows} cells read from {path}")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Logic power of a sign-off run at its own period and at another")
    parser.add_argument("folder", help="sign-off output folder of the run")
    parser.add_argument("--period", type=float, required=True, help="the run's clk period, ns")
    parser.add_argument("--other", type=float, required=True, help="the period to scale to, ns")
    args = parser.parse_args()

    sums = split(args.folder)
    dynamic, leakage = sums["logic"]
    energy = dynamic * args.period
    print(f"{'item':34s} {'at ' + format(args.period, '.3f') + ' ns':>14s} {'at ' + format(args.other, '.3f') + ' ns':>14s}")
    print(f"{'logic dynamic power, mW':34s} {dynamic:14.3f} {energy / args.other:14.3f}")
    print(f"{'logic leakage power, mW':34s} {leakage:14.3f} {leakage:14.3f}")
    print(f"{'logic power, mW':34s} {dynamic + leakage:14.3f} {energy / args.other + leakage:14.3f}")
    print(f"{'logic energy per cycle, pJ':34s} {(dynamic + leakage) * args.period:14.3f} "
          f"{energy + leakage * args.other:14.3f}")
    print(f"{'macro cells in the table, mW':34s} {sums['macro'][0] + sums['macro'][1]:14.3f} {'':>14s}")


if __name__ == "__main__":
    main()
