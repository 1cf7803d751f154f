.. ===========================================================================
.. 22_grade_layouts.rst : first layouts of the 1,228.8 MHz grade
.. ===========================================================================

================================================
Run 22: first layouts of the 1,228.8 MHz grade
================================================

1. Runs
=======

Four trial layouts of the grade were made in build variants of their own
from commits 2308499 and 446b8bf, at 7 threads (6 for the last), beside each
other. Each started from the grade's synthesis of release 1.2's RTL at
813.80 ps (45,119 cells, the netlist of 904.22 ps). They are given in the
following table.

=======  ===============================  =========================  ======================================
Layout   Settings against the choices     Reached                    Result
         of runs/21_grade_step1.rst
=======  ===============================  =========================  ======================================
a1       1.x grid, global hold margin     final database, GDS        setup +21.1 ps at SS, hold +7.4 ps
         10 ps                                                       at FF (flow's extraction), 1,465
                                                                     hold buffers, SLVT 6.55 %
a2       as a1, hold margin 8 ps          detailed route, stopped    1,371 hold buffers at global route;
                                                                     the grid of 5.4 um was not built
a3       as b, with the best chain        clock tree, stopped        same chain lengths as b
         length per port trunk
b        the plan's choices               global route, stopped      setup +9.1 ps, hold +7.4 ps,
                                                                     1,365 hold buffers, no overflow
=======  ===============================  =========================  ======================================

2. Layout a1
============

After global placement the SLVT swap of flow/loop_vt.tcl took 3,180 cells
(6.8 %) on every path under 20 ps, and one failing endpoint was left, the
scan data pin of ``u_tx_pipe.rank_in_q[200]`` on a path between the two
clocks, which have no common period. The stages after the tree no longer
report it. The tree and its repair then needed 3 buffers for
setup:

.. code-block:: text

   cts_post: slow setup     10.2 ps  hold     18.6 ps
   cts_post: fast setup    195.4 ps  hold     10.0 ps

Global route found 363 setup endpoints under the margin and repaired them
with 252 buffers and 169 sizes (143 of them threshold swaps from R to L),
for +9.28 ps and a hold of +10.04 ps, with no overflow. After the detailed
route the route ECO's extraction read +19.7 ps of setup at SS and +5.0 ps of
hold at FF, and it repaired hold to its 7 ps margin with 18 buffers:

.. code-block:: text

   route_eco: func  before fast setup    200.7 ps  hold      5.0 ps
   route_eco: func  after  fast setup    200.7 ps  hold      7.0 ps
   route_eco: shift: 2 cells new, resized or moved (1 new)

The threshold swap stage on the routed database then found no path under
its 5 ps margin (setup +21.1 ps in func and +26.7 ps in shift at SS, hold
+7.4 ps at FF) and swapped nothing. So timing closes at 813.80 ps with
6.55 % SLVT and no skew, as the step 1 measurement foresaw.

The hold buffers of a1 are given in the following table against the budget
of run 21.

=====================  ======  ======  =======================================
Class                  Budget  a1      Cause of the difference
=====================  ======  ======  =======================================
table inputs           7       0
scan data (SI)         36      32
port registers (D)     768     866     global hold margin 10 ps in a1 (8 in
                                       the plan), trunks 1 and 3 lead by 5
                                       and -1 ps
other                  554     567
mixed                  49      0
total                  1,434   1,465
=====================  ======  ======  =======================================

3. Layouts a2 and a3
====================

Layout a2 took the global hold margin of 8 ps and the 5.4 um M8 grid. The
grid was not built: a stopped run of a1 had written the floorplan again
after flow/pdn.tcl learned its parameters and before grade/config.mk set
them, and the flow's stages follow file dates, so the kept floorplan stood.
grade/grade.mk now empties a grade build folder whose inputs' hash differs
from its stamp. At global route a2 had 1,371 hold buffers (port registers
827), and it was stopped after the detailed route.

The port trunks of a1 and a2 settle with trunk 3 two delay buffers long
and -0.9 ps ahead of the register mean, since one buffer leaves its
earliest register 33.1 ps ahead, 0.1 ps past the cap. Layout a3 kept every
chain length measured and built the one nearest the target lead within the
cap (``PORT_CLOCK_KEEP_BEST``). It chose the same lengths, so the cap and
not the order of the passes sets them, and a3 was stopped after the tree.
The delay buffer step of about 18 ps is what leaves a trunk up to 18 ps
short of its target under the cap.

4. Layout b
===========

Layout b has every choice of the plan (doc/plan.rst, section 12). Its floorplan
holds 16 M8 straps per rail against 8. After global placement 3,215 cells
took SLVT, and the early sign-off passed (``signoff run
signoff/embarras_lin_1228.toml --early``, 5 checks). The trunk leads were
23.4, 7.8, 18.1, 3.6, 12.6, 27.6, 28.2 and 24.3 ps. At global route:

.. code-block:: text

   route_post: worst over both corners
   worst slack max 9.12
   worst slack min 7.43

with no overflow (M2 37.6 %, M3 39.3 %) and 1,365 hold buffers: 22 scan
data, 798 port registers, 544 other and 1 mixed. Its detailed route was
stopped in favour of the release run, which builds the same inputs at the
same 6 threads.

5. Sign-off of layout a1
========================

``signoff run signoff/embarras_lin_1228.toml -D variant=grade_a1`` (3
jobs, no ``--record``) judged a1's final database against the grade's
limits and release 1.2's frozen database:

.. code-block:: text

   SIGNOFF FAIL embarras_lin_1228 (not signed off): 22 passed; failed: bench,
   coverage, mutants, gatesim, size, equiv, goals, record

``frozen``, ``slack``, ``clocks``, ``ir``, ``drc``, ``lvs`` and ``routing``
passed, with setup +21.1 ps, hold +7.7 ps (the hold goal of 6 ps passed),
a port window of 35.97 ps, a drop of 2.920 % on 1.x's grid and 109.26 mW
at TT. ``size``, ``equiv`` and the synthesis part of
``gatesim`` failed because the trial variant held no copy of the
synthesized netlist, and ``record`` because runs/signoff.csv had no row of
the grade yet.

``bench`` failed on its ``workload`` run, and with it ``coverage``,
``mutants`` and the three bench goals, which need that run to pass. The
run's latency detection looks for the first phase 0 sample at or below
-31,000 after the mark, a count step of 5. At 813.80 ps the marked sample
leaves the block 4 cycles after its count as -30,594, since the table and
dither have adapted differently by then, so the run reports a latency of
-1; every one of its 322,228 model checks at 4 cycles passes. The same run
passes at 820 and 800 ps. The bench is locked, so the items are listed in
signoff/pending, and tests/latency (``make grade-latency``) stands in: it
binds a monitor to the unchanged bench and finds the marked sample at 4
cycles, and it fails when told to expect 5.

6. Not run
==========

Layouts a2, a3 and b were not routed to the end, and no trial was built
twice. The IR figure of a1 is on release 1.x's grid.
