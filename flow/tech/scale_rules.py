#!/usr/bin/env python3
"""Writes a copy of an extraction rules file with every capacitance scaled.

usage: scale_rules.py RULES OUT SCALE

Sign-off extracts with the kit's nominal rules and scales capacitance by the spread of the kit's
max and min RC sets at its slow and fast corners, so the flow's repairs extract with copies scaled alike.
The rows of each table are distance, coupling, fringe and resistance; resistance tables are copied.
"""

import sys


def main(rules, out, scale):
    factor = float(scale)
    lines = open(rules).read().split("\n")
    table = None
    written = []
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            table = words[2]
        elif words[:2] == ["END", "DIST"]:
            pass
        elif table not in (None, "RESOVER") and len(words) == 4 and words[0][0].isdigit():
            distance, coupling, fringe, resistance = words
            line = "%s %.6g %.6g %s" % (distance, float(coupling) * factor, float(fringe) * factor, resistance)
        written.append(line)
    written[0] = "%s (capacitance scaled by %s from %s by scale_rules.py)" % (written[0], scale, rules)
    open(out, "w").write("\n".join(written))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
