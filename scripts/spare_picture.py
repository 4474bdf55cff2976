#!/usr/bin/env python3
# ============================================================
# spare_picture.py    Layout picture with spare clusters marked
# ============================================================

import argparse
import fnmatch
import os
import re
from collections import defaultdict

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import klayout.db as db
import klayout.lay as lay

# Pin directions are not in the DEF, so the outputs of the library
# cells are named here. A flip-flop output stays on its scan chain and
# a tie cell drives its cluster's tie net, so neither counts as use.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
IGNORED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
TIE_NETS = "spare_c*_tie_*"

ROUTING_LAYERS = {(50, 0), (67, 0)}
ROUTING_BRIGHTNESS = -225

# Marker layers: GDS layer, colour, dither (0 solid, 1 hollow), line width
MARKERS = {
    "macro":        ((1000, 0), 0x5a5a5a, 1, 1),
    "cluster":      ((1000, 1), 0x00e5ff, 1, 2),
    "used_cluster": ((1000, 2), 0xff2a6d, 1, 4),
    "used":         ((1000, 3), 0xff2a6d, 0, 1),
    "label":        ((1000, 4), 0xffffff, 0, 1),
}
MARGIN_PIXELS = 5
LABEL_PIXELS = 15


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title")
    return parser.parse_args()


# ------------------------------------------------------------
# Spares from the DEF
# ------------------------------------------------------------

SPARE = re.compile(r"^\s*-\s+(spare_c(\d+)_(.+)_\d+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN = re.compile(r"\(\s*(spare_c\d+_\S+)\s+(\S+)\s*\)")


def read_def(path):
    design, units, die = None, 1000, None
    spares, pins = {}, defaultdict(list)
    section, net, connecting = None, None, False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") or words[:2] == ["END", section]:
                section = None if words[0] == "END" else words[0]
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif section == "COMPONENTS" and "spare_c" in line:
                match = SPARE.match(line)
                if match:
                    name, cluster, kind, master, x, y, orient = match.groups()
                    spares[name] = (int(cluster), kind, master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if words[0] == "-":
                    net, connecting = words[1], True
                if connecting:
                    head, plus, _ = line.partition("+")
                    for instance, pin in PIN.findall(head):
                        pins[instance].append((pin, net))
                    connecting = not plus
    return design, die and die * (1.0 / units), spares, pins


def is_used(master, kind, connections):
    if kind.startswith("tie"):
        return False
    for pin, net in connections:
        if pin in OUTPUT_PINS:
            if "dfr" not in master:
                return True
        elif pin not in IGNORED_PINS and not fnmatch.fnmatchcase(net, TIE_NETS):
            return True
    return False


# ------------------------------------------------------------
# Cell boxes and clusters
# ------------------------------------------------------------

def cell_box(layout, master, x, y, orient):
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"spare_picture: cell {master} missing in the GDS")
    boundary = layout.find_layer(189, 4)
    size = cell.dbbox_per_layer(boundary) if boundary is not None else cell.dbbox()
    width, height = size.width(), size.height()
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def group_clusters(layout, spares, pins):
    clusters = defaultdict(lambda: {"box": db.DBox(), "cells": [], "used": []})
    for name, (number, kind, master, x, y, orient) in sorted(spares.items()):
        box = cell_box(layout, master, x, y, orient)
        cluster = clusters[number]
        cluster["box"] += box
        cluster["cells"].append(box)
        if is_used(master, kind, pins.get(name, [])):
            cluster["used"].append(box)
    return dict(sorted(clusters.items()))


# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

def add_marker(view, layout, name):
    (layer, datatype), colour, dither, width = MARKERS[name]
    index = layout.layer(db.LayerInfo(layer, datatype, f"spare_{name}"))
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}"
    properties.frame_color = properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


def draw_label(shapes, text, x, y, height, centred=False):
    glyphs = db.TextGenerator.default_generator().text(text, 1.0, height)
    if centred:
        x -= glyphs.bbox().width() / 2
    shapes.insert(glyphs.moved(round(x), round(y)))


def render(view, layout, top, clusters, args):
    # Only the top cell's own routing is drawn, so the macros show as outlines.
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = (node.source_layer, node.source_datatype) in ROUTING_LAYERS
        node.frame_brightness = node.fill_brightness = ROUTING_BRIGHTNESS
        node.set_upper_hier_level(1, False)
        iterator.next()

    # Macros and clusters
    dbu = layout.dbu
    pixel = top.dbbox().width() / args.width
    label = LABEL_PIXELS * pixel
    shapes = {name: top.shapes(add_marker(view, layout, name)) for name in MARKERS}
    shapes["macro"].insert(top.bbox())
    for instance in top.each_inst():
        if not instance.cell.name.startswith(("sg13g2_", "VIA_")):
            shapes["macro"].insert(instance.bbox())

    for number, cluster in clusters.items():
        outline = cluster["box"].enlarged(MARGIN_PIXELS * pixel, MARGIN_PIXELS * pixel)
        shapes["cluster"].insert(outline)
        if cluster["used"]:
            shapes["used_cluster"].insert(outline.enlarged(3 * pixel, 3 * pixel))
        for box in cluster["used"]:
            shapes["used"].insert(box)
        draw_label(shapes["label"], str(number), outline.center().x / dbu, (outline.top + 4 * pixel) / dbu,
                   label / dbu, centred=True)

    # Title and image
    frame = top.dbbox()
    if args.title:
        draw_label(shapes["label"], args.title, frame.left / dbu, (frame.top + 6 * pixel) / dbu,
                   2 * label / dbu)
    heading = 3 * label if args.title else 0
    frame = frame.enlarged(10 * pixel, 10 * pixel) + db.DPoint(frame.left, frame.top + heading)

    view.max_hier()
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame, False)


def main():
    args = parse_arguments()
    for path in (args.gds, args.def_file, args.lyp):
        if not os.path.isfile(path):
            raise SystemExit(f"spare_picture: {path} not found")

    design, die, spares, pins = read_def(args.def_file)
    if not spares:
        raise SystemExit(f"spare_picture: no spare_c* cell placed in {args.def_file}")

    # Layout and colours
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.cellview(view.load_layout(args.gds, True))
    layout = cellview.layout()
    top = layout.cell(design) if design else None
    if top is None:
        raise SystemExit(f"spare_picture: top cell {design} missing in {args.gds}")
    if die != top.dbbox():
        raise SystemExit(f"spare_picture: DEF die {die} differs from the GDS top cell {top.dbbox()}")
    cellview.cell = top
    view.load_layer_props(args.lyp)

    # Cluster table
    clusters = group_clusters(layout, spares, pins)
    print(f"{'cluster':>7} {'x1_um':>8} {'y1_um':>8} {'x2_um':>8} {'y2_um':>8} {'cells':>5} {'used':>4}")
    for number, cluster in clusters.items():
        box = cluster["box"]
        print(f"{number:>7} {box.left:8.1f} {box.bottom:8.1f} {box.right:8.1f} {box.top:8.1f} "
              f"{len(cluster['cells']):5d} {len(cluster['used']):4d}")

    render(view, layout, top, clusters, args)
    print(f"spare_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
