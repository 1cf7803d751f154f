.. ===========================================================================
.. 06_first_route.rst : clock tree, routing and the first whole sign-off
.. ===========================================================================

==================================================
Run 06: clock tree, routing and first sign-off
==================================================

1. Run
======

The detailed placement of run 05 was taken through the clock tree, global
and detailed routing, fill, the final report and the GDS with the settings
of flow/backend.mk, in a variant of its own (``FLOW_VARIANT=backend``,
NUM_CORES = 8, ``SKIP_REPORT_METRICS=1`` on the command line). Each stage
was started by its ORFS ``do-`` target, so that placement was not rebuilt.
The whole sign-off then ran on the result, from a copy of
signoff/embarras_lin.toml whose [files] name this variant.

The stage times are given in the following table.

=====================  ===========  =============================================
Stage                  Elapsed      Notes
=====================  ===========  =============================================
Clock tree and repair  5 min 39 s   3,368 hold buffers, 23 setup endpoints fixed
Global route           10 min 54 s  no overflow, 307 hold buffers
Detailed route         92 min 34 s  13,195 violations after the first pass, 0
                                    after the seventh, 17 GB peak
Fill, report, GDS      about 5 min
=====================  ===========  =============================================

2. Clock tree
=============

The 16 table clock pins are taken off ``clk`` before the tree is built
(flow/cts_pre.tcl), so that the tree builder does not balance them apart
from the registers. After the tree, flow/cts_post.tcl hangs each table on a
BUFx8 of its own, fed from the ``clk`` tree net whose arrival best meets a
target 50 ps ahead of the register mean, and corrects the choice from the
placed result. A first try searched 40 um with a
fixed 20 ps for the buffer, and the tables then arrived 14 to 32 ps after
the register mean at SS. This run searched 80 um and made one correction.
The first try also repaired hold with a 10 ps margin, which took 4,974 hold
buffers, with the worst endpoints at scan inputs (SI). At 5 ps it took 3,368.

The routed clock figures of scripts/clock_report.tcl are given in the
following table, in ps, with the arrival taken midway between early and
late.

=============================  ===========  ===========
Figure                         SS           FF
=============================  ===========  ===========
clk register mean arrival      251.5        146.0
clk skew, 7,675 registers      37.8         37.6
cfg_clk skew, 210 registers    9.6          7.4
Worst port register offset     18.5 (dout)  22.6 (all)
Table clock lead, least        37.7         23.7
Table clock lead, mean         46.3         28.8
Table clock lead, most         62.4         34.5
=============================  ===========  ===========

Port register offset is the largest distance of a port register from the
mean of all registers of its clock.

3. Routing
==========

Global routing closed without overflow. Use was 35 % on M2, 37 % on M3 and
under 15 % above, over 329,063 um of wire::

    M2              349361        123933           35.47%             0 /  0 /  0
    M3              500142        184748           36.94%             0 /  0 /  0
    Total          2199535        430767           19.58%             0 /  0 /  0

The timing after the repair at global route, over both corners, was::

    worst slack max 1.45
    worst slack min 4.46

Detailed routing ended clean (``Number of violations = 0``). The first two
passes took about 20 minutes each.

The figures at each stage are given in the following table. Slack is the
worst over SS and FF from the flow's own estimate, with the SDC read again
after the tree.

=================================  ==============  ==============
Figure                             Clock tree      Global route
=================================  ==============  ==============
Setup WNS                          +7.76 ps        +1.45 ps
Setup TNS                          0               0
Hold WNS                           +4.84 ps        +4.46 ps
Overflow                           --              0
Design area                        --              8,975 um2 (60 %)
=================================  ==============  ==============

4. Sign-off
===========

The whole sign-off ran from build/backend/embarras_lin.toml, a copy of
signoff/embarras_lin.toml whose [files] name this variant, with
``signoff run build/backend/embarras_lin.toml -j 7 --out
build/backend/signoff``, in 21 minutes. It ended in SIGNOFF FAIL, and its
results are given in the following table. A FAIL whose only item is a row of
signoff/pending under which nothing fails any more is marked as clean.

===========  ===========  =====================================================
Check        Result       Figure or cause
===========  ===========  =====================================================
lock         PASS
design       PASS
bench        PASS         16 of 16 runs
coverage     PASS
size         PASS         41,436 cells of 100,000
equiv        clean        only the pending row fails
crossings    clean        only the pending row fails
structure    clean        only the pending row fails
placement    clean        only the pending row fails
macros       clean        only the pending row fails
grid         clean        only the pending row fails
antenna      clean        only the pending row fails (no rules in the kit)
lvs          clean        only the pending row fails
power        clean        only the pending row fails
parasitics   clean        only the pending row fails
corners      clean        only the pending row fails
clocks       clean        only the pending row fails
sdc          clean        only the pending row fails
constrained  clean        only the pending row fails
exceptions   clean        only the pending row fails
routing      clean        only the pending row fails, 0 router markers
ir           clean        only the pending row fails, 17.4 mV (2.49 %)
gatesim      clean        only the pending row fails
rtl          clean        only the pending row fails
goals        clean        only the pending row fails
mutants      PASS
slack        OPEN         func meets everywhere, shift misses (section 5)
electrical   OPEN         7,901 scan enable pins over the slew limit, 24 scan
                          ports without a buffer
drc          OPEN         68 markers of M6.W.2 (M6 wider than 640 nm)
record       OPEN         no row in runs/signoff.csv
===========  ===========  =====================================================

In the functional mode, sign-off timing from extracted parasitics is given
in the following table.

