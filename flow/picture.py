#!/usr/bin/env python3
# =============================================================================
# picture.py : layout picture of a DEF with KLayout
# =============================================================================
"""Draws cell outlines, macros, the M5 and M6 power straps and the pins of a
DEF into a PNG, with the LEF files given after the names of DEF and PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

# layer, fill colour, frame colour, dither pattern, transparent
STYLE = [
    ("DIE",     0x000000, 0xc0c0c0, 1, False),
    ("OUTLINE", 0x2e8b57, 0x3cb371, 0, False),
    ("M4.OBS",  0x27408b, 0x4a6fd0, 0, False),
    ("M4.PIN",  0xd0d0f0, 0xd0d0f0, 0, False),
    ("M5",      0xb07020, 0xc08030, 1, True),
    ("M6",      0x909020, 0xa0a030, 1, True),
    ("M5.PIN",  0xff3030, 0xff3030, 0, False),
]


def main():
    definition, picture, *lefs = sys.argv[1:]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_labels = False
    config.produce_pin_names = False
    config.produce_net_names = False
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.set_config("background-color", "#000000")
    index = view.load_layout(definition, options, True)
    layout = view.cellview(index).layout()

    # The die outline sits on the cell outline layer; it is drawn as a frame
    outline = layout.find_layer("OUTLINE")
    top = layout.top_cell()
    die = top.dbbox()
    if outline is not None:
        top.shapes(outline).clear()
    frame = layout.layer("DIE")
    top.shapes(frame).insert(die)

    view.clear_layers()
    infos = {layout.get_info(layer).name: layout.get_info(layer) for layer in layout.layer_indexes()}
    for name, fill, frame, dither, transparent in STYLE:
        if name in infos:
            info = infos[name]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.name}@{index + 1}" if info.layer < 0 else f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.transparent = transparent
            view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    width = 1600
    view.save_image(picture, width, int(width * die.height() / die.width()) + 1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
