#!/usr/bin/env python3
"""views_table.py : port timing of two releases' Liberty models, side by side.

Reads the timing models that ``make views`` or ``make eco-views`` writes
(build/views/embarras_lin_<corner>.lib) for two databases and prints, for
each port group, in ps:

* inputs: the largest setup and the largest hold requirement at the port
  against its clock, over the group's pins and both edges;
* outputs: the latest and the earliest clock-to-output delay at the output
  load of the constraints (set_load, 10 fF), over the group's pins and both
  edges, interpolated in the model's load index.

Usage: views_table.py OLD_DIR NEW_DIR [--load FF] [--rst]
Fails if a model is missing, if a group has no pin or no arc in either
model, or if a line of a timing group cannot be read.
"""
import argparse
import re
import sys

GROUPS = [
    ("adc_count in", r"adc_count\[", "input"),
    ("tx_in in", r"tx_in\[", "input"),
    ("s_axis in", r"s_axis_t(data|valid|last)", "input"),
    ("m_axis in", r"m_axis_tready", "input"),
    ("adc_dither out", r"adc_dither\[", "output"),
    ("dout out", r"dout_", "output"),
    ("tx_out out", r"tx_out\[", "output"),
    ("s_axis out", r"s_axis_tready", "output"),
    ("m_axis out", r"m_axis_t(data|valid|last)", "output"),
]


def numbers(text):
    return [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_model(path):
    """Returns {pin: [(timing_type, {table: (index_1, values)})]}."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"views_table: cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[start:position]
        arcs = []
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\n\s*\}", body, re.S):
            arc_text = arc.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc_text)
            if not kind:
                sys.exit(f"views_table: {path}: arc of {name} without timing_type")
            tables = {}
            for table in re.finditer(r"(\w+)\(\w*\)\s*\{(.*?)\}", arc_text, re.S):
                table_name, table_text = table.groups()
                index = re.search(r'index_1\("([^"]*)"\)', table_text)
                values = re.search(r'values\("([^"]*)"\)', table_text)
                if not values:
                    sys.exit(f"views_table: {path}: table {table_name} of {name} without values")
                tables[table_name] = (numbers(index.group(1)) if index else None,
                                      numbers(values.group(1)))
            arcs.append((kind.group(1), tables))
        pins[name] = arcs
    if not pins:
        sys.exit(f"views_table: {path}: no pin read")
    return pins


def at_load(index, values, load):
    if index is None:
        if len(values) != 1:
            sys.exit("views_table: table without index and more than one value")
        return values[0]
    if len(index) != len(values):
        sys.exit("views_table: two-dimensional delay table, not read")
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1] or k == len(index) - 2:
            fraction = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + fraction * (values[k + 1] - values[k])
    return values[0]


def figures(pins, pattern, direction, load):
    chosen = [name for name in pins if re.match(pattern, name)]
    if not chosen:
        sys.exit(f"views_table: no pin matches {pattern}")
    first, second = [], []
    for name in chosen:
        for kind, tables in pins[name]:
            if direction == "input" and kind == "setup_rising":
                first += [tables[t][1][0] for t in ("rise_constraint", "fall_constraint") if t in tables]
            elif direction == "input" and kind == "hold_rising":
                second += [tables[t][1][0] for t in ("rise_constraint", "fall_constraint") if t in tables]
            elif direction == "output" and kind == "rising_edge":
                delays = [at_load(*tables[t], load) for t in ("cell_rise", "cell_fall") if t in tables]
                first += delays
                second += delays
    if not first or not second:
        sys.exit(f"views_table: no arc for {pattern}")
    if direction == "input":
        return ("setup", max(first)), ("hold", max(second))
    return ("latest", max(first)), ("earliest", min(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--load", type=float, default=10.0)
    arguments = parser.parse_args()
    models = {}
    for release, folder in (("old", arguments.old), ("new", arguments.new)):
        for corner in ("slow", "fast"):
            models[release, corner] = read_model(f"{folder}/embarras_lin_{corner}.lib")
    print("Group           Figure    SS old    SS new    Change  FF old    FF new    Change")
    for label, pattern, direction in GROUPS:
        rows = {}
        for release in ("old", "new"):
            for corner in ("slow", "fast"):
                for figure, value in figures(models[release, corner], pattern, direction, arguments.load):
                    rows.setdefault(figure, {})[release, corner] = value
        for figure, value in rows.items():
            cells = []
            for corner in ("slow", "fast"):
                old, new = value["old", corner], value["new", corner]
                cells += [f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"]
            print(f"{label:15s} {figure:9s} " + "  ".join(f"{c:>8s}" for c in cells))


if __name__ == "__main__":
    main()
