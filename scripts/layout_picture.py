#!/usr/bin/env python3
"""Draw a small picture of a placed or routed DEF for the run records.

Usage: layout_picture.py DEF PNG. Cells, SRAMs, the Metal5 and TopMetal1
straps and the pins are copied flat into a picture layout, so that no cell
name is drawn.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x000000,
    "cells": 0xb0b0b0,
    "srams": 0x506070,
    "Metal5": 0x3060c0,
    "TopMetal1": 0xd09030,
    "pins": 0xd02020,
}


def main():
    def_file, picture = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [
        os.path.join(platform, name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
    ]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # flat copy
    layout = db.Layout()
    layout.dbu = source.dbu
    picture_top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0, name) for index, name in enumerate(COLOURS, start=1)}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        target = "srams" if name.startswith("RM_IHPSG13") else "cells"
        picture_top.shapes(layers[target]).insert(instance.bbox())
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name in ("Metal5", "TopMetal1"):
            picture_top.shapes(layers[info.name]).insert(top.shapes(index))
        elif info.name in ("Metal2.PIN", "Metal3.PIN"):
            for shape in top.shapes(index).each():
                picture_top.shapes(layers["pins"]).insert(shape.bbox().enlarged(2000, 2000))
        elif info.name == "OUTLINE":
            picture_top.shapes(layers["die"]).insert(top.shapes(index))

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    view.clear_layers()
    for order, name in enumerate(COLOURS, start=1):
        node = lay.LayerProperties()
        node.source = f"{order}/0@{index + 1}"
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 1 if name == "die" else 0
        node.transparent = name in ("Metal5", "TopMetal1")
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 600)


if __name__ == "__main__":
    main()
