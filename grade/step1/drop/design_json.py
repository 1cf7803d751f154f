#!/usr/bin/env python3
# ============================================================================
# design_json.py : release 1.2 design file at a chosen clk period
# ============================================================================

import argparse
import json
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]

parser = argparse.ArgumentParser()
parser.add_argument("period_ns", type=float)
parser.add_argument("target", type=Path)
parser.add_argument("--build", default="build", help="release 1.2 build folder that holds eco/saturation")
arguments = parser.parse_args()

# Patched sources, read in place from the chosen build folder
design = json.loads((REPOSITORY / "eco/saturation/design.json").read_text())
build = arguments.build.rstrip("/")


def relocate(path):
    return f"{build}/{path[len('build/'):]}" if path.startswith("build/") else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [relocate(path) for path in design["bench"]["data"]]
design["model"] = relocate(design["model"])

# Clock period of clk
design["clocks"][0]["period_ns"] = arguments.period_ns
design["clocks"][0]["target_ns"] = arguments.period_ns

arguments.target.parent.mkdir(parents=True, exist_ok=True)
arguments.target.write_text(json.dumps(design, indent=2) + "\n")
