#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a stitched netlist
# ============================================================================
set -euo pipefail

broken=0
if [[ ${1:-} == --broken ]]; then
  broken=1
  shift
fi
if [[ $# -ne 2 ]]; then
  echo "usage: $0 [--broken] NETLIST|DATABASE CHAINFILE" >&2
  exit 2
fi
netlist=$(realpath "$1")
chain_file=$(realpath "$2")

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$repo/build/scan/sim}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

for file in "$netlist" "$chain_file" "$repo/tb/models/fakeregfile_64x64.sv"; do
  if [[ ! -f $file ]]; then
    echo "scan: missing $file" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A database is written out first. The broken variant needs one, because the
# chain is cut in the database.
if [[ $netlist == *.odb ]]; then
  export SCAN_DATABASE=$netlist
  export SCAN_NETLIST=$work/stitched.v
  export SCAN_BREAK=
  if [[ $broken -eq 1 ]]; then
    SCAN_BREAK=$chain_file
  fi
  openroad -no_init -no_splash -exit "$repo/tests/scan/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -20 "$work/write_netlist.log"; echo "scan: netlist not written" >&2; exit 1; }
  grep "write_netlist:" "$work/write_netlist.log" || true
  netlist=$SCAN_NETLIST
elif [[ $broken -eq 1 ]]; then
  echo "scan: --broken needs a database" >&2
  exit 2
fi

# The kit has behavioural models for the RVT cells only. The LVT and SLVT
# cells have the same functions, so they are simulated with the RVT models.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/netlist_rvt.v"

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

awk '!/^#/ && $3 == "flop" { length_of[$1]++; parity[$1] = (parity[$1] + $5) % 2 }
     END { for (chain in length_of) print chain, length_of[chain], parity[chain] }' \
  "$chain_file" | sort -n > "$work/chains.txt"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb \
  "$repo/tests/scan/scan_shift_tb.sv" \
  "$work/netlist_rvt.v" \
  "$repo/tb/models/fakeregfile_64x64.sv" \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/empty.v \
  > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; echo "scan: compile failed" >&2; exit 1; }

status=0
vvp -n "$work/scan.vvp" +chains="$work/chains.txt" > "$work/sim.log" 2>&1 || status=$?
grep "^scan:\|^SCAN" "$work/sim.log" || true

if [[ $status -ne 0 ]] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  echo "scan: failed, see $work/sim.log" >&2
  exit 1
fi
