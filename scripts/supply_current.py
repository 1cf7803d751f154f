#!/usr/bin/env python3
# ============================================================================
# supply_current.py : supply current per rail and per M9 strap
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

DBU_PER_UM = 1000
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.01


class ReadError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    return path.read_text()


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.MULTILINE)
    if not match:
        raise ReadError(f"{path}: no '{label}' line")
    return float(match.group(1))


def read_sources(run, net):
    path = run / "ir" / f"{net}.tcl"
    text = read_text(path)
    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise ReadError(f"{path}: no source list")
    entries = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    if not entries:
        raise ReadError(f"{path}: source list not parsed")
    layers = {layer for layer, *_ in entries}
    if len(layers) != 1:
        raise ReadError(f"{path}: sources on several layers {sorted(layers)}")
    straps = sorted((int(x1) / DBU_PER_UM, int(x2) / DBU_PER_UM) for _, x1, _, x2, _ in entries)
    return layers.pop(), straps


def read_currents(run, net, layer, straps):
    path = run / "ir" / f"{net}.current.csv"
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    totals = [0.0] * len(straps)
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise ReadError(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ReadError(f"{path}:{number}: {len(row)} fields")
            try:
                x0, x1, amperes = float(row[1]), float(row[4]), float(row[6])
            except ValueError:
                raise ReadError(f"{path}:{number}: not a number")

            # Current enters through the segments that leave the source layer
            if (row[0] == layer) == (row[3] == layer):
                continue
            x = x0 if row[0] == layer else x1
            index = next((i for i, (low, high) in enumerate(straps) if low <= x <= high), None)
            if index is None:
                raise ReadError(f"{path}:{number}: {layer} node at x = {x} um on no source strap")
            totals[index] += amperes
    return totals


def corner(run):
    path = run / "power" / "power.tcl"
    names = set(re.findall(r"_(TT|SS|FF)_", read_text(path)))
    if len(names) != 1:
        raise ReadError(f"{path}: no single Liberty corner ({sorted(names)})")
    return names.pop()


def main():
    parser = argparse.ArgumentParser(description="Supply current of a sign-off run's ir check.")
    parser.add_argument("run", type=Path, help="sign-off output folder, holding ir/ and power/")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        power_corner = corner(args.run)
        rails = []
        for net in args.nets:
            log_path = args.run / "ir" / f"{net}.log"
            log = read_text(log_path)
            watts = log_value(log, "Total power", log_path)
            drop = log_value(log, "Percentage drop", log_path)
            layer, straps = read_sources(args.run, net)
            currents = read_currents(args.run, net, layer, straps)
            rails.append((net, watts, drop, layer, straps, currents))

        # Summed current against the logged power, at the power rail's voltage
        volts = max(log_value(read_text(args.run / "ir" / f"{net}.log"), "Supply voltage",
                              args.run / "ir" / f"{net}.log") for net in args.nets)
        for net, watts, _, _, _, currents in rails:
            expected = watts / volts
            if abs(sum(currents) - expected) > TOLERANCE * expected:
                raise ReadError(f"{net}: {sum(currents) * 1e3:.2f} mA through the straps, "
                                f"{expected * 1e3:.2f} mA from the power")
    except ReadError as error:
        print(f"supply_current: {error}", file=sys.stderr)
        return 1

    # Rails
    print(f"Supply current of {args.run} at {power_corner}, {volts:.2f} V")
    print()
    print(f"{'rail':<6} {'power mW':>9} {'current mA':>11} {'drop %':>7} {'straps':>7}")
    for net, _, drop, _, straps, currents in rails:
        amperes = sum(currents)
        print(f"{net:<6} {amperes * volts * 1e3:>9.2f} {amperes * 1e3:>11.2f} {drop:>7.2f} {len(straps):>7}")

    # Straps
    print()
    print(f"{'rail':<6} {'layer':<6} {'strap x um':>11} {'current mA':>11} {'share %':>8}")
    for net, _, _, layer, straps, currents in rails:
        for (low, high), amperes in zip(straps, currents):
            share = 100.0 * amperes / sum(currents)
            print(f"{net:<6} {layer:<6} {(low + high) / 2:>11.2f} {amperes * 1e3:>11.2f} {share:>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
