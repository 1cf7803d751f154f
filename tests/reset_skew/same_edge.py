#!/usr/bin/env python3
# ============================================================================
# same_edge.py : marks flop bits whose D moves only at their edges
# ============================================================================
#
# A flop bit whose D cone holds only constants, macro outputs and outputs of
# flops without asynchronous set or reset on the same clock sees D change
# only at its own clock edges. A transport delay shorter than the clock
# period then gives exactly the zero-delay sample, so the simulation model
# samples such a bit directly and spends no delayed event on it. Every other
# bit keeps its delay. Gated clocks count as the clock that feeds the gate.
# The marks are written as defparam lines for the testbench to include.

import json
import sys

FLOPS = {"$dff", "$adff", "$aldff"}
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO_CELL = "fakeregfile_64x64"
ASYNC = "async"

source_path, target_path, instance = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(source_path))
top = design["modules"]["embarras_lin"]
cells = top["cells"]

# Drivers of every bit
driver = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            driver[bit] = ("input", name, None)
for name, cell in cells.items():
    directions = cell.get("port_directions")
    if directions is None:
        sys.exit(f"same_edge: cell {name} of type {cell['type']} has no port directions")
    for port, bits in cell["connections"].items():
        if directions[port] == "output":
            for bit in bits:
                driver[bit] = ("cell", name, port)


# A clock is its source bit and the edge polarity
def clock_of(cell, port="CLK"):
    bit = cell["connections"][port][0]
    polarity = int(cell["parameters"].get("CLK_POLARITY", "1"), 2)
    while True:
        kind, name, output = driver.get(bit, ("none", None, None))
        if kind == "cell" and cells[name]["type"] == GATE_CELL and output == "GCLK":
            bit = cells[name]["connections"]["CLK"][0]
            continue
        return (bit, polarity)


# Clock classes that reach each bit through combinational cells
memo = {}


def sources(start):
    if isinstance(start, str):
        return frozenset()
    stack = [start]
    while stack:
        if len(stack) > 10 * len(driver):
            sys.exit(f"same_edge: a combinational loop through bit {stack[-1]}")
        bit = stack[-1]
        if bit in memo:
            stack.pop()
            continue
        kind, name, port = driver.get(bit, ("none", None, None))
        if kind == "none" or kind == "input":
            memo[bit] = frozenset([ASYNC])
            stack.pop()
            continue
        cell = cells[name]
        kind = cell["type"]
        if kind == "$dff":
            memo[bit] = frozenset([clock_of(cell)])
            stack.pop()
            continue
        if kind in FLOPS or kind == GATE_CELL:
            memo[bit] = frozenset([ASYNC])
            stack.pop()
            continue
        if kind == MACRO_CELL:
            memo[bit] = frozenset([clock_of(cell, "rclk")])
            stack.pop()
            continue
        if kind.startswith("$"):
            inputs = [b for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"
                      for b in bits if not isinstance(b, str)]
            missing = [b for b in inputs if b not in memo]
            if missing:
                stack.extend(missing)
                continue
            found = set()
            for b in inputs:
                found |= memo[b]
            memo[bit] = frozenset(found)
            stack.pop()
            continue
        sys.exit(f"same_edge: no rule for cell {name} of type {kind}")
    return memo[start]


# Mark each flop
total = 0
direct = 0
lines = []
for name, cell in cells.items():
    if cell["type"] not in FLOPS:
        continue
    clock = clock_of(cell)
    mask = ""
    for bit in cell["connections"]["D"]:
        found = sources(bit)
        mask = ("1" if found <= {clock} else "0") + mask
    total += len(mask)
    direct += mask.count("1")
    if name.startswith("$"):
        sys.exit(f"same_edge: flop {name} has no public name to mark")
    if "1" in mask:
        lines.append(f"defparam {instance}.\\{name} .DIRECT = {len(mask)}'b{mask};\n")

with open(target_path, "w") as target:
    target.writelines(lines)
print(f"same_edge: {direct} of {total} flop bits sampled directly, {total - direct} delayed")
