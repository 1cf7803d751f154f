#!/usr/bin/env python3
# ============================================================================
# check_cells.py : placement and cell count targets of the ECO
# ============================================================================
"""Compares the ECO's final database with the 1.1 final database, both as
written by dump_netlist.tcl. No logic cell of 1.1 may move or go, except the
removed cells of the edit report, and the logic cells added (fill, decap
and taps aside) must stay within the limit. With --bad, one cell of the ECO
database is moved by one site first, and the check must fail."""

import argparse
import sys


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] != "I":
                continue
            name, master, kind = fields[1], fields[2], fields[3]
            if name.startswith("FILLER_") or kind == "CORE_WELLTAP":
                continue
            cells[name] = (master, int(fields[4]), int(fields[5]), fields[7])
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("report", help="edit report of eco_diff.py, for the removed cells")
parser.add_argument("--max-added", type=int, required=True)
parser.add_argument("--bad", action="store_true")
arguments = parser.parse_args()

base = read(arguments.base)
eco = read(arguments.eco)
if not base or not eco:
    sys.exit("ECO CELLS FAIL: a database dump holds no cell")
removed = {line.split()[1] for line in open(arguments.report) if line.startswith("removed ")}
if arguments.bad:
    name = sorted(n for n in base if n in eco)[0]
    master, x, y, orient = eco[name]
    eco[name] = (master, x + 54, y, orient)
    print(f"check_cells: bad input, {name} moved by one site")

moved = [n for n in base if n in eco and eco[n][1:] != base[n][1:]]
resized = [n for n in base if n in eco and eco[n][0] != base[n][0]]
gone = [n for n in base if n not in eco and n not in removed]
removed_found = [n for n in base if n not in eco and n in removed]
added = [n for n in eco if n not in base]

print(f"check_cells: 1.1 logic cells            {len(base):7d}")
print(f"check_cells: ECO logic cells            {len(eco):7d}")
print(f"check_cells: removed by the edit        {len(removed_found):7d} of {len(removed)} listed")
print(f"check_cells: moved                      {len(moved):7d}")
print(f"check_cells: resized in place           {len(resized):7d}")
print(f"check_cells: gone without listing       {len(gone):7d}")
print(f"check_cells: added                      {len(added):7d} (limit {arguments.max_added})")
for name in (moved + gone)[:10]:
    print(f"check_cells: {name} {base[name]} -> {eco.get(name)}")
failed = bool(moved or gone or len(added) > arguments.max_added or len(removed_found) != len(removed))
print("ECO CELLS FAIL" if failed else "ECO CELLS PASS")
sys.exit(1 if failed else 0)
