#!/usr/bin/env python3
"""Writes a SPEF of another extraction corner by scaling every capacitance of a nominal one.

usage: scale_spef.py NOMINAL.spef OUT.spef FACTOR

The kit's extraction rules are nominal only, and sign-off takes its minimum and maximum RC corners
as the nominal capacitance times 0.88 and 1.12 with the resistance unchanged. Each net's total and
every ground and coupling capacitance are scaled, and nothing else.
"""

import os
import sys


def main(argv):
    source, target, factor = argv[1], argv[2], float(argv[3])
    section = None
    nets = 0
    with open(source) as lines, open(target + ".part", "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    nets += 1
                    words[2] = "%.6g" % (float(words[2]) * factor)
                    line = " ".join(words) + "\n"
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
                elif section != "*CONN":
                    section = None
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = "%.6g" % (float(words[-1]) * factor)
                line = " ".join(words) + "\n"
            out.write(line)
    if nets == 0:
        raise SystemExit("scale_spef: no net in %s" % source)
    os.replace(target + ".part", target)
    print("scale_spef: %d nets of %s scaled by %g into %s" % (nets, source, factor, target))


if __name__ == "__main__":
    main(sys.argv)
