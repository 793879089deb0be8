#!/usr/bin/env python3
# usage: correlation.py BUILD LEVEL...

import re
import subprocess
import sys

build = sys.argv[1]
levels = sys.argv[2:]
failed = False


def read(path):
    global failed
    try:
        with open(path) as report:
            return report.read().splitlines()
    except OSError:
        failed = True
        return None


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
print(f"Figures of the layout checks in {build}, checkout {commit or 'unknown'}.\n")

layers = []
long_nets = []
margins = []
for level in levels:
    lines = read(f"{build}/{level}/checks/rc.rpt")
    if lines is None:
        layers.append((level, "no report", "", "", "", "", "", "", "", ""))
        long_nets.append((level, "no report", "", "", "", ""))
    else:
        for line in lines:
            found = re.match(r"(\S+)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)\s+([+-][\d.]+)%\s+([\d.]+)\s+([\d.]+)\s+([+-][\d.]+)%$", line)
            if found:
                name, share, r_before, r_extracted, r_error, c_before, c_extracted, c_error = found.groups()
                verdict = "pass" if max(abs(float(r_error)), abs(float(c_error))) <= 10 else "MISS"
                failed |= verdict != "pass"
                layers.append((level, name, f"{share}%", r_before, r_extracted, f"{r_error}%", c_before, c_extracted, f"{c_error}%", verdict))
        compared = next((line.split()[0] for line in lines if " nets compared" in line), "0")
        found = next((re.search(r"median ([\d.]+)% \(bound (\d+)%\), 95th percentile ([\d.]+)% \(bound (\d+)%\); "
                                r"mean signed error ([+-][\d.]+)%", line) for line in lines if "absolute error" in line), None)
        if found:
            median, median_bound, p95, p95_bound, mean = found.groups()
            verdict = "pass" if float(median) <= float(median_bound) and float(p95) <= float(p95_bound) else "MISS"
            failed |= verdict != "pass"
            long_nets.append((level, compared, f"{median}% ({median_bound}%)", f"{p95}% ({p95_bound}%)", f"{mean}%", verdict))
        else:
            failed = True
            long_nets.append((level, "not compared", "", "", "", "MISS"))

    lines = read(f"{build}/{level}/checks/margins.rpt")
    if lines is None:
        margins.append((level, "no report", "", "", ""))
        continue
    margin = None
    for line in lines:
        found = re.match(r"stage (\S+), setup margin ([\d.]+) ns", line)
        if found:
            stage, margin = found.groups()
        found = re.match(r"slack lost from (\S+) to the routed extraction: median \S+ ns, 99th percentile ([-\d.]+) ns", line)
        if found and margin is not None:
            verdict = "pass" if float(found.group(2)) <= float(margin) else "MISS"
            failed |= verdict != "pass"
            margins.append((level, found.group(1), margin, found.group(2), verdict))
            margin = None
    if margin is not None:
        failed = True
        margins.append((level, stage, margin, "not measured", "MISS"))

print("Per-layer values before routing against the routed extraction (ohm and fF per um, nominal corner)\n")
print(table(("level", "layer", "share", "R before", "R extracted", "R error", "C before", "C extracted", "C error", "verdict"), layers))
print("Capacitance of nets over 200 um, global routes against extraction (bound in brackets)\n")
print(table(("level", "nets", "median", "95th percentile", "mean", "verdict"), long_nets))
print("Stage margins against the slack lost by 99% of the worst 1,000 endpoints (ns)\n")
print(table(("level", "stage", "margin", "loss", "verdict"), margins))
sys.exit(1 if failed else 0)
