#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : two releases' block LEF, line for line
# ============================================================================
# The grade drops into release 1.2's place, so its LEF must be the same
# file. --bad moves one pin shape by a grid step to show a failure.

import argparse
import difflib
import re
import sys


def read_lef(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        sys.exit(f"lef_compare: FAIL cannot read {path}: {error}")
    if not any(line.strip().startswith("MACRO ") for line in lines):
        sys.exit(f"lef_compare: FAIL {path} holds no MACRO")
    return lines


def move_first_rect(lines):
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*RECT\s+)([-0-9.]+)(\s+.*)$", line)
        if match:
            moved = float(match.group(2)) + 0.001
            lines[index] = f"{match.group(1)}{moved:.3f}{match.group(3)}"
            return index
    sys.exit("lef_compare: FAIL no RECT to move in the bad input")


def section_of(lines, index):
    for line in reversed(lines[: index + 1]):
        text = line.strip()
        if text.startswith("PIN ") or text == "OBS" or text.startswith("MACRO "):
            return text
    return "header"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    reference = read_lef(args.reference)
    candidate = read_lef(args.candidate)
    if args.bad:
        line = move_first_rect(candidate)
        print(f"lef_compare: bad input, line {line + 1} of the candidate moved by 0.001 um")

    matcher = difflib.SequenceMatcher(a=reference, b=candidate, autojunk=False)
    differences = [op for op in matcher.get_opcodes() if op[0] != "equal"]
    pins = sum(1 for line in reference if line.strip().startswith("PIN "))
    if not differences:
        print(f"lef_compare: PASS {args.candidate} equals {args.reference} "
              f"({len(reference)} lines, {pins} pins)")
        return 0

    for tag, ref_start, ref_end, cand_start, cand_end in differences[:10]:
        print(f"lef_compare: {tag} in {section_of(reference, ref_start)}")
        for line in reference[ref_start:ref_end][:3]:
            print(f"  - {line.strip()}")
        for line in candidate[cand_start:cand_end][:3]:
            print(f"  + {line.strip()}")
    print(f"lef_compare: FAIL {len(differences)} differences between {args.reference} and {args.candidate}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
