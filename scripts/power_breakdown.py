#!/usr/bin/env python3
"""Power of one sign-off run by group and by memory, as RST tables.

Reads the power check's instance table (power/instances.tsv), the activity
that it was computed with (activity/activity.tcl) and the run's report.json,
all from one sign-off output folder, and prints:

* the power by group of instances, with the per-macro figure of the limits
  added for each memory;
* for each memory: its clock pin (the Liberty's 1.345 pJ on each clk edge,
  at the edges that the pin saw), the rest of its internal and switching
  power (data, address and enable pins), its leakage, the added figure, and
  its accessed and idle cycles in the workload run (ce_in's high time over
  the clock period), and the cycles in which its clock pin was clocked.

Groups are found by instance and cell name: memories (fakeram7_*), clock
tree (clk*, clock_trunk*, clkload* and every ICG), hold buffers (hold*),
registers (SDF*, DFF*), spare cells (spare*), physical cells (TAPCELL,
FILLER, DECAP, TIE) and the rest as combinational logic. These groups are
the project's; the check's own internal, switching, clock, sequential and
combinational figures group differently and are printed as they are.

Usage: power_breakdown.py SIGNOFF_OUT_FOLDER [CLOCK_PERIOD_NS]
"""
import json
import re
import sys

EDGE_PJ = 1.345
ADDED_MW = {"fakeram7_64x256": 5.0, "fakeram7_256x34": 2.0}


def group(name, cell):
    if cell.startswith("fakeram7_"):
        return "memories"
    if cell.startswith("ICG") or re.match(r"^(clk|clock_trunk)", name):
        return "clock tree and gates"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if name.startswith("spare"):
        return "spare cells"
    if re.match(r"^(SDF|DFF)", cell):
        return "registers"
    if re.match(r"^(TAPCELL|FILLER|DECAP|TIE)", cell):
        return "physical and tie cells"
    return "combinational logic"


def main():
    folder = sys.argv[1]
    period = float(sys.argv[2]) if len(sys.argv) > 2 else 1.176
    report = json.load(open(f"{folder}/report.json"))
    figures = report["figures"]
    workload_ns = figures["workload_ns"]
    power_mw = figures["power_mw"]
    cycles = workload_ns / period

    duty = {}
    edges = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(f"{folder}/activity/activity.tcl"):
        found = pattern.match(line)
        if not found:
            continue
        pin = found.group(1).replace("\\", "")
        if pin.endswith(".ce_in"):
            duty[pin[: -len(".ce_in")]] = float(found.group(3))
        elif pin.endswith(".clk") and "macro" in pin:
            edges[pin[: -len(".clk")]] = float(found.group(2))

    totals = {}
    counts = {}
    memories = []
    with open(f"{folder}/power/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            internal, switching, leakage, total = (float(v) * 1e3 for v in (internal, switching, leakage, total))
            key = group(name, cell)
            totals[key] = totals.get(key, 0.0) + total
            counts[key] = counts.get(key, 0) + 1
            if key == "memories":
                memories.append((name, cell, internal, switching, leakage))
    if not memories:
        sys.exit("no memory in the instance table")

    added_total = 0.0
    rows = []
    for name, cell, internal, switching, leakage in memories:
        if name not in duty or name not in edges:
            sys.exit(f"no activity for {name}")
        # edges per second on the clock pin, as the activity gives it
        clock_pin = EDGE_PJ * 1e-12 * edges[name] * 1e3
        added = ADDED_MW[cell]
        added_total += added
        accessed = duty[name] * cycles
        clocked = edges[name] / 2 * workload_ns * 1e-9
        rows.append((name, clock_pin, internal - clock_pin + switching, leakage, added, accessed, cycles - accessed,
                     clocked))

    def line(cells, widths):
        return " ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()

    print(f"workload {workload_ns:.2f} ns, {cycles:.0f} cycles of {period} ns, power_mw {power_mw:.2f}")
    print()
    widths = [28, 8, 10]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(line(["group", "cells", "mW"], widths))
    print(rule)
    for key in sorted(totals, key=lambda k: -totals[k]):
        value = totals[key]
        print(line([key, f"{counts[key]:,}", f"{value:.2f}"], widths))
    print(line(["per-macro figure, added", "", f"{added_total:.2f}"], widths))
    print(rule)
    print()
    widths = [38, 10, 10, 9, 7, 9, 9, 9]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(line(["memory", "clock pin", "data pins", "leakage", "added", "accessed", "idle", "clocked"], widths))
    print(rule)
    for name, clock_pin, data, leakage, added, accessed, idle, clocked in rows:
        print(line([f"``{name}``", f"{clock_pin:.3f}", f"{data:.3f}", f"{leakage:.3f}", f"{added:.1f}",
                    f"{accessed:.0f}", f"{idle:.0f}", f"{clocked:.0f}"], widths))
    sums = [sum(r[i] for r in rows) for i in range(1, 5)]
    print(line(["all twelve", f"{sums[0]:.2f}", f"{sums[1]:.2f}", f"{sums[2]:.2f}", f"{sums[3]:.1f}", "", ""], widths))
    print(rule)
    print()
    print("check's figures: " + ", ".join(
        f"{k} {figures[k]:.2f}" for k in sorted(figures) if k.endswith("power_mw")))


if __name__ == "__main__":
    main()
