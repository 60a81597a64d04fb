#!/usr/bin/env python3
# Routing layers that an ECO changed

import argparse
import re
import sys
from collections import Counter


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        sys.exit(f"layers: no {name} section")
    return match.group(1)


def shapes(text):
    """Wires and vias of every net, keyed by layer."""
    result = {}
    for statement in section(text, "NETS").split(";"):
        lines = statement.strip().splitlines()
        if not lines or not lines[0].startswith("- "):
            continue
        net = lines[0].split()[1]
        for line in lines[1:]:
            match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)$", line)
            if match is None:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
            resolved = []
            for x, y in points:
                if resolved:
                    x = resolved[-1][0] if x == "*" else x
                    y = resolved[-1][1] if y == "*" else y
                resolved.append((x, y))
            tail = re.sub(r"\([^)]*\)", "", rest).split()
            via = [word for word in tail if word.upper().startswith("VIA") or word.startswith("M")]
            rect = re.search(r"RECT\s*\(([^)]*)\)", rest)
            if via:
                cut = re.match(r"VIA(\d)", via[0].upper())
                key = f"V{cut.group(1)}" if cut else via[0]
                result.setdefault(key, Counter())[(net, tuple(resolved), via[0])] += 1
            if len(resolved) > 1 or rect:
                result.setdefault(layer, Counter())[(net, tuple(resolved), rect.group(1) if rect else "")] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the routing of two DEFs layer by layer")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    start = shapes(start_text)
    final = shapes(final_text)

    changed = []
    held = []
    for layer in sorted(set(start) | set(final), key=lambda name: (name[0], name)):
        before = start.get(layer, Counter())
        after = final.get(layer, Counter())
        if before == after:
            held.append(layer)
            continue
        nets = {key[0] for key in (before - after) + (after - before)}
        changed.append(layer)
        print(f"layers: {layer:4} changed, {len(nets)} nets")
    special = section(start_text, "SPECIALNETS") == section(final_text, "SPECIALNETS")
    print(f"layers: supply wiring {'unchanged' if special else 'changed'}")
    print(f"layers: changed {' '.join(changed) or 'none'}")
    print(f"layers: held {' '.join(held)}")


if __name__ == "__main__":
    main()
