#!/usr/bin/env python3
"""Layers below mcon of two GDS files"""
import argparse
import sys
import time

import klayout.db as db

# Layers drawn by the routing: mcon, the metals and their vias with every datatype, and the MIM capacitors
ROUTING_LAYERS = {68, 69, 70, 71, 72}
ROUTING_SHAPES = {(67, 44), (89, 44), (97, 44)}

# Names of the kit's layers, for the log
NAMES = {
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (64, 5): "nwell.label", (64, 16): "nwell.pin", (64, 18): "dnwell", (64, 20): "nwell", (64, 59): "pwell.label",
    (65, 5): "tap.label", (65, 20): "diff", (65, 44): "tap", (66, 5): "poly.label", (66, 15): "poly.short",
    (66, 20): "poly", (66, 44): "licon1", (66, 83): "poly.model", (67, 5): "li1.label", (67, 16): "li1.pin",
    (67, 20): "li1", (78, 44): "hvtp", (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (122, 16): "pwell.pin",
    (235, 0): "boundary", (235, 4): "prBoundary", (236, 0): "boundary",
}
DRAWN = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
PLACES_SHOWN = 3
PLACES_REPORTED = 100


class CannotRun(Exception):
    pass


def read(path, side):
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells {[cell.name for cell in tops[:5]]}, one expected")
    print(f"mask_compare: read {side} {path} in {time.time() - started:.1f} s: top cell {tops[0].name}, "
          f"{layout.cells()} cells, {tops[0].child_instances()} instances in the top cell", flush=True)
    return layout, tops[0]


def drawn_layers(layout, top):
    """(layer, datatype) of every layer that holds a box, polygon or path under the top cell"""
    layers = set()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = DRAWN
        if not shapes.at_end():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def routing(layer):
    return layer[0] in ROUTING_LAYERS or layer in ROUTING_SHAPES


def label(layer):
    return f"{layer[0]}/{layer[1]}" + (f" {NAMES[layer]}" if layer in NAMES else "")


def region(layout, top, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def places(difference, dbu, limit):
    """Boxes around the first few polygons of a difference, in um"""
    found = []
    shapes, transformation = difference.begin_shapes_rec()
    while not shapes.at_end() and len(found) < limit:
        polygon = shapes.shape().polygon.transformed(shapes.trans()).transformed(transformation)
        box = polygon.bbox()
        found.append(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        shapes.next()
    return found


def compare(options, report):
    started = time.time()
    reference, reference_top = read(options.reference, "reference")
    new, new_top = read(options.new, "new")
    if abs(reference.dbu - new.dbu) > 1e-9:
        raise CannotRun(f"database units differ: {reference.dbu} um and {new.dbu} um")
    dbu = reference.dbu
    if reference_top.name != new_top.name:
        print(f"mask_compare: note that the top cells are named {reference_top.name} and {new_top.name}")

    # Keep every drawn layer below mcon that either file holds
    drawn = drawn_layers(reference, reference_top) | drawn_layers(new, new_top)
    kept = sorted(layer for layer in drawn if not routing(layer))
    left_out = sorted(layer for layer in drawn if routing(layer))
    if not kept:
        raise CannotRun("neither file draws a layer below mcon")
    print(f"mask_compare: {len(kept)} layers compared: {', '.join(label(layer) for layer in kept)}")
    print(f"mask_compare: {len(left_out)} routing layers left out: {', '.join(f'{a}/{b}' for a, b in left_out)}",
          flush=True)
    report.append(f"reference {options.reference}, top cell {reference_top.name}")
    report.append(f"new       {options.new}, top cell {new_top.name}")
    report.append(f"compared  {' '.join(f'{a}/{b}' for a, b in kept)}")
    report.append(f"left out  {' '.join(f'{a}/{b}' for a, b in left_out)}")
    report.append("")

    # XOR the merged geometry of the whole block, layer by layer
    # The deep mode keeps the hierarchy while it computes, and its result is the flat XOR exactly.
    store = db.DeepShapeStore()
    store.threads = options.threads
    differing = []
    for layer in kept:
        layer_started = time.time()
        reference_shapes = region(reference, reference_top, layer, store)
        new_shapes = region(new, new_top, layer, store)
        difference = reference_shapes ^ new_shapes
        counts = f"{reference_shapes.count()} and {new_shapes.count()} shapes"
        seconds = time.time() - layer_started
        if difference.is_empty():
            line = f"{label(layer):24} {counts}, same"
            print(f"mask_compare: {line} ({seconds:.1f} s)", flush=True)
            report.append(line)
            continue
        area = difference.area() * dbu * dbu
        line = f"{label(layer):24} {counts}, DIFFERENT: {difference.count()} polygons over {area:.4f} um2"
        print(f"mask_compare: {line} ({seconds:.1f} s)", flush=True)
        report.append(line)
        found = places(difference, dbu, PLACES_REPORTED)
        report += [f"    {place}" for place in found]
        for place in found[:PLACES_SHOWN]:
            print(f"mask_compare:     at {place}")
        differing.append(label(layer))

    seconds = time.time() - started
    if differing:
        return 1, f"FAIL, {len(differing)} of {len(kept)} layers below mcon differ ({', '.join(differing)}) in {seconds:.0f} s"
    return 0, f"PASS, {len(kept)} layers below mcon are the same in both files, in {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--report", help="text file for the per-layer results and the places that differ")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    report = []
    out = None

    # A comparison that stops on an error must not pass, so every error ends in exit 2
    try:
        out = open(options.report, "w") if options.report else None
        status, result = compare(options, report)
    except CannotRun as error:
        status, result = 2, f"FAIL, cannot run: {error}"
    except Exception as error:
        status, result = 2, f"FAIL, cannot run: {type(error).__name__}: {error}"

    if out:
        out.write("\n".join(report + ["", result, ""]))
        out.close()
    print(f"mask_compare: {result}")
    return status


if __name__ == "__main__":
    sys.exit(main())
