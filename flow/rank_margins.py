import csv
import math
import re
import statistics
import sys
from pathlib import Path

STAGES = ("place", "cts", "groute")
CLASSES = ("reset release", "scan in functional mode", "partition links", "port budgets",
           "clock branch offsets", "data")

RESET_START = re.compile(r"reset_sync|(^|/)(rst_n|axi_aresetn)$")
SCAN = re.compile(r"(^|/)scan_(in|out)\b")
TONE_PORT = re.compile(r"(^|/)(tone_|result_|cfg_)")


def is_port(name):
    return "/" not in name


def classify(row, level, clock, loss):
    ends = (row["endpoint"], row["stage_start"], row["routed_start"])
    if row["role"] in ("recovery", "removal") or re.search(r"/(RESET_B|SET_B)$", row["endpoint"]) \
            or any(RESET_START.search(name) for name in ends[1:]):
        return "reset release"
    if any(SCAN.search(name) for name in ends):
        return "scan in functional mode"
    # at the top the corner turn's link registers and the partitions' tone pins, in the partition its
    # own ports towards the top
    if level == "detect_partition":
        if any(is_port(name) and TONE_PORT.search(name) for name in ends):
            return "partition links"
    elif any("partition_link" in name or re.search(r"^u_partition\d+/tone_", name) for name in ends):
        return "partition links"
    if any(is_port(name) for name in ends):
        return "port budgets"
    if loss > 0 and clock > 0.5 * loss:
        return "clock branch offsets"
    return "data"


def read_margin(report):
    first = report.read_text().splitlines()[0]
    found = re.search(r"setup margin ([0-9.]+) ns", first)
    if not found:
        raise ValueError(f"{report}: no setup margin in '{first}'")
    return float(found.group(1))


def rank(level_dir, stage):
    checks = level_dir / "checks"
    margin = read_margin(checks / f"margins_{stage}.rpt")
    with open(checks / f"margins_{stage}.tsv", newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{checks / f'margins_{stage}.tsv'} holds no endpoints")
    groups = {name: [] for name in CLASSES}
    for row in rows:
        value = {key: float(row[key]) for key in row if key.endswith("_ns")}
        # loss = routed change in (launch - capture) + change in data - change in check offset
        clock = (value["routed_launch_ns"] - value["stage_launch_ns"]) \
            - (value["routed_capture_ns"] - value["stage_capture_ns"])
        data = value["routed_data_ns"] - value["stage_data_ns"]
        check = value["stage_check_ns"] - value["routed_check_ns"]
        loss = value["loss_ns"]
        # the stage's own slack differs from the path timed again here by the check's allowance or
        # by the estimate after reading the database
        rest = loss - clock - data - check
        groups[classify(row, level_dir.name, clock, loss)].append((loss, clock, data, check, rest))
    path_losses = sorted(float(row["stage_path_slack_ns"]) - float(row["routed_path_slack_ns"]) for row in rows)
    return margin, len(rows), groups, percentile(sorted(float(row["loss_ns"]) for row in rows)), percentile(path_losses)


def percentile(ordered, share=0.99):
    return ordered[math.ceil(share * len(ordered)) - 1]


def print_table(level, stage, margin, count, groups, loss_99, path_loss_99):
    print(f"{level} {stage}: {count} endpoints, setup margin {margin:.2f} ns, 99th percentile loss "
          f"{loss_99:.3f} ns, {path_loss_99:.3f} ns between the paths as timed here")
    print(f"  {'class':<24} {'count':>5} {'over':>5} {'median':>7} {'largest':>7} "
          f"{'clock':>7} {'data':>7} {'check':>7} {'rest':>7}  dominant")
    for name in CLASSES:
        entries = groups[name]
        if not entries:
            continue
        losses = [entry[0] for entry in entries]
        # components averaged over the endpoints that lose slack, since gains elsewhere would hide them
        losing = [entry for entry in entries if entry[0] > 0] or entries
        parts = [statistics.mean(entry[index] for entry in losing) for index in (1, 2, 3, 4)]
        dominant = ("clock", "data", "check", "rest")[max(range(4), key=lambda index: parts[index])]
        over = sum(loss > margin for loss in losses)
        print(f"  {name:<24} {len(entries):>5} {over:>5} {statistics.median(losses):>7.3f} "
              f"{max(losses):>7.3f} {parts[0]:>7.3f} {parts[1]:>7.3f} {parts[2]:>7.3f} {parts[3]:>7.3f}  {dominant}")
    print()


def main(level_dirs):
    if not level_dirs:
        sys.exit("usage: rank_margins.py BUILD/LEVEL ...")
    failed = False
    for level_dir in map(Path, level_dirs):
        for stage in STAGES:
            try:
                ranking = rank(level_dir, stage)
            except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
                print(f"{level_dir.name} {stage}: no ranking, {error}")
                failed = True
                continue
            print_table(level_dir.name, stage, *ranking)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
