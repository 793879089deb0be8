#!/usr/bin/env python3
# usage: check_rc.py LEVEL_BUILD LAYER_RC REPORT

import csv
import math
import os
import re
import sys

LAYER_BOUND = 0.10
MEDIAN_BOUND = 0.10
P95_BOUND = 0.25
LONG_NET_UM = 200.0
# layers with less of the routed length than this can't be fitted
LEAST_SHARE = 0.01

level_build, layer_rc_path, report_path = sys.argv[1:4]
lines = []
misses = []


def note(text=""):
    lines.append(text)


def miss(text):
    misses.append(text)
    note("MISS " + text)


def finish():
    note(f"{len(misses)} misses")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


def rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# normal equations, by elimination with partial pivoting
def least_squares(rows, targets):
    size = len(rows[0])
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            for j in range(size):
                normal[i][j] += row[i] * row[j]
            normal[i][size] += row[i] * target
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        if abs(normal[pivot][column]) < 1e-12:
            raise ValueError("the layers' lengths do not determine the fit")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for r in range(size):
            if r != column:
                factor = normal[r][column] / normal[column][column]
                for j in range(column, size + 1):
                    normal[r][j] -= factor * normal[column][j]
    return [normal[i][size] / normal[i][i] for i in range(size)]


def read_table(path):
    try:
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            nets = {}
            for row in reader:
                nets[row["net"]] = {key: value if key in ("net", "kind") else float(value) for key, value in row.items()}
            return reader.fieldnames, nets
    except (OSError, KeyError, ValueError, TypeError) as error:
        miss(f"can't read {path} ({error}); the session's log is beside it")
        return None, None


# values before routing, from kohm and pF per um to ohm and fF; the level's own block, else the default one
level = os.path.basename(os.path.normpath(level_build))
blocks = {}
via_rc = {}
scale = None
try:
    with open(layer_rc_path) as text:
        block = None
        for line in text:
            found = re.match(r"# from .*, capacitance times ([\d.]+)$", line)
            if found:
                scale = float(found.group(1))
            found = re.match(r"    (\S+) \{$", line)
            if found:
                block = blocks.setdefault(found.group(1), {})
            found = re.match(r"\s*set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)", line)
            if found and block is not None:
                block[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)) * 1e3)
            found = re.match(r"set_layer_rc -via (\S+)\s+-resistance (\S+)", line)
            if found:
                via_rc[found.group(1)] = float(found.group(2)) * 1e3
except OSError as error:
    miss(f"can't read {layer_rc_path}: {error}")
layer_rc = blocks.get(level, blocks.get("default", {}))
if scale is None or not layer_rc or not via_rc:
    miss(f"{layer_rc_path} lacks its capacitance scale, layer or via values")

columns, routed = read_table(f"{level_build}/checks/rc_route.tsv")
_, estimated = read_table(f"{level_build}/checks/rc_groute.tsv")
if misses:
    finish()

wire_layers = [name for name in columns[4:] if name in layer_rc]
cut_layers = [name for name in columns[4:] if name in via_rc]
if len(wire_layers) + len(cut_layers) != len(columns) - 4:
    miss("the tables' layers differ from the set_layer_rc lines")
    finish()

# per-layer values of the extraction, fitted over every routed net
note(f"Per-layer values before routing ({layer_rc_path}, block {level if level in blocks else 'default'}) against those")
note(f"fitted to the extraction of the routed database, in ohm and fF per um; capacitance before routing is taken")
note(f"back to the extraction's nominal corner (divided by {scale}); error = extracted / before - 1, bound")
note(f"{100 * LAYER_BOUND:.0f}% on every layer with {100 * LEAST_SHARE:.0f}% of the routed length or more.")
total = sum(net[name] for net in routed.values() for name in wire_layers) or 1.0
shares = {name: sum(net[name] for net in routed.values()) / total for name in wire_layers}
fitted = [name for name in wire_layers if shares[name] >= LEAST_SHARE]
vias = [name for name in cut_layers if sum(net[name] for net in routed.values()) > 0]
nets = list(routed.values())
if not nets or not fitted:
    miss("no routed wire to fit")
    finish()
try:
    capacitance = least_squares([[net[name] for name in fitted] for net in nets], [net["wire_cap_ff"] for net in nets])
    resistance = least_squares([[net[name] for name in fitted + vias] for net in nets], [net["wire_res_ohm"] for net in nets])
except ValueError as error:
    miss(str(error))
    finish()
residual = math.sqrt(sum((sum(c * net[name] for c, name in zip(capacitance, fitted)) - net["wire_cap_ff"]) ** 2 for net in nets)
                     / sum(net["wire_cap_ff"] ** 2 for net in nets))
