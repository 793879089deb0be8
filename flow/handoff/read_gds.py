#!/usr/bin/env python3
"""Reads a hand-off GDS into a layout database and holds it against the LEF abstract.

usage: read_gds.py LEVEL GDS LEF_PINS.tsv REPORT
"""

import sys

import klayout.db as db

# layer numbers of the kit's drawing and text purposes
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
TEXT_PURPOSE = 25


def main(argv):
    level, gds, lef_pins, report = argv[1:5]
    faults = []

    size = None
    pins = {}
    with open(lef_pins) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == "size":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                pins[words[1]] = set(words[4].split(","))
    if size is None or not pins:
        raise SystemExit("read_gds: %s gives no outline or no pins" % lef_pins)

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        raise SystemExit("read_gds: top cells %s, expected %s alone"
                         % (", ".join(cell.name for cell in tops), level))
    top = tops[0]

    # outline
    box = top.dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - size[0]) > 1e-3 \
            or abs(box.height() - size[1]) > 1e-3:
        faults.append("outline %s against the abstract's %g x %g um" % (box, size[0], size[1]))

    # every placed cell has a layout
    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).bbox().empty())
    if empty:
        faults.append("cells without geometry: %s" % ", ".join(empty[:10]))

    # pin labels on the top cell
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != TEXT_PURPOSE:
            continue
        for shape in top.each_shape(index):
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(info.layer)
    for name, layers in sorted(pins.items()):
        expected = {LAYERS[layer] for layer in layers if layer in LAYERS}
        if name not in labels:
            faults.append("no label for pin %s" % name)
        elif not labels[name] & expected:
            faults.append("pin %s labelled on layers %s, its abstract on %s"
                          % (name, sorted(labels[name]), sorted(layers)))
    extra = sorted(set(labels) - set(pins))
    if extra:
        faults.append("labels without a pin in the abstract: %s" % ", ".join(extra[:10]))

    with open(report, "w") as out:
        out.write("top\t%s\noutline_um\t%g\t%g\ncells\t%d\nlabels\t%d\n"
                  % (top.name, box.width(), box.height(), layout.cells(), len(labels)))
        for fault in faults:
            out.write("fault\t%s\n" % fault)
    if faults:
        raise SystemExit("read_gds: %s\n  %s" % (gds, "\n  ".join(faults)))
    print("read_gds: %s, top cell %s, %g x %g um, %d cells, %d pin labels"
          % (gds, top.name, box.width(), box.height(), layout.cells(), len(labels)))


if __name__ == "__main__":
    main(sys.argv)
