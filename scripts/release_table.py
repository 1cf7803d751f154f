#!/usr/bin/env python3
# ============================================================================
# release_table.py : sign-off figures of releases side by side
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SOURCES = ("report", "ir", "vt", "hold", "leakage", "scan", "synth")

HOLD_CLASSES = (
    ("table inputs", "table inputs"),
    ("scan data (SI)", "scan data (SI)"),
    ("port registers (D)", "port registers (D)"),
    ("other", "other"),
    ("mixed", "mixed"),
)

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_text(release, source):
    path = release.get(source)
    if path is None:
        raise Missing(f"no {source}= input")
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def read_report(release):
    if "_report" not in release:
        text = read_text(release, "report")
        try:
            release["_report"] = json.loads(text)
        except json.JSONDecodeError as error:
            raise Missing(f"{release['report']}: not JSON ({error.msg})")
    return release["_report"]


def figure(release, key):
    figures = read_report(release).get("figures")
    if not isinstance(figures, dict):
        raise Missing(f"{release['report']} has no figures")
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{release['report']} has no figure {key}")
    return float(value)


def check_item(release, name):
    for check in read_report(release).get("checks", {}).values():
        for item in check.get("items", []):
            if item.get("name") == name:
                return item.get("text", "")
    raise Missing(f"{release['report']} has no check item {name}")


def match(release, source, pattern, last=False):
    text = read_text(release, source)
    found = list(re.finditer(pattern, text, re.MULTILINE))
    if not found:
        raise Missing(f"{release[source]}: no line matching {pattern!r}")
    return found[-1 if last else 0]


def ir_folder(release):
    if "ir" in release:
        return Path(release["ir"])
    if "report" not in release:
        raise Missing("no report= input to find ir/ beside")
    return Path(release["report"]).parent / "ir"


# The sign-off log gives the drop with two decimals, so the worst node of the
# voltage map is read and held against the log's rounded figure.
def rail_drop(release, rail):
    folder = ir_folder(release)
    try:
        supply_log = (folder / "VDD.log").read_text()
        rail_log = (folder / f"{rail}.log").read_text()
    except OSError as error:
        raise Missing(f"{error.filename}: {error.strerror}")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", supply_log, re.MULTILINE)
    logged = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", rail_log, re.MULTILINE)
    if not supply or not logged or float(supply.group(1)) <= 0:
        raise Missing(f"{folder}: no supply voltage or percentage drop for {rail}")
    supply_v = float(supply.group(1))

    voltages = []
    try:
        with open(folder / f"{rail}.voltage.csv", newline="") as stream:
            for row in csv.DictReader(stream):
                voltages.append(float(row["Voltage"]))
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise Missing(f"{folder / (rail + '.voltage.csv')}: unreadable ({error})")
    if not voltages:
        raise Missing(f"{folder / (rail + '.voltage.csv')}: no nodes")

    worst_v = supply_v - min(voltages) if rail == "VDD" else max(voltages)
    drop_pct = 100.0 * worst_v / supply_v
    if abs(drop_pct - float(logged.group(1))) > 0.006:
        raise Missing(f"{folder}: {rail} map gives {drop_pct:.3f} %, the log {logged.group(1)} %")
    return drop_pct


def synth_area(release):
    return float(match(release, "synth", r"Chip area for module .*?:\s*([0-9.]+)").group(1))


def slvt_share(release):
    line = match(release, "vt", r"^check_vt: SLVT share ([0-9.]+)% (within|is over)", last=True)
    return float(line.group(1))


def leakage_total(release):
    line = match(release, "leakage", r"^leakage: SS total ([0-9.eE+-]+) mW", last=True)
    return float(line.group(1))


def leakage_slvt(release):
    line = match(release, "leakage", r"^SL\s+\d+\s+\S+\s+([0-9.]+)%", last=True)
    return float(line.group(1))


def hold_table(release):
    if "_hold" not in release:
        text = read_text(release, "hold")
        start = text.rfind("Hold buffers by the class of the endpoints they serve")
        if start < 0:
            raise Missing(f"{release['hold']}: no class table")
        rows = {}
        for line in text[start:].splitlines():
            found = re.match(r"^(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+|-)\s*$", line)
            if found:
                rows.setdefault(found.group(1), int(found.group(2)))
        names = [name for name, _ in HOLD_CLASSES] + ["total"]
        absent = [name for name in names if name not in rows]
        if absent:
            raise Missing(f"{release['hold']}: class table lacks {', '.join(absent)}")
        if sum(rows[name] for name, _ in HOLD_CLASSES) != rows["total"]:
            raise Missing(f"{release['hold']}: classes do not add up to the total")
        release["_hold"] = rows
    return release["_hold"]


