#!/usr/bin/env python3
# Layout picture with the spare cells marked

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (255, 0)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def spare_boxes(def_file, sizes):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        boxes.append(db.DBox(x0, y0, x0 + width, y0 + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw a layout with its spare cells marked")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--grow", type=float, default=1.5, help="margin drawn round each spare, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boxes = spare_boxes(args.def_file, cell_sizes(args.lef))
    mark = layout.layer(*MARK_LAYER)
    for box in boxes:
        top.shapes(mark).insert(box.enlarged(args.grow, args.grow))
    print(f"picture: {len(boxes)} spare cells marked")

    # Show the cells' outlines and the lower metal dimmed, and the marks on top
    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    for info in layout.layer_infos():
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        if (info.layer, info.datatype) == MARK_LAYER:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff2020
            properties.dither_pattern = 0
        else:
            properties.fill_color = 0x9090a0
            properties.frame_color = 0x9090a0
            properties.dither_pattern = 5
            properties.visible = (info.layer, info.datatype) in ((19, 0), (235, 0))
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    bbox = top.dbbox()
    height = max(200, int(args.width * bbox.height() / bbox.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
