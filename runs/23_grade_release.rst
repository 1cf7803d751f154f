.. ===========================================================================
.. 23_grade_release.rst : release run of 1.1, 1.2 and the 1,228.8 MHz grade
.. ===========================================================================

=========================================================
Run 23: release run of 1.1, 1.2 and the 1,228.8 MHz grade
=========================================================

1. Run
======

A clean clone of 446b8bf (``rel23``), beside the lock folder, ran ``make
signoff NUM_CORES=8`` with build/ empty. It built and signed off release
1.1 and then the 1.2 ECO at 8 threads, and beside them the grade at 6
threads (``GRADE_CORES``), whose sign-off run waited for the 1.2 database.
It ended with status 2 after 8,733 s (2 h 25 min 33 s), alone on the
machine but for the checks of section 5.

.. code-block:: text

   SIGNOFF PASS embarras_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embarras_lin_saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL embarras_lin_1228 (not signed off): 24 passed; failed: bench, coverage, mutants, frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on all three databases, the hold buffer count
included. The grade's failures have two causes, given in section 4, and
446b8bf listed neither in signoff/pending. Commit bb010ca lists them; a
clean clone of it (``rel23b``) with the grade's and 1.2's final databases
of rel23 copied in (same MD5) ran the grade's sign-off again:

.. code-block:: text

   SIGNOFF OPEN embarras_lin_1228 (not signed off): 25 passed; open: bench, coverage, mutants, frozen, goals; not applicable: antenna, rebuilt, levels, faults

``record`` passed there against the figures that the release run wrote.
bb010ca changes no input of any build (the grade's input hash is the
same), only signoff/pending, the stand-in checks and documents.

2. Releases 1.1 and 1.2
=======================

All 38 databases of 1.1 and 1.2 under build/flow/results have the MD5 sums
of run 20's, among them the following.

=================================  ================================
Database                           MD5
=================================  ================================
base/1_synth.odb                   2b7058dae1e9c69b5a2a57816feeccaa
base/6_final.odb (1.1)             6e2ad93e886589c92a5f12bc01b21cbe
saturation/1_synth.odb             9008807a5e4845e88f5f8e291ee08869
saturation/6_final.odb (1.2)       f4602a58a0926102a0eeda01a5ee5627
grade/6_final.odb (grade)          0b308e25a0c304607b6b037ec0e5392e
=================================  ================================

The 17 figures that each sign-off records in runs/signoff.csv equal run
20's, every one, for embarras_lin and for embarras_lin_saturation.

3. The grade
============

The grade's layout is trial layout b of run 22, built again: its placement
has the same MD5 (b84d4121584ba67c4dce24810b1ecbc9) and its global route
the same slack (+9.12 ps setup, +7.43 ps hold). The route ECO read +14.1 ps
of setup at SS and +3.5 ps of hold at FF on the extracted route, and
repaired hold to 7.0 ps with 17 buffers. The threshold swap stage found no
path under 5 ps and swapped nothing, so the 7,103 SLVT cells are those of
the swap after global placement.

The grade is given against release 1.2 in the following table
(scripts/release_table.py on the sign-off reports of rel23, the own checks'
logs and ``make leakage``).

==================================  ===========================  ===========================
Figure                              1.2                          grade
==================================  ===========================  ===========================
synthesized cells                   45,119                       45,119
placed cells                        47,986                       49,091
synthesized area, cells and tables  7,979.7 um2                  7,979.7 um2
placed area, cells                  7,100.2 um2                  7,177.5 um2
wire length                         281,363 um                   267,528 um
power at TT                         98.00 mW                     109.21 mW
leakage at SS                       1.360 mW                     1.565 mW
leakage at SS, SLVT cells           0.00 %                       15.03 %
SLVT share of cells                 0.00 %                       6.64 %
setup, func, SS / TT / FF           +12.6 / +251.7 / +307.6 ps   +14.1 / +145.8 / +197.6 ps
setup, shift, SS / TT / FF          +60.1 / +304.2 / +433.5 ps   +18.5 / +259.7 / +383.6 ps
hold, func, SS / TT / FF            +20.9 / +12.1 / +3.5 ps      +22.7 / +14.0 / +7.1 ps
hold, shift, SS / TT / FF           +20.9 / +12.1 / +3.5 ps      +21.3 / +14.0 / +7.1 ps
port register window, clk at SS     39.37 ps (limit 45.21)       38.21 ps (limit 40.69)
static drop, VDD                    2.894 %                      2.807 %
static drop, VSS                    2.631 %                      1.985 %
hold buffers, table inputs          7                            0
hold buffers, scan data (SI)        112                          22
hold buffers, port registers (D)    750                          805
hold buffers, other                 554                          553
hold buffers, mixed                 49                           1
hold buffers, total                 1,472                        1,381
scan chains                         16 of 500 to 501 flops       16 of 500 to 501 flops
==================================  ===========================  ===========================

