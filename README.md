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

![Detailed placement, run 05](runs/05_table_feed.png)

*Detailed placement of run 05 (tables dark, halos orange, M8 and M9 straps
outlined, M5 pins blue, M7 transmit pins red).*

## Targets and results

The figures come from commit FIGURES_COMMIT and the runs named in the last
column. The block is not signed off: no routed database has passed the
`signoff` command yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5 % OCV, 27 ps uncertainty | 904.22 ps, slack >= 0 | -0.6 ps after detailed placement, on one crossing bound (placement parasitics, ideal clocks) | runs/05_table_feed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +18.7 ps at SS with ideal clocks; FF not yet timed | runs/05_table_feed |
| Throughput | 8 samples per cycle | 8.000 | bench `workload`, sign-off function run |
| Count in to sample out | at most 10 cycles | 4 | bench `workload` |
| Transmit bus latency | exactly 2 cycles | 2 | bench `workload` |
| SLVT share of cells | at most 25 % | 0 % (no SLVT cell needed) | runs/05_table_feed |
| Starting utilization | 53 % | 52.87 % (317 rows) | runs/01_first_synthesis, scripts/check_floorplan.tcl |
| Outline | 2:1 rectangle | 179.82 x 89.91 um die, 175.50 x 85.59 um core | runs/01_first_synthesis |
| Static IR drop per rail, 3 mW per table | 3 % | 2.57 % VDD, 2.90 % VSS (flow estimate, activity 0.1; sign-off not run) | runs/05_table_feed |
| Standard cells (estimate) | about 50,000 | 44,439 at synthesis, with `LMS_FRACTION_BITS` = 8, its largest value | runs/01_first_synthesis |
| Table macros | eight 64x64 1R1W | eight `fakeregfile_64x64`, 1,872.6 um2 | runs/01_first_synthesis |

## What is closed and what is open

Closed, by `signoff run signoff/embarras_lin.toml --only lock,design,bench,coverage,mutants`:
the lock, the design description, all twelve bench runs, coverage (98.8 %
of lines, 97.9 % of branches) and mutants (30 of 30, and 18 of 20 in
control logic; the two survivors are explained in tb/README.rst). `make ci`
passes from a clean clone (12 passed, 0 failed, about 25 minutes on 6
cores). The flow reaches detailed
placement with setup at SS within 1 ps of closure, and `--early` passes the
constraints (sdc, constrained, exceptions) on the placed database. The scan
shift simulation passes through all 16 chains of the placed netlist.

Open: the clock trees, routing, GDS and every check that needs them
(timing at both corners with extracted parasitics, power, IR drop, DRC, LVS,
equivalence, gate-level simulation of the final netlist). Each stands in
signoff/pending with its reason. RTL freeze has not been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and the table macro's simulation model |
| model/ | bit-exact Python reference model and the case generator |
| tests/ | golden cases (generated), unit checks, scan shift simulation |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | CI driver, floorplan and placement checks, pictures |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan, interface specification, design review |
| runs/ | run table and run records with pictures |

## Tools and commands

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog and Python 3 with pytest. Only SIGNOFF PASS from
`signoff run signoff/embarras_lin.toml` signs the block off.

The test command is `make ci`. It runs the model tests, the unit checks, the
sign-off function checks, the flow through global placement with its
checks, `signoff run --early` on the placed database and the scan shift
simulation, and ends with a line of passed and failed counts.

Other targets: `make synth`, `make floorplan`, `make place`, `make flow-ci`,
`make layout-png`.
