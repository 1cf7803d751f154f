#!/usr/bin/env python3
# ============================================================================
# skew_room.py : clock skew room of failing registers and tables
# ============================================================================

import argparse
import csv
import statistics
import sys
from pathlib import Path

# A register can be delayed by d only if every minimum path into it at FF
# keeps d plus the hold reserve plus the repair margin, and its outgoing
# paths at SS give d. The reserve is on top of the 8 ps uncertainty that
# the slack already holds.
HOLD_RESERVE_PS = 8.0
REPAIR_MARGIN_PS = 0.0

STAGE_ORDER = [
    "port register", "difference", "table read", "interpolate", "product",
    "scale", "accumulate loop", "step loop", "table write", "other",
]


def read_table(path):
    if not path.is_file():
        sys.exit(f"skew_room: missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"skew_room: no rows in {path}")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def median(values):
    present = [value for value in values if value is not None]
    return statistics.median(present) if present else None


def cell(value):
    return f"{value:9.1f}" if value is not None else f"{'-':>9}"


def registers(folder, mode, corner):
    return {row["register"]: row for row in read_table(folder / f"registers_{mode}_{corner}.tsv")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--repair-margin", type=float, default=REPAIR_MARGIN_PS)
    arguments = parser.parse_args()
    folder = arguments.folder
    reserve = HOLD_RESERVE_PS + arguments.repair_margin

    slow = registers(folder, "func", "SS")
    fast = registers(folder, "func", "FF")
    shift_fast = registers(folder, "shift", "FF")
    if set(slow) != set(fast) or set(slow) != set(shift_fast):
        sys.exit("skew_room: the sessions list different registers")

    merged = {}
    for name, row in slow.items():
        merged[name] = {
            "bus": row["bus"],
            "stage": row["stage"],
            "setup_in": number(row["setup_d"]),
            "setup_out": number(row["setup_out"]),
            "hold_in": number(fast[name]["hold_d"]),
            "hold_si": number(shift_fast[name]["hold_si"]),
            "hold_out": number(fast[name]["hold_out"]),
            "hold_out_shift": number(shift_fast[name]["hold_out"]),
        }

    # ------------------------------------------------------------------------
    # Capture registers
    # ------------------------------------------------------------------------
    print(f"Capture registers (setup into D under zero at SS, func); hold reserve {reserve:.1f} ps")
    print("delayable: own deficit fits the D hold and the outgoing setup; with SI: the shift hold at SI too")
    print(f"{'stage':<16} {'count':>6} {'setup in':>9} {'hold FF':>9} {'hold med':>9} {'SI hold':>9} {'setup out':>9} {'delayable':>9} {'with SI':>9}")
    capture = [entry for entry in merged.values() if entry["setup_in"] is not None and entry["setup_in"] < 0]
    for stage in STAGE_ORDER:
        group = [entry for entry in capture if entry["stage"] == stage]
        if not group:
            continue
        delayable = 0
        delayable_si = 0
        for entry in group:
            need = -entry["setup_in"]
            hold_ok = entry["hold_in"] is None or entry["hold_in"] >= need + reserve
            si_ok = entry["hold_si"] is None or entry["hold_si"] >= need + reserve
            out_ok = entry["setup_out"] is None or entry["setup_out"] >= need
            delayable += hold_ok and out_ok
            delayable_si += hold_ok and si_ok and out_ok
        print(f"{stage:<16} {len(group):6d} {cell(worst(e['setup_in'] for e in group))} "
              f"{cell(worst(e['hold_in'] for e in group))} {cell(median(e['hold_in'] for e in group))} "
              f"{cell(worst(e['hold_si'] for e in group))} {cell(worst(e['setup_out'] for e in group))} {delayable:9d} {delayable_si:9d}")
    print(f"{'all':<16} {len(capture):6d}")
    print()

    # ------------------------------------------------------------------------
    # Launch registers
    # ------------------------------------------------------------------------
    print("Launch registers (setup out of Q under zero at SS, func)")
    print("advanceable: own deficit fits the incoming setup and the functional hold out; with shift: the shift hold out too")
    print(f"{'stage':<16} {'count':>6} {'setup out':>9} {'setup in':>9} {'hold out':>9} {'hold med':>9} {'shift out':>9} {'advanceable':>11} {'with shift':>10}")
    launch = [entry for entry in merged.values() if entry["setup_out"] is not None and entry["setup_out"] < 0]
    for stage in STAGE_ORDER:
        group = [entry for entry in launch if entry["stage"] == stage]
        if not group:
            continue
        advanceable = 0
        advanceable_shift = 0
        for entry in group:
            need = -entry["setup_out"]
            in_ok = entry["setup_in"] is None or entry["setup_in"] >= need
            out_ok = entry["hold_out"] is None or entry["hold_out"] >= need + reserve
            shift_ok = entry["hold_out_shift"] is None or entry["hold_out_shift"] >= need + reserve
            advanceable += in_ok and out_ok
            advanceable_shift += in_ok and out_ok and shift_ok
        print(f"{stage:<16} {len(group):6d} {cell(worst(e['setup_out'] for e in group))} "
              f"{cell(worst(e['setup_in'] for e in group))} {cell(worst(e['hold_out'] for e in group))} "
              f"{cell(median(e['hold_out'] for e in group))} {cell(worst(e['hold_out_shift'] for e in group))} {advanceable:11d} {advanceable_shift:10d}")
    print(f"{'all':<16} {len(launch):6d}")
    print()

    # ------------------------------------------------------------------------
    # Capture registers by bus
    # ------------------------------------------------------------------------
    print("Capture registers by bus (lane and bit open)")
    print(f"{'bus':<52} {'count':>6} {'setup in':>9} {'hold FF':>9} {'SI hold':>9} {'setup out':>9}")
    buses = {}
    for entry in capture:
        buses.setdefault(entry["bus"], []).append(entry)
    for bus, group in sorted(buses.items(), key=lambda item: worst(e["setup_in"] for e in item[1])):
        print(f"{bus:<52} {len(group):6d} {cell(worst(e['setup_in'] for e in group))} "
              f"{cell(worst(e['hold_in'] for e in group))} {cell(worst(e['hold_si'] for e in group))} "
              f"{cell(worst(e['setup_out'] for e in group))}")
    print()

    # ------------------------------------------------------------------------
    # Table macro pins
    # ------------------------------------------------------------------------
    # An earlier table clock by e takes e from the input pins' setup and from
    # the read data's hold, and gives e to the inputs' hold and the read
    # data's setup.
    print("Table macro pins, eight macros (setup at SS, hold at FF; func and shift)")
    print(f"{'pin':<12} {'func setup':>10} {'func hold':>10} {'shift setup':>11} {'shift hold':>10}")
    columns = {}
    for mode in ("func", "shift"):
        for corner, key in (("SS", "setup_ps"), ("FF", "hold_ps")):
            for row in read_table(folder / f"macro_pins_{mode}_{corner}.tsv"):
                bus = row["bus"].split("[")[0]
                columns.setdefault(bus, {}).setdefault((mode, corner), []).append(number(row[key]))
    for bus in ("raddr_in", "ren_in", "waddr_in", "wdata_in", "wen_in", "rdata_out"):
        values = columns.get(bus)
        if values is None:
            sys.exit(f"skew_room: no {bus} pins")
        print(f"{bus:<12} {cell(worst(values[('func', 'SS')])):>10} {cell(worst(values[('func', 'FF')])):>10} "
              f"{cell(worst(values[('shift', 'SS')])):>11} {cell(worst(values[('shift', 'FF')])):>10}")


if __name__ == "__main__":
    main()
