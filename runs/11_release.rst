.. ===========================================================================
.. 11_release.rst : release run, SIGNOFF PASS
.. ===========================================================================

=================================
Run 11: release run, SIGNOFF PASS
=================================

1. Run
======

``make signoff NUM_CORES=8`` on a clean clone of 8e4f49b with an empty
build folder, in one piece: 77 min 20 s, ending with SIGNOFF PASS and exit
status 0. The own checks passed: scan shift through all 16 chains (492 to
493 flops each), the clock report at SS and FF, the floorplan check (all
targets met, starting utilization 52.85 %), the SLVT share (0.00 % of
49,402 cells) and the four-state check (400 cycles, no control output
unknown). runs/signoff.csv holds the figures that this run recorded.

A first attempt, on a clean clone of 7bc08a6, stopped after 17 min 48 s in
the global route stage's hold repair:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_lane\[6\].u_lane.u_adapt.loop_acc2\[1\]$_SDFF_PP0_/QN'.

The only load of that net was hold11733, a shift hold buffer marked
do-not-touch (read from 4_cts.odb of the attempt). 8e4f49b stops marking
the cells of the shift hold stage and the ECO do-not-touch; nothing else
changed between the two clones.

2. Stage times and flow figures
===============================

Synthesis 1 min 23 s, global placement 2 min 59 s, clock tree 3 min 12 s,
global route 4 min 23 s, first detailed route 20 min 59 s, second detailed
route (after the ECO) 20 min 42 s, final report 2 min 24 s; the sign-off
run about 10 min.

The figures of the flow's own logs are given in the following table, in ps
(SS / FF).

========================================  ================  ==================
Stage                                     Setup             Hold
========================================  ================  ==================
Clock tree repair (3,803 hold buffers)    +12.6 / +308.9    +10.0 / +7.9
Shift hold repair, before                 +32.0 / +457.4    -41.2 / -23.6
Shift hold repair, after (632 cells)      +32.0 / +457.4    +13.3 / +10.0
Functional timing after it                +12.6 / +310.5    +13.3 / +10.0
Global route (149 hold buffers)           +9.7 (both)       +8.0 (both)
Extracted detailed route, func            +24.4 / +308.8    +12.4 / +3.6
Extracted detailed route, shift           +27.3 / +428.2    +9.5 / +3.6
========================================  ================  ==================

The global route ended without overflow. The ECO's func round found
nothing to repair. Its shift round put 2 buffers in front of the chain
heads (worst head 7.3 ps before, 16.2 ps after, margin 15 ps), so the
flow's detailed-route stage routed the block again (0 violations). The
shift hold stage found 8,870 supply pins open before its ``global_connect``
and none after, the ECO rounds 346 and 4. The scan enable tree has 127
buffers, depth 12 and a worst slew of 146.1 ps; the scan mode tree 4
buffers.

The step from the global route estimate to the extraction took 4.4 ps of
the functional hold at FF (8.0 ps at global route, worst of both corners,
3.6 ps extracted); the repair margin is 8 ps.

3. Sign-off
===========

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ...
   SIGNOFF PASS embarras_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures of this run are given in the following table.

================================  =====================================
Figure                            Value
================================  =====================================
Setup, func, SS / TT / FF         +22.3 / +260.0 / +309.7 ps
Setup, shift, SS / TT / FF        +22.3 / +287.0 / +423.0 ps
Hold, func and shift, SS/TT/FF    +12.3 / +7.9 / +3.0 ps
Static drop, VDD / VSS            2.87 % / 2.63 % (limit 3 %)
DRC markers judged                0 (10,722 in rules that stock blocks
                                  break too, not judged)
Router violations                 0
Cells at synthesis                44,450
Logic cells / placed cells        41,436 / 49,931
Cell area / table area            7,162.7 / 1,872.6 um2
Utilization                       60.6 %
Power at TT (tables)              97.6 mW (72.8 mW)
Clock latency / skew, clk, SS     248.9 ps / 50.8 ps
Throughput, bench ``workload``    8.000 samples per cycle
Latency, count in to sample out   4 cycles
Latency, transmit bus             2 cycles
================================  =====================================

4. Clock report
===============

At SS the clk registers (7,675) arrive between 225.3 and 276.1 ps, mean
248.9 ps, skew 50.8 ps; cfg_clk (210 registers) 102.9 to 112.6 ps, skew
9.7 ps; the 16 table clock pins lead the clk register mean by 37.3 to
61.2 ps (mean 48.5 ps). At FF: clk mean 144.5 ps, skew 43.5 ps; cfg_clk
skew 6.7 ps; table lead 24.5 to 35.4 ps.

5. Hold buffers
===============

scripts/hold_buffers.tcl on 6_final.odb counts 4,569 buffers named holdN
(all BUFx2_ASAP7_75t_R), by the class of the endpoints that their chains
reach:

=====================  =======  ======  =========
Class                  Buffers  Chains  Endpoints
=====================  =======  ======  =========
table inputs                 0       0          0
scan data (SI)           2,521   1,643      1,780
port registers (D)       1,256     736        368
other                      372     346        802
mixed                      420     146         --
total                    4,569   2,871      2,950
=====================  =======  ======  =========

The scan data pins take more than half. Their paths run from one flop's
output to the next flop's SI with no logic of their own, so their hold
rests on the clock skew between neighbours in a chain; stitching the chains
in the order of clock arrival would likely remove most of them. The port
registers (the 256 transmit inputs and the 112 count captures) take hold
buffers because their input budgets count from the mean register arrival; a
hold budget per port group, measured on the built tree, would likely remove
most of those. Neither was tried, and closure did not need it.

Picture: 11_release.png (final database).
