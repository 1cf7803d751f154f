#!/usr/bin/env python3
# ============================================================================
# touched_nets.py : nets whose pins differ from the 1.1 database
# ============================================================================
"""Lists every net of the current database whose pins differ from the net
of that name in the 1.1 database, or that the 1.1 database lacks. Such nets
keep no extracted parasitics of 1.1. Both inputs are dump_netlist.tcl dumps."""

import collections
import sys


def nets(path):
    pins = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "P" and fields[4] != "-":
                pins[fields[4]].add((fields[1], fields[2]))
            elif fields[0] == "B" and fields[3] != "-":
                pins[fields[3]].add(("PORT", fields[1]))
    return pins


base = nets(sys.argv[1])
current = nets(sys.argv[2])
touched = sorted(n for n, p in current.items() if base.get(n) != p)
gone = sorted(n for n in base if n not in current)
with open(sys.argv[3], "w") as out:
    out.write("\n".join(touched + gone) + "\n")
print(f"touched_nets: {len(touched)} nets changed or new, {len(gone)} nets gone")
