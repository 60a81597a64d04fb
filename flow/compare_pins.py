#!/usr/bin/env python3
"""Pin coordinates of the refit against the base."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or pin section")
    scale = int(units.group(1))
    box = tuple(int(value) for value in die.groups())

    # Split the section into pins, each with its shapes and places
    pins = {}
    current = None
    for line in section.group(1).splitlines():
        start = PIN_START.match(line)
        if start:
            current = {"net": start.group(2), "supply": "USE POWER" in line or "USE GROUND" in line,
                       "shapes": [], "places": []}
            if start.group(1) in pins:
                raise ValueError(f"{path}: pin {start.group(1)} appears twice")
            pins[start.group(1)] = current
        elif current is None:
            raise ValueError(f"{path}: unparsed line in the pin section: {line.strip()}")
        if current is not None:
            current["supply"] |= "USE POWER" in line or "USE GROUND" in line
            current["shapes"] += [(layer, *map(int, rest)) for layer, *rest in LAYER.findall(line)]
            current["places"] += [(int(x), int(y), orient) for x, y, orient in PLACED.findall(line)]
    return scale, box, pins


def edge_of(pin, box):
    x0, y0, x1, y1 = box
    x, y, _ = pin["places"][0]
    if not pin["shapes"]:
        return "inside"
    _, left, bottom, right, top = pin["shapes"][0]
    if y + top == y1:
        return "north"
    if y + bottom == y0:
        return "south"
    if x + left == x0:
        return "west"
    if x + right == x1:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="build/afyon_cabac/final/afyon_cabac.def")
    parser.add_argument("--refit", default="build/afyon_cabac_refit/final/afyon_cabac.def")
    parser.add_argument("--report")
    args = parser.parse_args()

    # Read both layouts
    try:
        scale, base_box, base = read_def(args.base)
        refit_scale, refit_box, refit = read_def(args.refit)
    except (OSError, ValueError) as error:
        print(f"FAIL  pins: {error}")
        return 1
    if refit_scale != scale:
        print(f"FAIL  pins: units differ, {scale} and {refit_scale}")
        return 1
    shift = refit_box[1] - base_box[1]
    print(f"pins: base die {base_box}, refit die {refit_box}, south edge moved by {shift / scale:.3f} um")

    failures = []
    rows = []

    # Compare the set of pins
    for name in sorted(set(base) ^ set(refit)):
        failures.append(f"{name} is in only one revision")

    # Compare each signal pin by the edge it stands on
    south = []
    for name in sorted(set(base) & set(refit)):
        old = base[name]
        new = refit[name]
        if old["supply"] or new["supply"]:
            continue
        if len(old["places"]) != 1 or len(new["places"]) != 1:
            failures.append(f"{name} has {len(old['places'])} and {len(new['places'])} places, not one each")
            continue
        edge = edge_of(old, base_box)
        new_edge = edge_of(new, refit_box)
        if new_edge != edge:
            failures.append(f"{name} moved from the {edge} edge to the {new_edge} edge")
            continue
        dx = new["places"][0][0] - old["places"][0][0]
        dy = new["places"][0][1] - old["places"][0][1]
        wanted_dy = shift if edge == "south" else 0
        same_shape = old["shapes"] == new["shapes"] and old["places"][0][2] == new["places"][0][2]
        verdict = "ok" if dx == 0 and dy == wanted_dy and same_shape else "moved"
        if verdict != "ok":
            failures.append(f"{name} on the {edge} edge moved by ({dx / scale:.3f}, {dy / scale:.3f}) um"
                            f"{'' if same_shape else ', with another shape'}; wanted (0, {wanted_dy / scale:.3f})")
        if edge == "south":
            south.append((old["places"][0][0], new["places"][0][0], name))
        rows.append((edge, name, old["places"][0], new["places"][0], verdict))

    # Check the order and pitch of the south pins
    old_order = [name for _, _, name in sorted(south)]
    new_order = [name for _, _, name in sorted(south, key=lambda entry: entry[1])]
    old_steps = [b - a for a, b in zip(sorted(x for x, _, _ in south), sorted(x for x, _, _ in south)[1:])]
    new_steps = [b - a for a, b in zip(sorted(x for _, x, _ in south), sorted(x for _, x, _ in south)[1:])]
    if old_order != new_order:
        failures.append("the south pins changed their order")
    if old_steps != new_steps:
        failures.append("the south pins changed their pitch")

    # Compare the supply pins' shapes, shifted nowhere
    supply_same = all(base[name]["shapes"] == refit[name]["shapes"]
                      for name in base if base[name]["supply"] and name in refit)

    # Write the table
    counts = {}
    for edge, *_ in rows:
        counts[edge] = counts.get(edge, 0) + 1
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# Pin coordinates of the refit against the base, in um; written by flow/compare_pins.py\n")
            handle.write(f"# base {args.base}, refit {args.refit}\n")
            handle.write("edge   pin                          base_x     base_y     refit_x    refit_y    verdict\n")
            for edge, name, old, new, verdict in sorted(rows):
                handle.write(f"{edge:6s} {name:28s} {old[0] / scale:10.3f} {old[1] / scale:10.3f} "
                             f"{new[0] / scale:10.3f} {new[1] / scale:10.3f} {verdict}\n")
        print(f"pins: table in {args.report}")

    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    print(f"pins: {len(rows)} signal pins compared ({summary}); supply pin shapes "
          f"{'equal' if supply_same else 'differ'}")
    if "inside" in counts:
        failures.append(f"{counts['inside']} pins lie on no edge of the base")
    for failure in failures[:20]:
        print(f"FAIL  pins: {failure}")
    if failures:
        print(f"pins: {len(failures)} failed")
        return 1
    print("PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch "
          f"and move {shift / scale:.3f} um with the edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
