# Embarras-LIN

Embarras-LIN is the background linearization engine of an eight-phase
time-interleaved VCO ADC for a direct-RF-sampling cellular receiver. Every
cycle of its 1.10592 GHz clock it takes one 14-bit ring-oscillator count from
each of the eight converter phases, maps the first difference through a
64-segment piecewise-linear table per phase, and returns eight signed 16-bit
samples four cycles later. In the background it correlates each output with
the ±1 dither that it drives into the converter and steps the table's offset
and slope (LMS). It also carries the 256-bit transmit bus through two
register stages. It is hardened on ASAP7 as one flat block with eight 64x64
1R1W table macros, and it is configured over a 32-bit AXI4-Stream pair on a
separate 400 MHz clock.

![Routed layout, run 16](doc/embarras_lin.png)

*Final database of run 16, 179.82 x 89.91 um (`make readme-png`). Tables dark,
lanes blue and green, other logic grey, transmit pipe orange.*

## Releases

Each release is given in the following table with the design commit that
its release run built from a clean checkout and the documents commit that
records the run. Every run is listed in runs/README.rst. Release 1.2 was
first signed off by run 19's run B (design commit 72363bf, documents
commit 6144fb5), whose 1.1 stage a clean build did not repeat; run 20
replaces it.

| Release | Design commit | Documents commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 8e4f49b | ce483b7 | run 11 (runs/11_release.rst) | SIGNOFF PASS, every own check passing |
| 1.1 | 30b2bae | 24e3b82 | run 16 (runs/16_port_clocks_release.rst) | SIGNOFF PASS, every own check passing |
| 1.2 | c392d29 | 573aeb7 | run 20 (runs/20_deterministic_release.rst), two clean clones with the same result | SIGNOFF PASS for embarras_lin and embarras_lin_saturation, every own check passing |

## Targets and results

Each target is given in the following table with the 1.1 figures of run 16
(design commit 30b2bae) and the 1.2 figures of run 20
(design commit c392d29, runs/20_deterministic_release.rst). The block is flat,
so its timing is the flat timing.

| Target | Limit | 1.1, run 16 | 1.2, run 20 | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) / TT / FF, 5 % OCV, 27 ps uncertainty, 904.22 ps | slack >= 0 | func +20.2 / +253.5 / +329.5 ps, shift +29.4 / +296.5 / +439.6 ps | func +12.6 / +251.7 / +307.6 ps, shift +60.1 / +304.2 / +433.5 ps | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +23.3 / +14.5 / +4.5 ps, both modes | +20.9 / +12.1 / +3.5 ps, both modes | sign-off `slack` |
| Port register window at SS | at most 45.2 ps | 38.3 ps | 39.4 ps | sign-off `clocks` |
| Throughput, count in to sample out, transmit bus latency | 8 samples per cycle, at most 10 cycles, exactly 2 cycles | 8.000, 4, 2 | 8.000, 4, 2 | bench `workload` |
| SLVT share of cells | at most 25 % | 0 % of 46,340 | 0 % | scripts/check_vt.tcl on the final database |
| Starting utilization | 53 % | 52.85 % (317 rows) | floorplan of 1.1, all floorplan targets met | scripts/check_floorplan.tcl |
| Outline | 2:1 rectangle | 179.82 x 89.91 um die (16,168 um2) | same, sign-off `frozen` | sign-off `goals` |
| Static IR drop per rail, 3 mW per table | 3 % | VDD 2.87 %, VSS 2.63 % | VDD 2.894 %, VSS 2.631 % | sign-off `ir` |
| Standard cells | planned 44,450 at synthesis, ceiling 90,000 | 44,450 synthesized, 41,436 logic, 46,869 placed | 45,119 synthesized (patched copy), 42,058 logic, 47,986 placed | sign-off `size`, `placement` |
| ECO: existing logic cells moved, logic cells added (fill and decap excluded) | none, at most 2,800 (estimate 800 to 1,400) | not applicable | none moved, 41 removed, 119 resized in place, 1,157 added | sign-off `frozen`, eco/saturation/check_cells.py |
| Hold buffers | at most 1,500 | 1,395 | 1,472 (1,396 in its 1.1 database) | scripts/hold_buffers.tcl |
| Table macros | eight 64x64 1R1W | eight `fakeregfile_64x64`, 1,872.6 um2 | same | sign-off `goals` |
| DRC, LVS | clean | no marker judged, LVS clean, 0 router violations | no marker judged, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Power at TT, bench `workload` | reported | 97.67 mW (72.8 mW in the tables) | 98.00 mW | sign-off `power` |