note(f"{len(nets)} nets, {total:.0f} um of wire; capacitance fit leaves {100 * residual:.1f}% of a net's value unexplained (rms)")
note(f"{'layer':10} {'share':>6} {'R before':>9} {'R extr.':>9} {'error':>7} {'C before':>9} {'C extr.':>9} {'error':>7}")
for name in wire_layers:
    if name not in fitted:
        note(f"{name:10} {100 * shares[name]:5.1f}% not fitted: under {100 * LEAST_SHARE:.0f}% of the routed length")
        continue
    ohms, farads = resistance[fitted.index(name)], capacitance[fitted.index(name)]
    before_ohms, before_farads = layer_rc[name][0], layer_rc[name][1] / scale
    ohms_error, farads_error = ohms / before_ohms - 1, farads / before_farads - 1
    note(f"{name:10} {100 * shares[name]:5.1f}% {before_ohms:9.4f} {ohms:9.4f} {100 * ohms_error:+6.1f}% "
         f"{before_farads:9.4f} {farads:9.4f} {100 * farads_error:+6.1f}%")
    if abs(ohms_error) > LAYER_BOUND:
        miss(f"{name} resistance {100 * ohms_error:+.1f}% from extraction, beyond {100 * LAYER_BOUND:.0f}%")
    if abs(farads_error) > LAYER_BOUND:
        miss(f"{name} capacitance {100 * farads_error:+.1f}% from extraction, beyond {100 * LAYER_BOUND:.0f}%")
for name in vias:
    ohms = resistance[len(fitted) + vias.index(name)]
    error = ohms / via_rc[name] - 1
    note(f"{name:10} {'':6} {via_rc[name]:9.3f} {ohms:9.3f} {100 * error:+6.1f}%  (ohm a cut)")
    if abs(error) > LAYER_BOUND:
        miss(f"{name} resistance {100 * error:+.1f}% from extraction, beyond {100 * LAYER_BOUND:.0f}%")

# capacitance of long nets, global routes against extraction
note()
note(f"Nets over {LONG_NET_UM:.0f} um: capacitance on the global routes of the groute database against extraction")
note(f"of the routed database, both at the nominal corner; error = estimate / extracted - 1.")


def length(net):
    return sum(net[name] for name in wire_layers)


# length as routed, or as globally routed for a net that only the groute database holds
long_nets = {name for name, net in routed.items() if length(net) > LONG_NET_UM}
long_nets |= {name for name, net in estimated.items() if name not in routed and length(net) > LONG_NET_UM}
only_routed = sorted(name for name in long_nets if name not in estimated)
only_estimated = sorted(name for name in long_nets if name not in routed)
unextracted = sorted(name for name in long_nets - set(only_routed) - set(only_estimated)
                     if routed[name]["wire_cap_ff"] <= 0)
errors = []
for name in sorted(long_nets - set(only_routed) - set(only_estimated) - set(unextracted)):
    before = estimated[name]["wire_cap_ff"] / scale
    errors.append((before / routed[name]["wire_cap_ff"] - 1, name))
note(f"{len(errors)} nets compared; {len(only_routed)} only in the routed database, "
     f"{len(only_estimated)} only in the groute database, {len(unextracted)} with no extracted capacitance")
for title, names in (("only routed", only_routed), ("only in groute", only_estimated), ("not extracted", unextracted)):
    for name in names:
        note(f"  {title}: {name}")
if unextracted:
    miss(f"{len(unextracted)} long nets have no extracted capacitance")
if not errors:
    miss("no long net to compare")
    finish()
median = rank([abs(error) for error, _ in errors], 0.5)
p95 = rank([abs(error) for error, _ in errors], 0.95)
mean = sum(error for error, _ in errors) / len(errors)
note(f"absolute error: median {100 * median:.1f}% (bound {100 * MEDIAN_BOUND:.0f}%), "
     f"95th percentile {100 * p95:.1f}% (bound {100 * P95_BOUND:.0f}%); mean signed error {100 * mean:+.1f}%")
if median > MEDIAN_BOUND:
    miss(f"median error {100 * median:.1f}% over {100 * MEDIAN_BOUND:.0f}%")
if p95 > P95_BOUND:
    miss(f"95th percentile error {100 * p95:.1f}% over {100 * P95_BOUND:.0f}%")
note("largest errors (estimate fF, extracted fF, routed um):")
for error, name in sorted(errors, key=lambda entry: -abs(entry[0]))[:10]:
    note(f"  {100 * error:+6.1f}% {estimated[name]['wire_cap_ff'] / scale:8.2f} {routed[name]['wire_cap_ff']:8.2f} "
         f"{length(routed[name]):7.1f}  {name}")
finish()
