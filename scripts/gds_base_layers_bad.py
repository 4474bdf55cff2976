#!/usr/bin/env python3
# ============================================================
# gds_base_layers_bad.py    Bad copies of a GDS for the base-layer check
# ============================================================

import argparse
import sys

import klayout.db as db

from gds_base_layers import read_layer_names, read_routing_layers

CHANGES = ("moved", "resized", "edited", "metal2")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--change", choices=CHANGES, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--master", default="sg13g2_buf_1")
    parser.add_argument("--larger-master", default="sg13g2_buf_4")
    return parser.parse_args()


def place_box(cell, layer, box):
    if not db.Region(cell.begin_shapes_rec_touching(layer, box)).is_empty():
        sys.exit(f"{cell.name} already holds shapes at {box} on that layer")
    cell.shapes(layer).insert(box)


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    master = layout.cell(arguments.master)
    instance = next(item for item in top.each_inst() if item.cell_index == master.cell_index())
    where = instance.dcplx_trans.disp

    # One site of the core rows is 0.48 um
    if arguments.change == "moved":
        instance.transform(db.DCplxTrans(0.48, 0))
        print(f"{arguments.master} at {where} moved by 0.48 um in x")

    elif arguments.change == "resized":
        instance.cell_index = layout.cell(arguments.larger_master).cell_index()
        print(f"{arguments.master} at {where} replaced by {arguments.larger_master}")

    elif arguments.change == "edited":
        numbers = {name: key for key, name in read_layer_names(arguments.layer_properties).items()}
        box = db.DBox(1.6, 1.6, 1.73, 1.8)
        place_box(master, layout.layer(*numbers["GatPoly.drawing"]), box)
        print(f"GatPoly box {box} added inside {arguments.master}, so every instance changes")

    else:
        box = db.DBox(where.x - 1.0, where.y - 0.6, where.x - 0.8, where.y - 0.4)
        place_box(top, layout.layer(*read_routing_layers(arguments.map)["Metal2"]), box)
        print(f"Metal2 box {box} added to {arguments.top}")

    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
