#!/usr/bin/env python3
# =============================================================================
# stream.py : GDS of a level's final DEF with KLayout
# =============================================================================
"""Usage: stream.py LEVEL BUILD [PARTITION_LEF PARTITION_GDS]

Reads BUILD/6_final.def with the platform's technology file and layer map,
puts the cells' layouts in from the kit's GDS and the partitions' from their
own, and writes BUILD/6_final.gds. The partition's abstract and layout can
be named for a top built from an edited partition. Fails on a cell without a
layout, except the kit's SRAM models, which have none."""

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The kit ships LEF and Liberty for its SRAM models, and no layout
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)_")

# Hardened partitions of each level: name, LEF and GDS
PARTITIONS = {
    "fec_lane": [],
    "rectorite_fec": [("fec_lane", "build/rectorite_fec/lane_views/fec_lane.lef",
                       "build/fec_lane/6_final.gds")],
}


def lef_files(level):
    files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    for tag in ("L", "R", "SL"):
        files.append(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    for name in ("fakeram_256x64", "fakeregfile_64x64"):
        files.append(os.path.join(PLATFORM, "lef", f"{name}.lef"))
    files += [os.path.abspath(lef) for _, lef, _ in PARTITIONS[level]]
    return files


def main():
    level, build = sys.argv[1:3]
    if len(sys.argv) == 5:
        PARTITIONS[level] = [(name, sys.argv[3], sys.argv[4]) for name, _, _ in PARTITIONS[level]]
    elif len(sys.argv) != 3:
        print(__doc__)
        return 2
    definition = os.path.join(build, "6_final.def")
    output = os.path.join(build, "6_final.gds")

    # LEF paths in the technology file count from the DEF's folder, so they
    # are given here in full.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files(level)
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(definition, options)
    top = layout.cell(level)
    if top is None:
        print(f"ERROR: {definition} holds no cell {level}")
        return 1

    # The abstracts from LEF are cleared and replaced by the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    kit = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
           for tag in ("L", "R", "SL")]
    partitions = [gds for _, _, gds in PARTITIONS[level]]
    for path in kit + partitions:
        if not os.path.exists(path):
            print(f"ERROR: missing layout {path}")
            return 1
    for path in kit:
        layout.read(path)

    # A partition's layout holds its own copies of the kit's cells and vias.
    # Read as they are, their shapes would be added to the cells already
    # held, so each such copy is emptied first.
    for path in partitions:
        partition = db.Layout()
        partition.read(path)
        for cell in partition.each_cell():
            held = layout.cell(cell.name)
            if held is not None and not held.is_empty():
                cell.clear()
        merged = output[:-len(".gds")] + ".partition.gds"
        partition.write(merged)
        layout.read(merged)
        os.remove(merged)

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(level).copy_tree(layout.cell(level))

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.name != level and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    partial = output[:-len(".gds")] + ".part.gds"
    final.write(partial)
    os.replace(partial, output)
    print(f"wrote {output}: {sum(1 for _ in final.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
