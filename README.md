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
doc/plan.rst section 13 and the core reset's registered term at
`s_axis_tready` (plan section 4.2); their layouts' build inputs are those
of e3bf5bb. Every run is listed in runs/README.rst. Release 1.2 was first
signed off by run 19's run B (design commit 72363bf, documents commit
6144fb5), whose 1.1 stage a clean build did not repeat; run 20 replaces it.

| Release | Design commit | Documents commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 8e4f49b | ce483b7 | run 11 (runs/11_release.rst) | SIGNOFF PASS, every own check passing |
| 1.1 | 30b2bae | 24e3b82 | run 16 (runs/16_port_clocks_release.rst) | SIGNOFF PASS, every own check passing |
| 1.2 | c392d29 | 573aeb7 | run 20 (runs/20_deterministic_release.rst), two clean clones with the same result | SIGNOFF PASS for embarras_lin and embarras_lin_saturation, every own check passing |
| 1.3 (1,228.8 MHz grade) | 3638f03 | e6da950 | run 25 (runs/25_grade_release.rst) | SIGNOFF OPEN for embarras_lin_1228 on the locked bench's items in signoff/pending, `[frozen]` passing; 1.1 and 1.2 SIGNOFF PASS again in the same run |
| 1.3.1 (grade, reset mend) | 01143d4 | e979d59 | run 27 (runs/27_hold_cells_release.rst) | SIGNOFF PASS for embarras_lin_1228, every own check passing; `s_axis_tready` still fell with `rst_n` |
| 1.1.1, 1.2.1 and 1.3.1 (registered ready) | 477aed9 | 26b31fa | run 29 (runs/29_corrected_bench_release.rst) | SIGNOFF PASS for embarras_lin, embarras_lin_saturation and embarras_lin_1228, every own check passing |

## Targets and results

Each target is given in the following table with the figures of the
releases from release run 29 (design commit 477aed9,
runs/29_corrected_bench_release.rst), whose limits are the grade's where
they differ. The block is flat, so its timing is the flat timing. The
figures of the releases before are in their run records (1.1 run 16, 1.2
run 20, 1.3 run 25, 1.1.1 to 1.3.1 at 01143d4 run 27).

| Target | Limit | 1.1.1 | 1.2.1 | 1.3.1 grade | Source |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C) / TT / FF, 5 % OCV, 27 ps uncertainty, 904.22 ps (grade 813.80 ps) | slack >= 0 | func +22.3 / +238.4 / +292.3 ps, shift +77.8 ps at SS | func +16.5 / +227.3 / +289.7 ps, shift +71.1 ps at SS | func +19.0 / +164.7 / +211.6 ps, shift +33.7 ps at SS | sign-off `slack`  |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +20.7 / +11.5 / +4.1 ps (+4.0 ps in shift) | +21.2 / +13.4 / +6.7 ps | +22.7 / +15.4 / +8.3 ps (goal at least +6 ps at FF) | sign-off `slack`  |
| Port register window at SS | at most 45.2 ps (grade 40.69 ps) | 42.22 ps | 24.67 ps | 31.01 ps | sign-off `clocks`  |
| Slew at SS | at most 320 ps | no pin over | no pin over | no pin over | sign-off `electrical`  |
| Throughput, count in to sample out, transmit bus latency | 8 samples per cycle, at most 10 cycles, exactly 2 cycles | 8.000, 4, 2 | 8.000, 4, 2 | 8.000, 4, 2 | bench `workload`, on the RTL and both netlists  |
| SLVT share of cells | at most 25 % | 0.28 % | 0.00 % | 8.85 % | scripts/check_vt.tcl on the final database  |
| Starting utilization | 53 % | 52.60 % | 52.96 % | 52.96 % | scripts/check_floorplan.tcl, all floorplan targets met  |
| Outline | 2:1 rectangle | 179.82 x 89.91 um die (16,168 um2) | same; ports, pins, order, outline, M8 and M9 `frozen` against 1.1.1 | same; ports, pins, order, outline and M9 `frozen` against 1.2 | sign-off `goals`, `frozen`  |
| Static IR drop per rail, 3 mW per table (grade 3.34 mW) | 3 % | VDD 2.378 %, VSS 2.631 % | VDD 2.193 %, VSS 2.861 % | VDD 1.663 %, VSS 2.109 % | sign-off `ir`  |
| Standard cells | planned 44,450 at synthesis, ceiling 90,000 | 44,131 synthesized, 41,191 logic, 46,183 placed | 44,382 synthesized, 41,384 logic, 46,748 placed | 44,382 synthesized, 48,510 placed | sign-off `size`, `placement`  |
| Hold buffers | at most 1,500 | 641 | 807 | 826 | scripts/hold_buffers.tcl  |
| Table macros | eight 64x64 1R1W | eight `fakeregfile_64x64`, 1,872.6 um2 | same | same | sign-off `goals`  |
| DRC, LVS | clean | no marker judged, LVS clean, 0 router violations | same | same | sign-off `drc`, `lvs`, `routing`  |
| Power at TT, bench `workload` | reported | 97.36 mW (72.8 mW in the tables) | 97.73 mW | 109.15 mW | sign-off `power`  |