Leakage at SS is OpenSTA's on the SS Liberty with no activity, 1.031 mW of
it in the tables' typical-only model. The start utilization of the
grade's floorplan check is 53.38 %, and every floorplan target was met.
The own checks read ``SCAN PASS 16 chains, 500 to 501 flops``,
``check_vt: SLVT share 6.64% within 25.0%``, ``FOURSTATE PASS``, ``CLOCK
GATE PASS 5 runs`` and ``hold_buffers: PASS 1381 hold buffers``.

Against the budget of run 21 (1,434) the grade has 53 hold buffers fewer.
The port registers take 805 against 768: the 33 ps cap leaves trunks 1, 3
and 4 at 7.8, 3.6 and 12.6 ps of lead, since one delay buffer less would
put their earliest register past the cap, and the delay buffer's step of
about 18 ps allows nothing between. The scan data class falls to 22
against 112 in 1.2, whose new flip-flops were stitched into 1.1's chains.

The current per rail and per M9 strap at TT is given in doc/integration.rst
section 10 (scripts/supply_current.py): 156.0 mA per rail against 140.0 mA
in 1.2, with each strap's share within 0.2 %.

4. The grade's open items
=========================

``bench``, ``coverage``, ``mutants`` and the three bench goals fail on the
locked bench's ``workload`` run, as in run 22. Its latency detection waits
for the first phase 0 sample at or below -31,000 after its mark; at 813.80
ps the marked sample leaves the block 4 cycles after its count as -30,594,
so the run reports a latency of -1 while all its 322,228 model checks at 4
cycles pass. ``make grade-latency`` finds the marked sample at 4 cycles
(``LATENCY PASS 4 cycles``) and fails when told to expect 5.

``frozen`` fails on its M9 layer. The grade's 16 M8 straps a rail meet the
unchanged M9 straps through 256 M8 to M9 vias against 128, and the frozen
layer counts each via's M9 shape. Its exceptions take names of nets, so an
exception would have to name VDD and VSS, which would take in every M9
shape, and none is listed. ``make grade-m9-straps`` finds the 16 M9 wires
equal to release 1.2's and fails on a strap moved by 1 nm. Ports, pins, pin
order and outline pass.

``record`` was not applicable in the release run, which wrote the grade's
figures to runs/signoff.csv for the first time.

5. Views, CI and times
======================

The grade's views (``make views-one views-compare`` for the grade, 2
threads, beside the run) passed their comparison with the flat block. Its
LEF is not 1.2's line for line: scripts/lef_compare.py finds one
difference, the obstruction on the SLVT implant layers (SLVTN, SLVTP) that
its SLVT cells occupy. The size, pins and every other obstruction are the
same. The views table of the grade against 1.2 is in doc/integration.rst
section 10; 1.2's views are run 20's, written from the same database.

CI from a clean clone of 33765b3 through .ci/run with an empty HOME,
alone on the machine: ``ci: 22 passed, 0 failed`` in 397 s, the grade's
flow step 346 s and its early sign-off 48 s.

The picture (23_grade_release.png, scripts/layout_png.py ``groups``) shows
the grade's final database: tables dark, lanes blue and green, transmit
pipe orange.

6. Not run
==========

``make signoff`` of bb010ca as a whole was not run; its build inputs are
those of 446b8bf. The grade was built at 6 threads only. Flat timing at a
chip top was not run. ``make views`` as a whole was not run in rel23, and
the 1.2 LEF that it compares with is run 20's.