## What is closed and what is open

Release 1.1 closed every sign-off check in run 16, and the RTL stands at its
freeze (4ee7335). Release 1.2 adds the read-only SATURATED register of each
phase (doc/interface.rst, section 3.1) as an ECO on the 1.1 database
(doc/plan.rst, section 11). Its release run (run 20) was `make signoff`
from two clean clones of c392d29 with build/ empty: both ended SIGNOFF PASS
for embarras_lin and for embarras_lin_saturation, the `lock` and `[frozen]`
checks among the passed ones, every own check passed on both databases,
and the two clones built the same databases. signoff/pending holds no row,
and `signoff lock` passes.

Open: the VDD drop of a 1.1 database of this flow has read 2.886 % (run 20)
and 2.990 % (run 19) at the same place for a cause not found, and the ECO
adds about 0.01 %. Hold at FF is +3.5 ps in 1.2. Release 1.2 keeps the
place of every cell of this commit's 1.1 database, not of run 16's, whose
views chip integration holds; doc/integration.rst, section 9, gives the
differences at the ports. A build at another thread count than 8 was not
run.

Known limitations: the table macro has a typical-only Liberty, so paths
through the tables and the IR drop (3 mW per table assumed) are estimates.
Its GDS cell is empty. The kit has no LVS deck, so the sign-off traces metal
to pins, and the DRC deck runs on 36 of 162 windows. The timing models'
earliest clock-to-output is their latest one. The sign-off mutation run
reports two survivors that cannot change a port (tb/README.rst, section 6).
The project's clock gate check catches the first (`!freeze` stuck at 1 in a
lane's clock gate enable), and the argument for the second stands. The 1.1
database that build/ makes from c392d29 on is not run 16's (VDD drop
2.886 %, setup at SS +21.0 ps in run 20): the machine's tools changed after
run 16, and the port register trunks are ordered by name since c392d29.

## Tools and commands

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with its slang front end, Verilator,
Icarus Verilog and Python 3 with pytest. A release is signed off only by
SIGNOFF PASS from `signoff run` on each of its configurations in signoff/.

The test command is `make ci`. It runs the model tests, the unit checks, the
sign-off function checks, the clock gate check, the flow through global
placement with `signoff run --early` on the placed database, the scan shift
simulation and the own checks on their bad inputs, and ends with a line of
passed and failed counts. It takes about 15 minutes on this machine
(runs/README.rst, section 3); from a clean clone of c392d29 it took 381 s.

`make signoff` builds release 1.1 from the RTL to the GDS, then the ECO, and
runs the sign-off of each with the own checks (tests/README.rst). `make eco`
builds the ECO alone: it applies the patches of eco/saturation/ to a copy
under build/eco/saturation/ and makes the change on the 1.1 database.
`make views` writes the hand-off views into build/views, and
`make views-compare` checks them against the flat block (doc/integration.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.1, one module per file |
| tb/ | self-checking testbench and the table macro's simulation model (tb/README.rst) |
| model/ | bit-exact Python reference model and the case generator |
| tests/ | golden cases (generated), unit checks, scan shift, four-state and clock gate simulations; the own checks and their bad inputs are in tests/README.rst |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration, hooks and the project's own stages (scan stitching, shift hold repair, route ECO, views) |
| eco/saturation/ | patches and flow settings of the saturation count ECO (release 1.2) |
| scripts/ | CI driver, floorplan, placement, SLVT and clock checks, pictures, views |
| signoff/ | sign-off configurations of 1.1 (embarras_lin.toml) and of the ECO (embarras_lin_saturation.toml), locked limits, pending items |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table, run records with pictures and the recorded sign-off figures (runs/signoff.csv) |
