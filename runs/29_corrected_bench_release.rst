.. ===========================================================================
.. 29_corrected_bench_release.rst : release run with the corrected bench
.. ===========================================================================

===================================================================
Run 29: release run of 1.1.1, 1.2.1 and 1.3.1, SIGNOFF PASS for all
===================================================================

1. Cause
========

Run 28 ended SIGNOFF OPEN for all three releases on one check of the locked
testbench: it wanted ``s_axis_tready`` low at every ``cfg_clk`` edge from
the fall of ``rst_n`` on, which only an asynchronous gate from the pin can
meet. The lock now checks that the port keeps its value from the fall of
``rst_n`` to the first ``cfg_clk`` edge after it (fault
``ready_at_reset_fall``) and that it is low from the third edge after the
fall to the core's cycle 0 (``ready_in_reset``). The grade's LEF also
differed from 1.2.1's in run 28, by an obstruction on the SLVT implant
layers that only the grade's placement occupied.

2. Changes
==========

The changes are given in the following table. No build input of the
layouts changed after e3bf5bb.

=======  ===================================================================
Commit   Change
=======  ===================================================================
953332c  The locked testbench and eco/saturation/tb.patch are copied from
         the lock unchanged. The pending rows of errors, core_reset and
         resets (bench and gatesim), coverage and mutants of all three
         configurations are removed; signoff/pending holds no row.
         tb/README.rst gives the new check and its fault.
dc7335e  The clock gate check fails on every ``BENCH FAIL``; its exception
         for the bench's core reset line is removed.
3ba537d  scripts/views.tcl keeps the abstract's obstructions on the routing
         and cut layers below M9 alone, and drops those on the implant and
         well layers, which follow the cells a placement used.
477aed9  Plan section 13.1 says that only the configuration reset's
         synchronizer output gates the request input register.
=======  ===================================================================