======  ============  ============
Corner  Setup WNS     Hold WNS
======  ============  ============
SS      +19.8 ps      +7.0 ps
TT      +244.0 ps     +2.6 ps
FF      +300.1 ps     +0.3 ps
======  ============  ============

Sign-off measured a clk latency of 251.5 ps, a skew of 37.8 ps, a clock pin
slew of 35.5 ps and a port register skew of 21.6 ps, and a power of
97.4 mW on the workload.

The worst setup path at SS is a crossing bound of one clk period from
``u_cfg_handshake.command_phase[0]`` to ``u_core_control.result_data``. The
FF hold slack of 0.3 ps leaves nothing of the 5 ps repair margin.

Of the project's own checks, the scan shift simulation (tests/scan/run.sh on
6_final.odb) passed on all 16 chains of 492 or 493 flops, and
scripts/clock_report.tcl ran at both corners (section 2). It exits with an
error on 3_place.odb, which has no tree. The floorplan check was not run
again on this database.

5. Faults found
===============

``scan_en`` was never buffered. It is held by case analysis, so the resizer
skipped it in placement, and it reached global routing as one net of 7,882
pins::

    [WARNING GRT-0281] Net scan_en has a large fanout of 7882 terminals.

Sign-off then found its slew 229 ns at SS against 0.32 ns, and 24 scan ports
that meet logic with no buffer, because the chains were stitched after the
port buffers went in. flow/cts_pre.tcl now lifts the case analysis, puts a
BUFx4 at every scan port that meets anything but a buffer, and lets
``repair_design`` build the fan-out. On 3_place.odb this gave 123 buffers
on the ``scan_en`` and ``scan_mode`` nets and left every scan port on a
buffer. It has not yet been carried through routing.

In the shift mode three groups miss at every corner, as in the following
table, with the worst figure at SS.

==============  ===========  ===================================================
Item            Worst        Path
==============  ===========  ===================================================
hold            -109 ps      ``command_word`` (cfg_clk) to ``write_word`` D
                             (clk), 137 to 489 endpoints
removal         -34 ps       ``rst_n`` to the core reset synchronizer
output setup    -571 ps      ``rst_n`` to ``s_axis_tready``, through the reset
                             bypass
==============  ===========  ===================================================

In shift.sdc the two clocks are timed together, and the cfg_clk tree is
about 145 ps shorter than the clk tree (107 ps against 251 ps at SS), so
every path from the configuration registers into the core misses hold. The
cfg_clk tree must be delayed to the clk latency, or these paths repaired in
the shift mode. The output path is combinational from one port to another,
with 5 ns of input and 5 ns of output budget in a 10 ns period, so it needs
a constraint decision rather than a layout fix.

The 68 DRC markers are M6 shapes taller than 640 nm, at points such as
(102.06, 6.48) and (42.66, 44.28). The router reports none, so they are most
likely in the grid's M6 straps or via landings, and have not been traced.

The flow's own drop analysis at the final report, at 0.63 V and with the
flow's default activity, gave 78.5 mV (12.5 %) on VDD and 51.9 mV (8.2 %) on
VSS, against 16.2 mV for the placed database of run 05. Sign-off's own
analysis on the workload gave 17.4 mV (2.49 %), inside the limit.

6. Not checked
==============

This run was routed with the earlier cts_pre.tcl (no scan port buffers) and
a cts_post.tcl that corrected the table clock source once instead of twice.
Neither current version has been carried through routing. The shift mode was
timed only by sign-off, because the flow reads constraints/func.sdc alone.
Table timing rests on the typical-only table Liberty and is an estimate.

7. Shift constraints and the recorded run
=========================================

In test mode ``rst_n`` reaches ``s_axis_tready`` through the synchronizer
bypass, and the tester holds both resets inactive while the chains shift,
so constraints/shift.sdc now holds them at 1 by case analysis. That removes
the output setup and removal misses. The hold misses were the command
crossing, which shift.sdc timed as a synchronous path because it relates the
two shift clocks. In shift mode the crossing now keeps its bound of one clk
period with no hold check, as in func.sdc, since the functional loads select
scan data or are synchronizer stages outside the chains. The cfg_clk tree
was left as it is.

The whole sign-off then ran again on the same database with ``--record``
(19 min on 8 threads) and wrote runs/signoff.csv. The shift figures before
and after the change are given in the following table, at SS.

=======================  ==========================  ==========================
Item                     Before                      After
=======================  ==========================  ==========================
Output setup, shift      -571 ps (2 endpoints)       met
Removal, shift           -34 ps (4 endpoints)        met
Hold, shift              -109 ps (137 endpoints)     -58 ps (12 endpoints)
Setup, shift             met                         +23.6 ps
=======================  ==========================  ==========================

The 12 hold misses left are the chain inputs, from ``scan_in`` to the first
scan data pin of each chain, which have no port buffer in this database.
The recorded run also failed crossings and exceptions on the configuration:
the shift-mode crossing entry for the resets matched nothing once they were
held by case analysis, and one comment stood above four exceptions. The entry
is removed and each exception has its own reason. Both checks were run again
afterwards on the same database (see runs/README.rst).

A query of the routed database after the run traced the M6.W.2 markers.
The grid's stacked vias from M5 to M8 leave M6 shapes as tall as their via
arrays, 14 cuts high under the 1.6 um M8 straps::

    tall M6 shapes: 1104
      wire h=1.536 : 362
      VIA56_14_1_114_114 h=1.536 : 362
      via6_7_120_1600_14_1_114_114 h=1.514 : 362

The stack must be limited to a via array whose M6 landing stays within
640 nm, for example by a row limit on that ``add_pdn_connect`` in
flow/pdn.tcl. That change has not been made or routed.
