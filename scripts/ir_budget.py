#!/usr/bin/env python3
"""Static IR drop of every partition placement, the top's share and the partition's added, against
the specification's limit at 1.25 times power-virus power."""

import argparse
import json
import math
import os
import re
import sys

RAILS = (("VDD", "power"), ("VSS", "ground"))
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(r"^([^,\s]+),([^,\s]+),([^,\s]+),(%s),(%s),(%s)$" % (NUMBER, NUMBER, NUMBER))
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


class BudgetError(Exception):
    pass


def read_report(level_dir):
    path = os.path.join(level_dir, "report.json")
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        drop_mv = float(figures["ir_drop_mv"])
        drop_pct = float(figures["ir_drop_pct"])
        rails = sorted(item["name"] for item in report["checks"]["ir"]["items"])
        report["size"] = (float(figures["die_width_um"]), float(figures["die_height_um"]))
        report["top"] = str(report["top"])
    except (ValueError, KeyError, TypeError) as error:
        raise BudgetError(f"{path}: no IR figure, die size or top name ({error})")
    if rails != sorted(f"drop/{rail}" for rail, _ in RAILS):
        raise BudgetError(f"{path}: the IR check names {', '.join(rails)}, not VDD and VSS")
    if not (drop_pct > 0 and math.isfinite(drop_mv) and math.isfinite(drop_pct)):
        raise BudgetError(f"{path}: IR figures {drop_mv} mV and {drop_pct}% give no supply")
    # sign-off states the worst drop both in mV and in percent of the supply it analysed
    report["supply_mv"] = round(100.0 * drop_mv / drop_pct, 3)
    report["drop_mv"] = drop_mv
    return report


def read_voltages(level_dir, rail):
    path = os.path.join(level_dir, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise BudgetError(f"{path}: the last line is cut off")
    lines = text.split("\n")[:-1]
    if not lines or lines[0] != HEADER:
        raise BudgetError(f"{path}: line 1 is not the header {HEADER}")
    nodes = []
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line)
        if not match:
            raise BudgetError(f"{path}: line {number} does not parse: {line[:80]}")
        instance, terminal, _, x, y, volts = match.groups()
        if terminal != rail:
            raise BudgetError(f"{path}: line {number} is on {terminal}, not {rail}")
        x, y, volts = float(x), float(y), float(volts)
        if not all(map(math.isfinite, (x, y, volts))):
            raise BudgetError(f"{path}: line {number} holds a value that is not finite")
        nodes.append((instance, x, y, volts))
    if not nodes:
        raise BudgetError(f"{path}: no node")
    return nodes


def drops(nodes, kind, supply_mv):
    if kind == "power":
        return [supply_mv - 1000.0 * volts for _, _, _, volts in nodes]
    return [1000.0 * volts for _, _, _, volts in nodes]


def read_placements(level_dir, master, width, height):
    path = os.path.join(level_dir, "layout", "final.def")
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    units = None
    placements = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif master in line:
                match = PLACED.match(line)
                if not match or match.group(2) != master:
                    continue
                if units is None:
                    raise BudgetError(f"{path}: components before the UNITS line")
                name, _, x, y, orientation = match.groups()
                size = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
                x0, y0 = int(x) / units, int(y) / units
                placements.append((name, (x0, y0, x0 + size[0], y0 + size[1])))
    if not placements:
        raise BudgetError(f"{path}: no placement of {master}")
    return sorted(placements, key=lambda placement: placement[1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/rbe_top", help="the top's sign-off results")
    parser.add_argument("--partition", default="build/signoff/rbe_port", help="the partition's sign-off results")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the virus power")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    top = read_report(args.top)
    partition = read_report(args.partition)
    if abs(top["supply_mv"] - partition["supply_mv"]) > 0.01:
        raise BudgetError(f"the levels were analysed at {top['supply_mv']} and {partition['supply_mv']} mV")
    supply_mv = top["supply_mv"]
    placements = read_placements(args.top, partition["top"], *partition["size"])

    partition_worst = {}
    top_worst = {}
    placement_worst = {}
    counts = {}
    for rail, kind in RAILS:
        nodes = read_voltages(args.partition, rail)
        partition_worst[rail] = max(drops(nodes, kind, supply_mv))

        nodes = read_voltages(args.top, rail)
        node_drops = drops(nodes, kind, supply_mv)
        top_worst[rail] = max(node_drops)
        for name, (x0, y0, x1, y1) in placements:
            # the partition's own node carries the drop at its supply pins
            inside = [drop for (instance, x, y, _), drop in zip(nodes, node_drops)
                      if instance == name or (x0 <= x <= x1 and y0 <= y <= y1)]
            if not inside:
                raise BudgetError(f"no {rail} node of the top inside {name} or at its pins")
            placement_worst[(name, rail)] = max(inside)
            counts[(name, rail)] = len(inside)

    # the tables must belong to the runs whose figures report.json gives
    for label, report, worst in (("partition", partition, max(partition_worst.values())),
                                 ("top", top, max(top_worst.values()))):
        if abs(worst - report["drop_mv"]) > 0.0015:
            raise BudgetError(f"the {label}'s voltage tables give {worst:.3f} mV, its report.json {report['drop_mv']:.3f} mV")

    print(f"ir_budget: supply {supply_mv / 1000:.3f} V as analysed by sign-off, power x{args.scale:g}, limit {args.limit:g}%")
    print(f"ir_budget: partition worst {partition_worst['VDD']:.3f} mV on VDD, {partition_worst['VSS']:.3f} mV on VSS")
    print(f"{'placement':<10} {'rail':<4} {'nodes':>5} {'top mV':>8} {'sum mV':>8} {'scaled %':>9}  result")
    over = 0
    worst = None
    for name, _ in placements:
        for rail, _ in RAILS:
            total = placement_worst[(name, rail)] + partition_worst[rail]
            percent = 100.0 * args.scale * total / supply_mv
            passed = percent <= args.limit
            over += not passed
            if worst is None or percent > worst[0]:
                worst = (percent, name, rail)
            print(f"{name:<10} {rail:<4} {counts[(name, rail)]:>5} {placement_worst[(name, rail)]:>8.3f} {total:>8.3f} "
                  f"{percent:>9.3f}  {'PASS' if passed else 'FAIL'}")
    sums = len(placements) * len(RAILS)
    verdict = "FAIL" if over else "PASS"
    print(f"ir_budget {verdict}: {sums - over} of {sums} sums within {args.limit:g}%, "
          f"worst {worst[0]:.3f}% on {worst[2]} at {worst[1]}")
    return 1 if over else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError, UnicodeDecodeError) as error:
        print(f"ir_budget FAIL: {error}")
        sys.exit(1)
