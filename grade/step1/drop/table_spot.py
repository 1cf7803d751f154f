#!/usr/bin/env python3
# ============================================================================
# table_spot.py : VSS drop of the lane 0 table, by path part
# ============================================================================

import csv
import sys
from pathlib import Path

M8_OHMS_PER_UM = 0.401 / 1.6
FEED_X = 28.08                  # VSS M9 strap nearest to lane 0
MACRO_X = 19.904                # lane 0 macro VSS node

run = Path(sys.argv[1])
rows = list(csv.reader((run / "ir" / "VSS.current.csv").open()))[1:]

# M8 from the M9 strap to above the macro, per VSS strap crossing the table
straps = sorted({float(r[2]) for r in rows if r[0] == "M8" and r[3] == "M8" and 31.0 < float(r[2]) < 59.0})
for y in straps:
    volts = sum(float(r[6]) * M8_OHMS_PER_UM * abs(float(r[4]) - float(r[1])) for r in rows
                if r[0] == "M8" and r[3] == "M8" and float(r[2]) == y and float(r[5]) == y
                and MACRO_X <= min(float(r[1]), float(r[4])) and max(float(r[1]), float(r[4])) <= FEED_X)
    if volts > 1e-4:
        print(f"M8 y {y:6.2f}: {1e3 * volts:5.2f} mV from x {FEED_X} to x {MACRO_X}")

# Macro node
voltage = [float(r["Voltage"]) for r in csv.DictReader((run / "ir" / "VSS.voltage.csv").open())
           if r["Instance"] == "g_lane\\[0\\].u_lane.u_table.u_macro"]
print(f"macro VSS node: {1e3 * voltage[0]:.2f} mV")
