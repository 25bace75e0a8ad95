#!/usr/bin/env python3
"""Reads the top's hand-off GDS and LEF in KLayout, as a user of the layout views would."""

import argparse
import re
import sys

import klayout.db as db


def fail(failures, text):
    failures.append(text)
    print(f"handoff_read_layout: FAIL {text}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="rbe_top")
    parser.add_argument("--partition", default="rbe_port")
    parser.add_argument("--partitions", type=int, default=8, help="placements of the partition in the top")
    parser.add_argument("--allow-empty", default="fake.*", help="cells without layout in the kit")
    args = parser.parse_args()
    failures = []

    try:
        gds = read(args.gds)
        lef = read(args.lef)
    except (RuntimeError, OSError) as error:
        fail(failures, f"read: {str(error).splitlines()[0]}")
        return 1

    # gds
    tops = [cell.name for cell in gds.top_cells()]
    empty = sorted(cell.name for cell in gds.each_cell() if cell.is_empty())
    layers = [gds.get_info(index) for index in gds.layer_indexes()]
    print(f"handoff_read_layout: {args.gds}: {gds.cells()} cells, {len(layers)} layers, top cells {' '.join(tops)}, "
          f"empty cells {' '.join(empty) or 'none'}")
    unexpected = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    if unexpected:
        fail(failures, f"gds: cells without layout: {' '.join(unexpected)}")
    if tops != [args.top]:
        fail(failures, f"gds: top cells {tops}, expected [{args.top}]")
        return 1
    top = gds.cell(args.top)
    partition = gds.cell(args.partition)
    if partition is None or partition.is_empty():
        fail(failures, f"gds: no layout of {args.partition} merged")
    else:
        placements = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
        shapes = sum(not partition.begin_shapes_rec(index).at_end() for index in gds.layer_indexes())
        print(f"handoff_read_layout: {args.partition}: {placements} placements in {args.top}, "
              f"shapes on {shapes} layers, {partition.dbbox().width():.2f} x {partition.dbbox().height():.2f} um")
        if placements != args.partitions:
            fail(failures, f"gds: {placements} placements of {args.partition}, expected {args.partitions}")

    # lef
    outline = lef.cell(args.top)
    if outline is None:
        fail(failures, f"lef: no macro {args.top}")
        return 1
    pins = set()
    for index in lef.layer_indexes():
        if lef.get_info(index).name.endswith(".LABEL"):
            for shape in outline.shapes(index).each():
                if shape.is_text():
                    pins.add(shape.text_string)
    size = outline.dbbox()
    print(f"handoff_read_layout: {args.lef}: {lef.cells()} cells, {lef.layers()} layers, {len(pins)} pins, "
          f"macro {args.top} {size.width():.2f} x {size.height():.2f} um")
    if not pins:
        fail(failures, "lef: no pin")
    if not top.dbbox().inside(size):
        fail(failures, f"gds: {args.top} extends to {top.dbbox()}, outside the LEF outline {size}")

    verdict = "FAIL" if failures else "PASS"
    print(f"handoff_read_layout {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
