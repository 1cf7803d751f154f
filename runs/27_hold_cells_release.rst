.. ===========================================================================
.. 27_hold_cells_release.rst : release run with HB hold cells and slew repair
.. ===========================================================================

====================================================================
Run 27: release run of 1.1.1, 1.2.1 and 1.3.1 with hold cells
====================================================================

1. Cause
========

Run 26 left three items open on the mended releases (runs/26_reset_mend_release.rst):

* five pins over the 320 ps slew limit at SS in 1.1.1 and one in the grade,
  all after the second detailed route;
* 1,749, 1,655 and 1,843 hold buffers, against the target of 1,500;
* the locked bench's ``workload`` run failing on the netlists of 1.1.1 and
  1.2.1, which also stopped ``power`` and ``ir``.

The tree stage inserted most of the hold buffers: 1,454 BUFx2 on 715
endpoints in 1.1.1, about two a endpoint. The platform's list of barred
cells names every ``*xp*`` cell and with them the HB delay cells, and
``repair_timing -hold`` inserts the buffer with the most hold delay per area
of those it may use. The slew misses lay on nets that the global route's
repair had judged on estimates.

2. Changes
==========

The changes are given in the following table.

=======  ===================================================================
Commit   Change
=======  ===================================================================
82a0d98  The route ECO runs ``repair_design`` on the extracted route (10 %
         slew and capacitance margins), after its sizing passes and ahead
         of its buffering and hold repairs. On 1.1.1's database of run 26
         it took the pins over the limit from 5 to 0 at that step.
ebc69f2  ``make eco-source`` takes a lock (flock). The first start of
         ``make signoff`` at 82a0d98 stopped at once, since the 1.2.1 and
         grade lanes, which now run side by side, each made the patched
         copy in the same scratch folder.
01143d4  Every hold repair opens the RVT HB cells for its own call
         (``hold_repair`` in flow/supply_pins.tcl), and the tree stage
         repairs setup and then hold in two calls. On 1.1.1's placement the
         tree stage alone, run from 3_place.odb in a variant folder before
         the release run, inserted 788 cells in place of 1,454 on the same
         715 endpoints, at the same worst slack (setup +10.2 ps at SS, hold
         +7.9 ps at FF, estimates). A second start of ``make signoff`` at
         ebc69f2 was stopped after 12 minutes for this change.
8557938  signoff/pending lists the workload run on the netlists of 1.1.1
         and 1.2.1, and their ``power`` and ``ir`` take the workload run
         with seed 3 (section 5). No build input changes.
=======  ===================================================================

The message of 01143d4 names HB1xp67; the cell that the repair takes is
HB4xp67, as the databases show.

3. Run
======

A clean clone of 01143d4 (``rel27``, beside the lock folder) ran ``make
signoff NUM_CORES=5 GRADE_CORES=5`` with build/ empty from 13:16, the three
lanes side by side at five threads each. It ended after 12,626 s with
status 2:

.. code-block:: text

   SIGNOFF FAIL embarras_lin (not signed off): 25 passed; failed: gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL embarras_lin_saturation (not signed off): 26 passed; failed: gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embarras_lin_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The placements of all three are run 26's (3_place.odb MD5 96656a9f,
73b8acaa and 7d16e88d), so the changes act from the tree stage on. The
clone was then moved to 8557938, which changes files of signoff/ alone, and
the sign-off of 1.1.1 and 1.2.1 was run again on the same databases:

