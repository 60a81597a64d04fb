#!/usr/bin/env python3
# ECO nets against the windows that sign-off's DRC read

import argparse
import glob
import os
import re

import klayout.db as db

# Wells, diffusion, gates and cell boundaries of the kit's layer map
CELL_LAYERS = ((1, 0), (2, 0), (12, 0), (13, 0), (100, 0))


def net_segments(def_file, names):
    """Wire segments and via points of the named nets, in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_section = text[text.index("\nNETS "):text.index("END NETS")]
    result = {}
    for statement in nets_section.split(";"):
        lines = statement.strip().splitlines()
        if not lines or not lines[0].startswith("- "):
            continue
        name = lines[0].split()[1].replace("\\", "")
        if name not in names:
            continue
        boxes = []
        for line in lines[1:]:
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", line)
            resolved = []
            for x, y in points:
                if resolved:
                    x = resolved[-1][0] if x == "*" else x
                    y = resolved[-1][1] if y == "*" else y
                resolved.append((x, y))
            if not resolved:
                continue
            xs = [int(x) / units for x, _ in resolved]
            ys = [int(y) / units for _, y in resolved]
            boxes.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
        result[name] = boxes
    return result


def main():
    parser = argparse.ArgumentParser(description="Tell which ECO nets lie in the DRC windows that were read")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True, help="the ECO stage's patch file")
    parser.add_argument("--drc", required=True, help="sign-off's drc folder of the ECO revision's run")
    args = parser.parse_args()

    # Collect the patch's own nets and the nets that it moved pins on
    names = set()
    for line in open(args.patch):
        fields = line.split()
        if fields and fields[0] == "gate":
            names.update(fields[4::2])
        elif fields and fields[0] == "reconnect":
            names.update(fields[3:5])
    segments = net_segments(args.def_file, names)

    # Read each window's extent
    # A window's GDS keeps the supply rails and straps at their whole length,
    # so its extent is taken from the cell layers that it clips (wells,
    # diffusion, gates and cell boundaries). A window without cells holds no
    # ECO net.
    windows = []
    for path in sorted(glob.glob(os.path.join(args.drc, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = db.Box()
        for layer, datatype in CELL_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                extent += top.bbox_per_layer(index)
        if not extent.empty():
            windows.append((os.path.basename(path), extent.to_dtype(layout.dbu)))
    if not windows:
        raise SystemExit(f"windows: no window*.gds in {args.drc}")
    print(f"windows: {len(windows)} windows read in {args.drc}")

    # Sort the nets by the share of their wiring that lies in a window read
    whole = []
    part = []
    none = []
    for name in sorted(names):
        boxes = segments.get(name, [])
        if not boxes:
            print(f"windows: {name} has no wiring in {args.def_file}")
            continue
        inside = [box for box in boxes if any(window.contains(box.p1) and window.contains(box.p2)
                                              for _, window in windows)]
        touched = [box for box in boxes if any(window.overlaps(box) or window.contains(box.p1)
                                               for _, window in windows)]
        if len(inside) == len(boxes):
            whole.append(name)
        elif touched:
            part.append(name)
        else:
            none.append(name)
    print(f"windows: {len(whole)} nets wholly in windows read: {' '.join(whole)}")
    print(f"windows: {len(part)} nets partly in windows read: {' '.join(part)}")
    print(f"windows: {len(none)} nets in no window read: {' '.join(none)}")


if __name__ == "__main__":
    main()
