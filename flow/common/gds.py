#!/usr/bin/env python3
"""Streams a routed DEF out as GDS, with the kit's cell and SRAM layouts and any hardened block's GDS in
place of the LEF abstracts.

usage: gds.py KIT_ROOT TECH_LEF DEF OUT.gds [MACRO.lef ...] [--gds BLOCK.gds ...]
"""

import os
import sys

import klayout.db as db


def main(argv):
    kit, tech_lef, def_path, out = argv[1:5]
    rest = argv[5:]
    lefs = [item for item in rest if item.endswith(".lef")]
    extra_gds = [item for item in rest if item.endswith(".gds")]

    tech = db.Technology()
    tech.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [os.path.abspath(tech_lef),
                        os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")] \
        + [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False

    # macro geometry from the layouts, never from LEF
    sources = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
    sram_folder = os.path.join(kit, "libs.ref/sg13g2_sram/gds")
    sources += [os.path.join(sram_folder, name) for name in sorted(os.listdir(sram_folder))]
    sources += [os.path.abspath(path) for path in extra_gds]
    layouts = []
    for path in sources:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)

    # every placed master must have come from a layout, not an empty abstract
    missing = []
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit("gds: %d top cells in %s" % (len(top), def_path))
    for index in top[0].each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            missing.append(cell.name)
    if missing:
        raise SystemExit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

    layout.write(out)
    print("gds: wrote %s, top cell %s, %d cells" % (out, top[0].name, layout.cells()))


if __name__ == "__main__":
    main(sys.argv)
