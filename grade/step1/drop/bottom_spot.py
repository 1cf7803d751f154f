#!/usr/bin/env python3
# ============================================================================
# bottom_spot.py : VDD drop at the south-edge spot, by path part
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY = 0.7
STRAPS = (96.66, 107.46)        # VDD M5 straps either side of the spot
STACK_Y = 11.88                 # lowest VDD M8 strap of 1.x, with its stacks
ROW_Y = 4.05
M5_OHMS_PER_UM = 0.463 / 0.12


def load(run):
    ir = Path(run) / "ir"
    voltages = {}
    for row in csv.DictReader((ir / "VDD.voltage.csv").open()):
        voltages[row["Instance"].replace("\\", "")] = (
            float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    line = next(line for line in (ir / "VDD.tcl").open() if line.startswith("set ::so::watts"))
    items = re.findall(r'"([^"]*)"', line)
    watts = {items[i].replace("\\", ""): float(items[i + 1]) for i in range(0, len(items), 2)}
    segments = {}
    grid = set()
    for row in csv.reader((ir / "VDD.current.csv").open()):
        if "M1" not in (row[0], row[3]) and row[0] != "Node0 Layer" and 90 <= float(row[1]) <= 118 \
                and float(row[2]) <= 14:
            grid.add(tuple(row[:6]))
        if row[0] == "M5" and row[3] == "M5" and float(row[1]) in STRAPS:
            low, high = sorted((float(row[2]), float(row[5])))
            segments.setdefault(float(row[1]), []).append((low, high, float(row[6])))
    return voltages, watts, segments, grid


def report(run):
    voltages, watts, segments, grid = load(run)
    name, (x, y, volts) = min(voltages.items(), key=lambda item: item[1][2])
    print(f"{run}")
    print(f"  worst pin       {name} ({x:.3f}, {y:.2f}) {1e3 * (SUPPLY - volts):6.2f} mV")

    # Above the M5 straps: pins beside the stack
    near = [v for _, (px, py, v) in voltages.items() if abs(py - 11.61) < 0.3 and 95.5 <= px <= 97.8]
    print(f"  at the stack    {1e3 * (SUPPLY - min(near)):6.2f} mV (pins beside the x 96.66 stack)")

    # M5 straps from the stack down to the row
    for strap in STRAPS:
        run_volts = sum(amperes * M5_OHMS_PER_UM * (high - low) for low, high, amperes in segments[strap]
                        if low >= ROW_Y - 1e-6 and high <= STACK_Y + 1e-6)
        print(f"  M5 x {strap:6.2f}    {1e3 * run_volts:6.2f} mV (y {ROW_Y} to {STACK_Y})")

    # Row load between the two straps
    row = [(px, watts.get(n, 0.0)) for n, (px, py, _) in voltages.items()
           if abs(py - ROW_Y) < 0.01 and STRAPS[0] <= px <= STRAPS[1]]
    span = STRAPS[1] - STRAPS[0]
    weighted = sum(w * 2 * min(px - STRAPS[0], STRAPS[1] - px) / span for px, w in row)
    print(f"  row y {ROW_Y}     {len(row)} cells, {1e6 * sum(w for _, w in row):.1f} uW, "
          f"{1e6 * weighted:.1f} uW weighted to mid-span")
    return voltages, watts, grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder holding ir/")
    parser.add_argument("--compare", metavar="RUN",
                        help="sign-off output folder of a second build of the same database, read first")
    arguments = parser.parse_args()
    if arguments.compare is None:
        report(arguments.run)
        return 0
    runs = [report(arguments.compare), report(arguments.run)]

    # Instances near the spot that moved or changed power
    (first_volts, first_watts, first_grid), (second_volts, second_watts, second_grid) = runs
    print(f"grid segments above M1, x 90 to 118, y below 14: {len(first_grid)} and {len(second_grid)}, "
          f"{len(first_grid ^ second_grid)} differ")
    changed = []
    for name in set(first_volts) | set(second_volts):
        first, second = first_volts.get(name), second_volts.get(name)
        x, y, _ = first or second
        if abs(x - 102.6) > 12 or y > 14:
            continue
        delta = first_watts.get(name, 0.0) - second_watts.get(name, 0.0)
        if first is None or second is None or first[:2] != second[:2] or abs(delta) > 0.5e-6:
            changed.append((abs(delta), name, first and first[:2], second and second[:2],
                            first_watts.get(name, 0.0), second_watts.get(name, 0.0)))
    print(f"instances within 12 um of x 102.6 below y 14 that moved or changed power: {len(changed)}")
    for _, name, first, second, first_power, second_power in sorted(changed, reverse=True)[:8]:
        print(f"  {name:<32} {first} {1e6 * first_power:5.2f} uW  ->  {second} {1e6 * second_power:5.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
