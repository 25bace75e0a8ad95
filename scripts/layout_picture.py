#!/usr/bin/env python3
"""Render a placed DEF as a small PNG: cells, macros, supply straps and pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# picture layer, colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (1, 0x404040, 1),
    "cell": (2, 0xb8b8b8, 0),
    "macro": (3, 0x3b6fd6, 0),
    "M5": (4, 0xe0a040, 1),
    "M6": (5, 0xc84040, 1),
    "M7": (6, 0x8040c0, 1),
    "pin": (7, 0x109030, 0),
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[],
                        help="master drawn as a macro")
    parser.add_argument("--size", type=int, default=900, help="longer side in pixels")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.produce_labels = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    sizes = macro_sizes(args.lef)
    die = top.bbox()
    canvas.shapes(layers["die"]).insert(die)
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        kind = "macro" if name in args.macro else "cell"
        canvas.shapes(layers[kind]).insert(box)
    for name in ("M5", "M6", "M7"):
        index = layout.find_layer(db.LayerInfo(name))
        if index is not None:
            for shape in top.shapes(index).each():
                canvas.shapes(layers[name]).insert(shape.bbox())
    for index in layout.layer_indexes():
        if layout.get_info(index).name in ("M4.PIN", "M5.PIN"):
            for shape in top.shapes(index).each():
                canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(300, 300))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (number, colour, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.to_dtype(picture.dbu).enlarged(1.0, 1.0))
    scale = args.size / max(die.width(), die.height())
    view.save_image(args.png, max(1, int(die.width() * scale)), max(1, int(die.height() * scale)))


if __name__ == "__main__":
    main()