Before the run, in the working checkout with the lock's files copied in
(the RTL is e3bf5bb's):

* ``signoff run signoff/embarras_lin.toml --only design,bench`` passed
  design and every bench run, and failed only on the then still present
  pending rows (``nothing fails under the pending row``).
* ``--only coverage,mutants`` passed both, with the two known survivors
  (tb/README.rst section 6).
* The clock gate check gave ``CLOCK GATE PASS 5 runs`` with no bench
  mismatch, and with ``--bench-fault valid_in_reset`` ``CLOCK GATE FAIL 5
  of 5 runs``.
* ``+fault=ready_at_reset_fall`` failed the resets, errors and core_reset
  runs at seed 1, each first at a core reset (``s_axis_tready changed at
  11666.783 ns, after the fall of rst_n at 11669.650 ns and before a cfg_clk
  edge`` in resets).
* The abstract step of scripts/views.tcl ran on a 1.1.1 final database left
  in the working build folder, built on 2026-12-25 from the RTL before
  e3bf5bb, and on a copy of it in which
  three ``INVx1_ASAP7_75t_R`` cells were swapped to ``INVx1_ASAP7_75t_SL``.
  With the script of d9d9893 the two LEFs differ in one place, the SLVTN and
  SLVTP obstruction (``lef_compare: FAIL 1 differences``); with 3ba537d they
  are equal (``lef_compare: PASS``, 7,013 lines, 871 pins), and the session
  reports ``obstructions kept on M1 M2 M3 M4 M5 M6 M7 M8, dropped on LVTN
  LVTP M9 RVTN RVTP SLVTN SLVTP``.

3. Run
======

A clean clone of 477aed9 (``rel29``, beside the lock folder) ran ``make
signoff NUM_CORES=5 GRADE_CORES=5`` with build/ empty from 00:15, the three
lanes side by side at five threads each. It ended after 13,140 s with
status 0:

.. code-block:: text

   SIGNOFF PASS embarras_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embarras_lin_saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embarras_lin_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed on all three. ``make views
views-compare``, ``make reset-ports``, ``make eco-reset-ports`` and ``make
grade-reset-ports`` then ran in the clone on the same databases.

4. Results
==========

Every sign-off figure equals run 28's: ``--record`` wrote runs/signoff.csv
unchanged, and the picture of 1.1.1 is run 28's byte for byte. Run 28's
database MD5 sums were not recorded, so the databases were not compared by
sum; run 29's are 1.1.1 eae03bc0…, 1.2.1 089af291… and grade 8afa5695…. The
figures are given in the following table (sign-off reports, own checks'
logs).

==================================  ===============  ===============  ===============
Figure                              1.1.1            1.2.1            1.3.1
==================================  ===============  ===============  ===============
verdict                             PASS, 28 passed  PASS, 29 passed  PASS, 29 passed
synthesized cells                   44,131           44,382           44,382
placed cells                        46,183           46,748           48,510
placed area, cells                  6,914.9 um2      7,012.5 um2      7,158.5 um2
setup, func, SS / TT / FF           +22.3 / +238.4   +16.5 / +227.3   +19.0 / +164.7
                                    / +292.3 ps      / +289.7 ps      / +211.6 ps
setup, shift, SS                    +77.8 ps         +71.1 ps         +33.7 ps
hold, func, SS / TT / FF            +20.7 / +11.5    +21.2 / +13.4    +22.7 / +15.4
                                    / +4.1 ps        / +6.7 ps        / +8.3 ps
hold, worst over both modes         +4.0 ps          +6.7 ps          +8.3 ps
port register window, SS            42.22 ps         24.67 ps         31.01 ps
slew, SS                            0 pins over      0 pins over      0 pins over
power at TT (workload, seed 1)      97.36 mW         97.73 mW         109.15 mW
IR drop, VDD / VSS                  2.378 / 2.631 %  2.193 / 2.861 %  1.663 / 2.109 %
hold buffers (target 1,500)         641              807              826
SLVT share                          0.28 %           0.00 %           8.85 %
scan chains                         494 to 495       502 to 503       502 to 503
``cfg_rst_n`` to stream ports, SS   276.1 ps         292.1 ps         291.3 ps
``rst_n`` to any output             no path          no path          no path
==================================  ===============  ===============  ===============

``bench``, ``gatesim``, ``coverage`` and ``mutants`` pass in all three: the
bench runs on the RTL, the gate runs on both netlists from all four starts,
and the mutation runs with the two known survivors. ``[frozen]`` of 1.2.1
passes against 1.1.1 and the grade's against 1.2, and the grade's goals
pass, hold at FF among them (+8.3 ps against at least +6 ps). The own
checks of ``make signoff`` read ``SCAN PASS``, ``FOURSTATE PASS``, ``CLOCK
GATE PASS 5 runs``, every floorplan target met, the SLVT share within 25 %
and the hold buffers within 1,500 on all three, and ``LATENCY PASS 4
cycles`` on the grade.

``make views views-compare`` (19 min 40 s at 3 threads, beside CI) wrote
the views of all three and compared each model with its flat block at both
corners. Each abstract session kept the obstructions on M1 to M8 and
dropped those on M9 and the implant layers: LVTN, LVTP, RVTN and RVTP for
1.1.1 and 1.2.1, and also SLVTN and SLVTP for the grade, whose SLVT share
is 8.85 % against 0.00 % in 1.2.1. The grade's LEF now equals 1.2.1's:

.. code-block:: text

   lef_compare: PASS .../grade/embarras_lin.lef equals .../saturation/embarras_lin.lef (7013 lines, 871 pins)

1.1.1's LEF also equals 1.2.1's (the same script, run by hand).

The picture (29_corrected_bench_release.png, scripts/layout_png.py
``groups``) shows 1.1.1's final database, the same file as run 28's
picture: tables dark, lanes blue and green, transmit pipe orange, M8 and M9
straps as outlines.

5. Open
=======

* Hold at FF in 1.1.1 is +4.1 ps in func and +4.0 ps in shift, under the 4
  to 6 ps that flat timing at a chip top can take from a block. The route
  ECO does not raise it.
* The views were not compared with the earlier releases' views.
* Builds at other thread counts than five were not run.