# A chain file lists one element a line (chain, position, kind, ...), and the
# scan bench log closes on its own summary line.
def scan_chains(release):
    text = read_text(release, "scan")
    found = re.search(r"SCAN PASS (\d+) chains, (\d+) to (\d+) flops", text)
    if found:
        return tuple(int(group) for group in found.groups())
    flops = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 3 and not line.startswith("#") and fields[0].isdigit():
            flops.setdefault(fields[0], 0)
            if fields[2] == "flop":
                flops[fields[0]] += 1
    if not flops or not all(flops.values()):
        raise Missing(f"{release['scan']}: neither a SCAN PASS line nor a chain list")
    return len(flops), min(flops.values()), max(flops.values())


def port_window(release):
    try:
        return figure(release, "port_skew_ns")
    except Missing:
        text = check_item(release, "port_skew/func/SS/clk")
        found = re.match(r"([0-9.]+) ns", text)
        if not found:
            raise Missing(f"{release['report']}: port_skew/func/SS/clk unparsed")
        return float(found.group(1))


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def count(value):
    return f"{value:,.0f}"


def ps(value_ns):
    return f"{1000.0 * value_ns:+.1f} ps"


ROWS = [
    ("synthesized cells", lambda r: count(figure(r, "synth_cells"))),
    ("logic cells", lambda r: count(figure(r, "logic_cells"))),
    ("placed cells", lambda r: count(figure(r, "placed_cells"))),
    ("synthesized area, cells and tables", lambda r: f"{synth_area(r):,.1f} um2"),
    ("placed area, cells", lambda r: f"{figure(r, 'cell_area_um2'):,.1f} um2"),
    ("placed area, tables", lambda r: f"{figure(r, 'macro_area_um2'):,.1f} um2"),
    ("wire length", lambda r: f"{figure(r, 'wire_length_um'):,.0f} um"),
    ("power at TT", lambda r: f"{figure(r, 'power_mw'):.2f} mW"),
    ("leakage at TT", lambda r: f"{figure(r, 'leakage_power_mw'):.3f} mW"),
    ("leakage at SS", lambda r: f"{leakage_total(r):.3f} mW"),
    ("leakage at SS, SLVT cells", lambda r: f"{leakage_slvt(r):.2f} %"),
    ("SLVT share of cells", lambda r: f"{slvt_share(r):.2f} %"),
]
for kind in ("setup", "hold"):
    for mode in MODES:
        for corner in CORNERS:
            key = f"{kind}_slack_{mode}_{corner}_ns"
            ROWS.append((f"{kind}, {mode}, {corner}", lambda r, key=key: ps(figure(r, key))))
ROWS += [
    ("port register window, clk at SS", lambda r: f"{1000.0 * port_window(r):.2f} ps"),
    ("static drop, VDD", lambda r: f"{rail_drop(r, 'VDD'):.3f} %"),
    ("static drop, VSS", lambda r: f"{rail_drop(r, 'VSS'):.3f} %"),
]
for name, label in HOLD_CLASSES:
    ROWS.append((f"hold buffers, {label}", lambda r, name=name: count(hold_table(r)[name])))
ROWS += [
    ("hold buffers, total", lambda r: count(hold_table(r)["total"])),
    ("scan chains", lambda r: "{} chains, {} to {} flops".format(*scan_chains(r))),
]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def parse_release(words):
    release = {"label": words[0]}
    for word in words[1:]:
        key, _, path = word.partition("=")
        if key not in SOURCES or not path:
            raise SystemExit(f"release_table: {word!r} is not one of {', '.join(s + '=PATH' for s in SOURCES)}")
        release[key] = path
    return release


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of releases as an rst table.")
    parser.add_argument("--release", action="append", nargs="+", required=True,
                        metavar="LABEL [KEY=PATH]",
                        help="a column: label, then report=, ir=, vt=, hold=, leakage=, scan=, synth=")
    arguments = parser.parse_args()
    releases = [parse_release(words) for words in arguments.release]
    if len(releases) < 2:
        parser.error("at least two releases are compared")

    body = []
    failures = []
    for row_name, reader in ROWS:
        cells = [row_name]
        for release in releases:
            try:
                cells.append(reader(release))
            except Missing as error:
                failures.append(f"{row_name} ({release['label']}): {error}")
                cells.append("")
        body.append(cells)

    if failures:
        for failure in failures:
            print(f"release_table: FAIL {failure}", file=sys.stderr)
        return 1
    print(rst_table(["Figure"] + [release["label"] for release in releases], body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