.. code-block:: text

   SIGNOFF OPEN embarras_lin (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN embarras_lin_saturation (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record

Each detailed route took 59 to 67 minutes at five threads and 15.8 to 16.5
GB, three at once. ``make views views-compare`` then wrote the views of all
three in the clone.

4. Results
==========

The figures of the three releases are given in the following table (sign-off
reports, own checks' logs).

==================================  ===============  ===============  ===============
Figure                              1.1.1            1.2.1            1.3.1
==================================  ===============  ===============  ===============
verdict                             OPEN (gatesim)   OPEN (gatesim)   PASS
synthesized cells                   44,105           44,425           44,425
placed cells                        46,168           46,928           48,686
placed area, cells                  6,926.5 um2      7,022.1 um2      7,173.5 um2
setup, func, SS / TT / FF           +16.3 / +250.9   +11.6 / +244.9   +16.0 / +166.2
                                    / +298.9 ps      / +293.9 ps      / +213.4 ps
setup, shift, SS                    +45.6 ps         +45.7 ps         +47.1 ps
hold, func, SS / TT / FF            +20.8 / +13.0    +21.9 / +13.9    +21.7 / +15.0
                                    / +3.8 ps        / +6.8 ps        / +7.6 ps
port register window, SS            38.77 ps         37.48 ps         34.34 ps
slew, SS                            0 pins over      0 pins over      0 pins over
power at TT (workload)              97.55 mW         97.90 mW         109.14 mW
IR drop, VDD / VSS                  2.707 / 2.631 %  2.384 / 2.631 %  1.663 / 2.109 %
hold buffers (target 1,500)         870              852              847
SLVT share                          0.00 %           0.08 %           9.30 %
scan chains                         494 to 495       502 to 503       502 to 503
reset pins to stream ports, SS      307.6 ps         280.7 ps         279.7 ps
==================================  ===============  ===============  ===============

``[frozen]`` of 1.2.1 passes against 1.1.1 (6 of 6 items), and the grade's
goals pass, hold at FF among them (+7.6 ps against at least +6 ps). The
own checks read ``SCAN PASS``, ``FOURSTATE PASS``, ``CLOCK GATE PASS 5
runs`` and every floorplan target met on all three, and ``LATENCY PASS 4
cycles`` on the grade. ``make reset-ports`` (its limit 1,250 ps) was run
in the clone after the sign-off, and the table gives its longest path.

The hold buffers by class are given in the following table
(``make hold-buffers``), with run 26's figures in parentheses.

=====================  ===============  ===============  ===============
Class                  1.1.1            1.2.1            1.3.1
=====================  ===============  ===============  ===============
table inputs           1 (1)            0 (0)            1 (2)
scan data (SI)         11 (14)          21 (33)          20 (21)
port registers (D)     368 (798)        368 (774)        368 (1,081)
other                  490 (936)        453 (835)        377 (656)
mixed                  0 (0)            10 (13)          81 (83)
total                  870 (1,749)      852 (1,655)      847 (1,843)
=====================  ===============  ===============  ===============

Every port register now takes a single cell. The tree stage's databases
hold 788, 733 and 771 of them; the shift hold stage, the global route and
the route ECO add the rest. The cell is HB4xp67_ASAP7_75t_R.

The route ECO found 5 pins over the slew limit on 1.1.1's extracted route
and left none (15 cells changed), none on 1.2.1 (1 cell resized) and none
on the grade, where it buffered three nets inside the 10 % margin:

.. code-block:: text

   route_eco: func slew repair: 5 pins over the limit before, 0 after, at a margin of 10 %
   route_eco: 15 cells changed, detailed route again

On the grade the ECO's buffering pass, which runs when setup stays under
zero after sizing, began at -2.4 ps on the extracted route and ended at
-21.3 ps on its own estimates for the changed nets. After the second route
the grade's threshold swap stage read -3.2 ps and swapped two cells to
+16.0 ps. 1.1.1 loses 3.9 ps of setup at SS against run 26 (+16.3 against
+20.2 ps) and 0.5 ps of hold at FF (+3.8 against +4.3 ps).

The clk tree is run 26's: 71.7, 70.6 and 66.2 ps from the earliest to the
latest register at SS. The earliest are port registers, which lead the
mean by design, and the latest launch ``dout``. The rise of the hold
buffers from run 20's 1,396 to run 26's 1,749 was not traced further.

The picture (27_hold_cells_release.png, scripts/layout_png.py ``groups``)
shows 1.1.1's final database: tables dark, lanes blue and green, transmit
pipe orange, M8 and M9 straps as outlines.

5. The workload run on the netlists
===================================

The locked bench's ``workload`` run of seed 1 fails on the synthesized and
final netlists of 1.1.1 and 1.2.1 and passes on their RTL:

.. code-block:: text

   RTL:     test workload seed 1: 18421 cycles, 219 commands, 18802 host checks, 310853 model checks
   netlist: test workload seed 1: 18412 cycles, 232 commands, 18811 host checks, 310700 model checks
   netlist: MISMATCH at 16633.149 ns: count to sample latency -1, expected 4

The latency line is the run's only MISMATCH, and the four starts of the
sign-off (three random, all ones) give the same figures, so the run does not
depend on the netlist's initial state. A passive monitor that only prints
the stream ports at each ``cfg_clk`` edge, bound into the bench, was built
into run 26's synthesized netlist with the sign-off's own build command
(build.log.cmd); the run then took 219 commands and 18,421 cycles, the
RTL's, and passed. Verilator 5.046 draws ``$urandom`` from one generator per
thread, not one per process as IEEE 1800-2023 section 18.14 asks, so the
values that each bench process draws follow the order in which the
simulator runs the processes that wake at one edge. That order differs
between the RTL and netlist builds, and with another random course the
adapted table leaves the marked sample above the bench's fixed threshold of
-31,000.

The run of seeds 2 to 6 passes on 1.1.1's final netlist, seeds 2, 3 and 4
on 1.2.1's, and seeds 1, 3 and 4 on the grade's (seed 2 fails there). The
rows of signoff/pending name the four failing items; ``power`` and ``ir``
of 1.1.1 and 1.2.1 take the workload run with seed 3. The grade keeps seed
1.

6. Open
=======

* ``gatesim`` of 1.1.1 and 1.2.1 on the locked bench's ``workload`` run
  (signoff/pending). Its mark detection needs its owner's fix, as for the
  grade in run 25.
* The power and drop of 1.1.1 and 1.2.1 come from the seed 3 run, the
  grade's from seed 1.
* Hold at FF in 1.1.1 is +3.8 ps, under the 4 to 6 ps that flat timing at
  a chip top can take from a block (``signoff help closing``).
* The views written in the clone were not compared with the signed-off
  releases' views, and no views table was made for them.
* Builds at other thread counts than five were not run.
