#!/usr/bin/env python3
# ============================================================
# gds_base_layers.py    Base layers of an ECO layout against its base
# ============================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class CheckFailed(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS before the ECO")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# ------------------------------------------------------------
# Layer names and classes
# ------------------------------------------------------------

def read_layer_names(lyp_file):
    names = {}
    for entry in ElementTree.parse(lyp_file).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


# The map streams nets and vias on the routing stack only, so its NET and
# VIA entries give the metal and via layers from Metal1 to TopMetal2.
def read_routing_layers(map_file):
    routing = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and {"NET", "VIA"} & set(fields[1].split(",")):
            routing[fields[0]] = (int(fields[2]), int(fields[3]))
    return routing


def layer_class(names, routing, key):
    if key not in names:
        return "unknown"
    return "metal" if names[key].split(".")[0] in routing else "base"


# ------------------------------------------------------------
# Layout reading and counting
# ------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckFailed(f"cannot read {path} ({error})")
    top = layout.cell(top_name)
    if top is None:
        raise CheckFailed(f"top cell {top_name} missing in {path}")
    return layout, top


def flat_shape_counts(layout, top):
    copies = Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if copies[parent]:
            for instance in layout.cell(parent).each_inst():
                copies[instance.cell_index] += copies[parent] * instance.size()

    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, number in copies.items():
            shapes = layout.cell(index).shapes(layer)
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            counts[info.layer, info.datatype] += number * (shapes.size() - texts)
    return counts


def placements(layout, top):
    result = Counter()
    for instance in top.each_inst():
        key = str(instance.dcplx_trans)
        if instance.is_regular_array():
            key += f" {instance.na}x{instance.nb} {instance.da} {instance.db}"
        result[layout.cell(instance.cell_index).name, key] += 1
    return result


# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

def compare(arguments):
    names = read_layer_names(arguments.layer_properties)
    routing = read_routing_layers(arguments.map)
    for name, key in routing.items():
        if names.get(key) != f"{name}.drawing":
            raise CheckFailed(f"layer map and layer properties disagree on {name} {key[0]}/{key[1]}")
    metal_total = sum(1 for key in names if layer_class(names, routing, key) == "metal")
    print(f"Metal class, {metal_total} layers: every purpose of {' '.join(routing)}")
    print(f"Base class, {len(names) - metal_total} layers: every other layer of the layer properties")

    base_layout, base_top = read_layout(arguments.base, arguments.top)
    eco_layout, eco_top = read_layout(arguments.eco, arguments.top)
    if base_layout.dbu != eco_layout.dbu:
        raise CheckFailed(f"database units differ ({base_layout.dbu} and {eco_layout.dbu} um)")

    # Placements, for information only
    base_placements = placements(base_layout, base_top)
    eco_placements = placements(eco_layout, eco_top)
    removed = Counter(master for master, _ in (base_placements - eco_placements).elements())
    added = Counter(master for master, _ in (eco_placements - base_placements).elements())
    print(f"\nInstances of {arguments.top}: {sum(base_placements.values())} base, {sum(eco_placements.values())} eco")
    print(f"  {'master':<36} {'base only':>10} {'eco only':>10}")
    for master in sorted(set(removed) | set(added)):
        print(f"  {master:<36} {removed[master]:>10} {added[master]:>10}")
    if not removed and not added:
        print("  every instance has the same master and transform")

    # Geometry per layer
    keys = set()
    for layout in (base_layout, eco_layout):
        keys |= {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
    base_counts = flat_shape_counts(base_layout, base_top)
    eco_counts = flat_shape_counts(eco_layout, eco_top)

    # The XOR runs in deep mode, which keeps the hierarchy, because a flat
    # XOR of every layer of this block needs about 16 minutes and 7 GB.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    area_unit = base_layout.dbu ** 2
    differing, unknown = [], []

    print(f"\n  {'layer':<22} {'gds':>7} {'class':<7} {'base':>10} {'eco':>10} {'xor':>8} {'xor um2':>12}  verdict")
    for key in sorted(keys):
        name = names.get(key, "?")
        kind = layer_class(names, routing, key)
        xor_count, xor_area, verdict = "-", "-", "not compared"
        if kind == "unknown":
            unknown.append(f"{key[0]}/{key[1]}")
        else:
            base_region = db.Region(base_top.begin_shapes_rec(base_layout.layer(*key)), store)
            eco_region = db.Region(eco_top.begin_shapes_rec(eco_layout.layer(*key)), store)
            difference = base_region ^ eco_region
            xor_count, xor_area = difference.count(), f"{difference.area() * area_unit:.3f}"
            verdict = "same" if difference.is_empty() else "changed" if kind == "metal" else "DIFFERS"
            if verdict == "DIFFERS":
                differing.append(name)
        print(f"  {name:<22} {key[0]:>3}/{key[1]:<3} {kind:<7} {base_counts[key]:>10} {eco_counts[key]:>10}"
              f" {xor_count:>8} {xor_area:>12}  {verdict}", flush=True)
    print("  Texts are labels, not mask geometry, and are left out of the counts and the XOR.")

    reasons = []
    if differing:
        reasons.append(f"base layers differ: {' '.join(differing)}")
    if unknown:
        reasons.append(f"unknown layers, not in the layer properties: {' '.join(unknown)}")
    return reasons


def main():
    arguments = parse_arguments()
    try:
        reasons = compare(arguments)
    except CheckFailed as error:
        reasons = [str(error)]
    except Exception as error:
        reasons = [f"check did not run ({type(error).__name__}: {error})"]

    if reasons:
        print(f"gds_base_layers: FAIL, {', '.join(reasons)}")
        return 1
    print("gds_base_layers: PASS, every base layer matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