## What is closed and what is open

The RTL at HEAD carries the reset mend of doc/plan.rst section 13: no
register of the configuration domain takes a reset pin's asynchronous fall
as data, so a reset near a `cfg_clk` edge no longer hangs the configuration
port or runs a partly loaded command. A core reset reaches `s_axis_tready`
only from a register, so the port falls after the first or second
`cfg_clk` edge after `rst_n` falls, and a host that samples it through a
board path agrees with the block on every word (interface section 5.1).
Only `cfg_rst_n`, the stream interfaces' own reset, drops the ports at
once. tests/reset_skew passes on this RTL and fails on the RTL before each
change. The interface specification and integration notes describe this
design.

Release run 29 built the three releases from a clean clone of 477aed9
(runs/29_corrected_bench_release.rst), and all three are signed off:

* **1.1.1** (embarras_lin): SIGNOFF PASS, 28 checks passing.
* **1.2.1** (embarras_lin_saturation): SIGNOFF PASS, 29 checks passing,
  with `[frozen]` passing against 1.1.1.
* **1.3.1** (embarras_lin_1228): SIGNOFF PASS, 29 checks passing, with
  `[frozen]` passing against 1.2 and its goals met (hold at FF +8.3 ps).

signoff/pending holds no row. Every own check passes on all three: scan
shift, four-state, clock gate (every bench run passing), floorplan,
SLVT share, hold buffers (641, 807 and 826), the grade's latency, the reset
port paths (`rst_n` reaches no output; `cfg_rst_n` at most 292.1 ps) and the
views, written and checked against the flat block, with the grade's LEF
equal to 1.2.1's line for line (`make grade-lef-compare`).

Still open: hold at FF is +4.1 ps in 1.1.1 (+4.0 ps in shift), under the 4
to 6 ps that flat timing at a chip top can take from a block. The views of
run 29 were written in its clone and checked against the flat block (`make
views views-compare`); they are not compared with the views of earlier
releases. Run 29 built all three at five threads a lane; builds at other
thread counts were not run. Release 1.3.1 at 01143d4 (run 27) and every
earlier release drop `s_axis_tready` with `rst_n` at any point of a
`cfg_clk` cycle, where a host can lose a word. Releases 1.1 and 1.2 (run
20) and the grade 1.3 (run 25) were signed off before the reset mend as
well, and their configuration port can also hang, until `cfg_rst_n`, on a
core reset that falls within a few hundred picoseconds of a `cfg_clk` edge
while a command executes, and a configuration reset in mid-packet can
execute a command whose word loaded only in part.

Release 1.2.1 is placed and routed afresh rather than made as an ECO on
1.1.1, because the ECO's netlist comparison cannot prove `s_axis_tready`
unchanged on the mended base (doc/plan.rst section 13.2). It keeps 1.2's
pins, outline and M8 and M9 straps (`[frozen]`). As a new run it is not
held to the ECO's own targets (no 1.1 cell moved, at most 2,800 cells
added), which 1.2 met in run 20. The ECO's stages stay in
eco/saturation/eco_layout.mk, outside the build and CI, and run at design
commit 3638f03. The grade is not claimed as a power drop-in
(doc/integration.rst section 10).

Known limitations: the table macro has a typical-only Liberty, so paths
through the tables and the IR drop (3 mW per table assumed, 3.34 mW in the
grade) are estimates. Its GDS cell is empty. The kit has no LVS deck, so the
sign-off traces metal to pins, and the DRC deck runs on 36 of 162 windows.
The timing models' earliest clock-to-output is their latest one. The
sign-off mutation runs of run 29 reported two survivors that cannot change
a port (tb/README.rst, section 6). The project's clock gate check catches the
first (`!freeze` stuck at 1 in a lane's clock gate enable), and the
argument for the second stands. The sign-off timing does not trace through
a flip-flop's clear, so `make reset-ports` reports the paths from
`cfg_rst_n` to the stream ports and checks that `rst_n` reaches no output
(integration notes section 4). The reset skew simulation models no
metastability and no delay in logic or clock paths. Release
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
clean clone of 477aed9 through .ci/run with an empty HOME it took 918 s (27
steps passing), beside `make views` at 3 threads.

`make signoff` builds release 1.1.1 from the RTL to the GDS, release 1.2.1
beside it (`make saturation-final`: the patches of eco/saturation/ applied
to a copy under build/eco/saturation/, then release 1.1's flow, build
variant `saturation`), and the 1,228.8 MHz grade (`make grade`, build
variant `grade`), the three side by side, and runs the sign-off of each
with the own checks (tests/README.rst). Run 29 ran it as `make signoff
NUM_CORES=5 GRADE_CORES=5` in 13,140 s.
`make views` writes the hand-off views of all three into build/views,
with the grade's LEF compared with 1.2.1's, and `make views-compare` checks
them against the flat block (doc/integration.rst).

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
