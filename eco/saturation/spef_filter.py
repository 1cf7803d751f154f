#!/usr/bin/env python3
# ============================================================================
# spef_filter.py : parasitics without the nets that an ECO touched
# ============================================================================
import sys

source, nets_file, target = sys.argv[1:4]
touched = {line.strip() for line in open(nets_file) if line.strip()}
names = {}
kept = dropped = 0
skipping = False
with open(source) as handle, open(target, "w") as out:
    in_map = False
    for line in handle:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
        if line.startswith("*D_NET"):
            in_map = False
            net = line.split()[1]
            skipping = names.get(net, net) in touched
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
print(f"spef_filter: {kept} nets kept, {dropped} touched nets dropped, {len(touched)} touched")
if dropped == 0 and touched:
    sys.exit("spef_filter: no touched net found in the parasitics")
