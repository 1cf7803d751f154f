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
separate 400 MHz clock. Release 1.3 is a second grade of release 1.2 at
1,228.8 MHz for a 9.8304 GS/s converter, pin-compatible with it.

![Routed layout, run 16](doc/embarras_lin.png)

*Final database of run 16, 179.82 x 89.91 um (`make readme-png`). Tables dark,
lanes blue and green, other logic grey, transmit pipe orange.*

## Releases

Each release is given in the following table with the design commit that
its release run built from a clean checkout and the documents commit that
records the run. Releases 1.1.1, 1.2.1 and 1.3.1 carry the reset mend of
doc/plan.rst section 13; their layouts are built and not yet signed off. Every run is listed in runs/README.rst. Release 1.2 was
first signed off by run 19's run B (design commit 72363bf, documents
commit 6144fb5), whose 1.1 stage a clean build did not repeat; run 20
replaces it.

| Release | Design commit | Documents commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 8e4f49b | ce483b7 | run 11 (runs/11_release.rst) | SIGNOFF PASS, every own check passing |
| 1.1 | 30b2bae | 24e3b82 | run 16 (runs/16_port_clocks_release.rst) | SIGNOFF PASS, every own check passing |
| 1.2 | c392d29 | 573aeb7 | run 20 (runs/20_deterministic_release.rst), two clean clones with the same result | SIGNOFF PASS for embarras_lin and embarras_lin_saturation, every own check passing |
| 1.3 (1,228.8 MHz grade) | 3638f03 | e6da950 | run 25 (runs/25_grade_release.rst) | SIGNOFF OPEN for embarras_lin_1228 on the locked bench's items in signoff/pending, `[frozen]` passing; 1.1 and 1.2 SIGNOFF PASS again in the same run |
| 1.1.1, 1.2.1 and 1.3.1 (reset mend) | 85e14ba (1.2.1's make rules and `[frozen]` table d8231e0) | 749cf07 | run 26 (runs/26_reset_mend_release.rst) | not signed off: SIGNOFF FAIL for embarras_lin (gatesim, power, ir, electrical) and embarras_lin_saturation (gatesim, power, ir), SIGNOFF FAIL for embarras_lin_1228 on one slew pin (electrical); hold buffers over 1,500 in all three |

## Targets and results

Each target is given in the following table with the 1.1 figures of run 16
(design commit 30b2bae), the 1.2 figures of run 20
(design commit c392d29, runs/20_deterministic_release.rst) and the grade's
figures of run 25 (design commit 3638f03, runs/25_grade_release.rst), whose
limits are the grade's where they differ. The block is flat, so its timing is
the flat timing. The figures of the mended releases 1.1.1, 1.2.1 and 1.3.1,
none yet signed off, are in runs/26_reset_mend_release.rst.

| Target | Limit | 1.1, run 16 | 1.2, run 20 | 1.3 grade, run 25 | Source |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) / TT / FF, 5 % OCV, 27 ps uncertainty, 904.22 ps (grade 813.80 ps) | slack >= 0 | func +20.2 / +253.5 / +329.5 ps, shift +29.4 / +296.5 / +439.6 ps | func +12.6 / +251.7 / +307.6 ps, shift +60.1 / +304.2 / +433.5 ps | func +13.1 / +146.9 / +201.8 ps, shift +13.1 / +268.7 / +390.3 ps | sign-off `slack`  |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +23.3 / +14.5 / +4.5 ps, both modes | +20.9 / +12.1 / +3.5 ps, both modes | +22.2 / +12.4 / +6.7 ps, both modes (goal at least +6 ps at FF) | sign-off `slack`  |
| Port register window at SS | at most 45.2 ps (grade 40.69 ps) | 38.3 ps | 39.4 ps | 39.07 ps | sign-off `clocks`  |
| Throughput, count in to sample out, transmit bus latency | 8 samples per cycle, at most 10 cycles, exactly 2 cycles | 8.000, 4, 2 | 8.000, 4, 2 | bench `workload` misses its mark threshold (pending); 8.000 and 2 printed, 4 cycles by `make grade-latency` | bench `workload`  |
| SLVT share of cells | at most 25 % | 0 % of 46,340 | 0 % | 6.10 % of 48,868 | scripts/check_vt.tcl on the final database  |
| Starting utilization | 53 % | 52.85 % (317 rows) | floorplan of 1.1, all floorplan targets met | 53.38 %, all floorplan targets met | scripts/check_floorplan.tcl  |
| Outline | 2:1 rectangle | 179.82 x 89.91 um die (16,168 um2) | same, sign-off `frozen` | same; ports, pins, order, outline and M9 layer `frozen` against 1.2 | sign-off `goals`  |
| Static IR drop per rail, 3 mW per table (grade 3.34 mW) | 3 % | VDD 2.87 %, VSS 2.63 % | VDD 2.894 %, VSS 2.631 % | VDD 1.884 %, VSS 2.109 % | sign-off `ir`  |
| Standard cells | planned 44,450 at synthesis, ceiling 90,000 | 44,450 synthesized, 41,436 logic, 46,869 placed | 45,119 synthesized (patched copy), 42,058 logic, 47,986 placed | 45,119 synthesized, 48,868 placed | sign-off `size`, `placement`  |
| ECO: existing logic cells moved, logic cells added (fill and decap excluded) | none, at most 2,800 (estimate 800 to 1,400) | not applicable | none moved, 41 removed, 119 resized in place, 1,157 added | not applicable | sign-off `frozen`, eco/saturation/check_cells.py  |
| Hold buffers | at most 1,500 | 1,395 | 1,472 (1,396 in its 1.1 database) | 1,183 (budget 1,434) | scripts/hold_buffers.tcl  |
| Table macros | eight 64x64 1R1W | eight `fakeregfile_64x64`, 1,872.6 um2 | same | same | sign-off `goals`  |
| DRC, LVS | clean | no marker judged, LVS clean, 0 router violations | no marker judged, LVS clean, 0 router violations | no marker judged, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing`  |
| Power at TT, bench `workload` | reported | 97.67 mW (72.8 mW in the tables) | 98.00 mW | 109.23 mW (leakage at SS 1.546 mW) | sign-off `power`  |

## What is closed and what is open

The RTL at HEAD carries the reset mend of doc/plan.rst section 13: no
register of the configuration domain takes a reset pin's asynchronous fall
as data, so a reset near a `cfg_clk` edge no longer hangs the configuration
port or runs a partly loaded command. tests/reset_skew passes on it and
fails on the RTL before it; the locked bench's runs, coverage and mutants
pass on the RTL of 1.1.1 and of the patched copy. The interface
specification and integration notes describe the mended design, whose
response leaves one `cfg_clk` edge later than before (interface section
4.1).

Releases 1.1 and 1.2 (run 20) and the grade 1.3 (run 25) stand as signed
off in the table above and carry the fault. Their configuration port can
hang, until `cfg_rst_n`, on a core reset that falls within a few hundred
picoseconds of a `cfg_clk` edge while a command executes, and a
configuration reset in mid-packet can execute a command whose word loaded
only in part.

Run 26 built the mended releases, and none is signed off yet:

* **1.1.1** (embarras_lin): SIGNOFF FAIL on `gatesim`, `power`, `ir` and
  `electrical`, and the hold buffer count, 1,749 against 1,500.
* **1.2.1** (embarras_lin_saturation): SIGNOFF FAIL on `gatesim`, `power`
  and `ir`, with `[frozen]` passing against 1.1.1, and 1,655 hold buffers.
* **1.3.1** (embarras_lin_1228): SIGNOFF FAIL on one slew pin at SS
  (`electrical`, 0.3289 ns against 0.32 on a scan data pin), every other
  check passing, the locked bench's `workload` run among them, and 1,843
  hold buffers.

The `gatesim` misses of 1.1.1 and 1.2.1 are the locked bench's `workload`
run: its fixed mark threshold of -31,000 passes on the RTL (-31,473 at 4
cycles) and misses on the netlists (-30,660 at 4 cycles on 1.1.1), whose
runs take another random course through the bench's background traffic.
`power` and `ir` take that run's activity and stop with it. The slew misses
of 1.1.1 (5 pins) and the grade lie on scan data pins after the route,
which the route ECO does not repair for slew. The hold buffer rise in all
three follows a clock tree with a skew of 65 to 71 ps at SS, against 37.8 ps
in run 06, the last clock report on record, on tools that repeat the
earlier RTL's synthesis and placement; its cause was not traced
(runs/26_reset_mend_release.rst).

Release 1.2.1 is placed and routed afresh rather than made as an ECO on
1.1.1, because the ECO's netlist comparison cannot prove `s_axis_tready`
unchanged on the mended base (doc/plan.rst section 13.2). It keeps 1.2's
pins, outline and M8 and M9 straps (`[frozen]`). As a new run it is not
held to the ECO's own targets (no 1.1 cell moved, at most 2,800 cells
added), which 1.2 met in run 20. The
ECO's stages stay in eco/saturation/eco_layout.mk, outside the build and
CI, and run at design commit 3638f03.

Still open for the grade from run 25: its LEF differs from 1.2's by the
obstruction on the SLVT implant layers (`make grade-lef-compare` fails),
and its sign-off is open on the locked bench's `workload` run at 813.80 ps.
The grade is not claimed as a power drop-in (doc/integration.rst section
10). Builds at other thread counts than 8 (1.x) and 6 (grade) were not run.

Known limitations: the table macro has a typical-only Liberty, so paths
through the tables and the IR drop (3 mW per table assumed, 3.34 mW in the
grade) are estimates. Its GDS cell is empty. The kit has no LVS deck, so the
sign-off traces metal to pins, and the DRC deck runs on 36 of 162 windows.
The timing models' earliest clock-to-output is their latest one. The
sign-off mutation run reports two survivors that cannot change a port
(tb/README.rst, section 6). The project's clock gate check catches the
first (`!freeze` stuck at 1 in a lane's clock gate enable), and the
argument for the second stands. The sign-off timing does not trace through
a flip-flop's clear, so the reset pins' paths to the stream ports are
reported by `make reset-ports` (integration notes section 4). The reset
skew simulation models no metastability, and it leaves out a core reset
falling just before an edge at which a word is offered, where the host and
the block can differ by the specification (interface section 5.1). Release
1.2's threshold swap stage looks cells up by name and misses those whose
names hold brackets; it is kept so that 1.2 builds the same database, and
the grade uses a lookup without that gap. The 1.1 database that build/
made from c392d29 to 3638f03 is not run 16's (VDD drop 2.886 %, setup at SS
+21.0 ps in run 20): the machine's tools changed after run 16, and the port
register trunks are ordered by name since c392d29.

## Tools and commands

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with its slang front end, Verilator,
Icarus Verilog and Python 3 with pytest. A release is signed off only by
SIGNOFF PASS from `signoff run` on each of its configurations in signoff/.

The test command is `make ci`. It runs the model tests, the unit checks, the
sign-off function checks, the clock gate check, the flow through global
placement with `signoff run --early` on the placed database, the scan shift
simulation, the reset skew simulation and the own checks on their bad
inputs, and ends with a line of passed and failed counts, and runs the
grade's lock and design checks, synthesis, floorplan check and flow through
global placement with its early sign-off beside the 1.x steps. From a
clean clone of 130355c through .ci/run with an empty HOME it took 997 s (25
steps passing), beside release 1.2.1's flow at 8 threads.

`make signoff` builds release 1.1.1 from the RTL to the GDS, release 1.2.1
beside it (`make saturation-final`: the patches of eco/saturation/ applied
to a copy under build/eco/saturation/, then release 1.1's flow, build
variant `saturation`), and the 1,228.8 MHz grade (`make grade`, build
variant `grade`), and runs the sign-off of each with the own checks
(tests/README.rst).
`make views` writes the hand-off views of all three into build/views
(the grade's LEF comparison with 1.2's fails, see above), and
`make views-compare` checks them against the flat block (doc/integration.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.1.1, one module per file |
| tb/ | self-checking testbench and the table macro's simulation model (tb/README.rst) |
| model/ | bit-exact Python reference model and the case generator |
| tests/ | golden cases (generated), unit checks, scan shift, four-state, clock gate and reset skew simulations; the own checks and their bad inputs are in tests/README.rst |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration, hooks and the project's own stages (scan stitching, shift hold repair, route ECO, views) |
| eco/saturation/ | patches and flow settings of the saturation count (release 1.2.1), and the stages of release 1.2's ECO outside the build (eco_layout.mk) |
| grade/ | settings, targets and design file of the 1,228.8 MHz grade (release 1.3), and its step 1 measurement scripts |
| scripts/ | CI driver, floorplan, placement, SLVT and clock checks, pictures, views |
| signoff/ | sign-off configurations of 1.1.1 (embarras_lin.toml), 1.2.1 (embarras_lin_saturation.toml) and the grade (embarras_lin_1228.toml), locked limits, pending items |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table, run records with pictures and the recorded sign-off figures (runs/signoff.csv) |
