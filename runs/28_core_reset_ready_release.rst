.. ===========================================================================
.. 28_core_reset_ready_release.rst : release run with the registered ready
.. ===========================================================================

=======================================================================
Run 28: release run of 1.1.1, 1.2.1 and 1.3.1 with the registered ready
=======================================================================

1. Cause
========

Up to design commit 01143d4 the core reset's synchronizer output in the
configuration domain, which falls with ``rst_n`` at any point of a
``cfg_clk`` cycle, gated ``s_axis_tready`` directly. The host's stream
interface keeps running through a core reset, and it samples the port
through a board path that the output budget allows to be up to 1.25 ns. A
fall shortly before an edge then reached the block's input register but not
the host's flip-flop: the host counted a header as sent that the block had
refused, and the block parsed the next data word as a header. The AXI4-Stream
protocol specification (handshake process, clock and reset) lets an output
change only after a rising edge of ACLK, and only the interface's own reset
act asynchronously, which here is ``cfg_rst_n``.

The locked bench's workload run also changed its mark threshold from
-31,000 to -30,000. The marked sample is segment 0's -32,000 less AMPLITUDE
times the dither bit, and the run writes AMPLITUDE up to 1,500, so the old
threshold lay inside the sample's own range.

2. Changes
==========

The changes are given in the following table.

=======  ===================================================================
Commit   Change
=======  ===================================================================
e3bf5bb  ``stream_enable = cfg_rst_n_sync`` (rtl/embarras_lin.sv). A core
         reset reaches ``s_axis_tready`` only through the parser's
         ``word_ready``, from the registered ``core_reset_cfg``, so the port
         falls after the first or second ``cfg_clk`` edge after the fall of
         ``rst_n``. The locked bench's two changed files are copied in, the
         workload rows leave signoff/pending, ``power`` and ``ir`` of 1.1.1
         and 1.2.1 take the workload run's default seed again, and the
         pending list gains the locked bench's check of the port in a core
         reset (section 5). The constraints change in a comment only.
aa03e16  ``make reset-ports`` requires that ``rst_n`` reach no output, the
         clock gate check accepts the bench's line of section 5, the
         latency check accepts no mismatch, and the interface
         specification follows the change. No build input changes.
70e60ef  The reset skew simulation gains a host that samples
         ``s_axis_tready`` through a board path (scenario C), the new port
         rules and two bad inputs. No build input changes.
=======  ===================================================================

3. Run
======

A clean clone of e3bf5bb (``rel28``, beside the lock folder) ran ``make
signoff NUM_CORES=5 GRADE_CORES=5`` with build/ empty from 18:50, the three
lanes side by side at five threads each. It ended after 11,738 s with
status 2:

.. code-block:: text

   SIGNOFF OPEN embarras_lin (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN embarras_lin_saturation (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN embarras_lin_1228 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The status came from the clock gate check of the clone's commit, which
still required ``BENCH PASS`` and failed the core_reset and resets runs on
all three (``CLOCK GATE FAIL 2 of 5 runs``). The clone was then moved to
70e60ef, which changes no build input, and the clock gate, reset port and
latency checks were run again on the same databases. ``make views
views-compare`` then wrote the views of all three in the clone and
compared each with its flat block. The comparison of the grade's LEF with
1.2.1's failed (section 4), which stopped make before the 1.1.1
comparison, so that one was run on its own after.

4. Results
==========

The figures of the three releases are given in the following table (sign-off
reports, own checks' logs).

==================================  ===============  ===============  ===============
Figure                              1.1.1            1.2.1            1.3.1
==================================  ===============  ===============  ===============
verdict (open items: section 5)     OPEN             OPEN             OPEN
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

Every check outside section 5 passes on all three. ``[frozen]`` of 1.2.1
passes against 1.1.1 (6 of 6 items) and the grade's against 1.2 (5 of 5),
and the grade's goals pass, hold at FF among them (+8.3 ps against at least
+6 ps). The workload run passes on every netlist from every start, and
``power`` and ``ir`` take its default seed in all three. The own checks
read ``SCAN PASS``, ``FOURSTATE PASS``, every floorplan target met and the
SLVT share within 25 % on all three, and, from 70e60ef, ``CLOCK GATE PASS 5
runs`` with one accepted bench line each in core_reset and resets,
``RESET PORT DELAY PASS`` and ``LATENCY PASS 4 cycles`` on the grade. The
reset port check fails on its two bad inputs (``check-reset-ports-bad``),
and on a routed development database of the RTL before e3bf5bb it reported
``rst_n reaches s_axis_tready, 307.4 ps``.

The hold buffers by class are given in the following table
(``make hold-buffers``).

=====================  ===============  ===============  ===============
Class                  1.1.1            1.2.1            1.3.1
=====================  ===============  ===============  ===============
table inputs           0                2                0
scan data (SI)         14               16               19
port registers (D)     368              368              368
other                  259              358              438
mixed                  0                63               1
total                  641              807              826
=====================  ===============  ===============  ===============

The route ECO found no slew pin over the limit on 1.1.1 and 13 on the
grade, and left none:

.. code-block:: text

   route_eco: func  routed slow setup     21.3 ps  hold     20.4 ps
   route_eco: func  routed fast setup    287.3 ps  hold      4.1 ps
   route_eco: func slew repair: 0 pins over the limit before, 0 after, at a margin of 10 %

The ECO does not raise hold at FF, so 1.1.1 keeps the +4.1 ps of its first
route, under the 4 to 6 ps that flat timing at a chip top can take from a
block. The port register window of 1.1.1 rose from 38.77 to 42.22 ps of
the 45.2 ps allowed, on a new placement and tree.

The grade's LEF differs from 1.2.1's in one place, an obstruction on the
SLVT implant layers, because 1.2.1 has no SLVT cell in this run (0.08 % in
run 27):

.. code-block:: text

   lef_compare: insert in OBS
   lef_compare: FAIL 1 differences between .../saturation/embarras_lin.lef and .../grade/embarras_lin.lef

The picture (28_core_reset_ready_release.png, scripts/layout_png.py
``groups``) shows 1.1.1's final database: tables dark, lanes blue and
green, transmit pipe orange, M8 and M9 straps as outlines.

5. The locked bench's check of the port in a core reset
=======================================================

The locked bench checks at every rising edge of ``cfg_clk`` that
``s_axis_tready`` is low from the fall of ``rst_n`` on. Only a gate from the
pin's synchronizer can meet that, and it is the fault of section 1. With the
registered term the port is still high at the first edge after the fall
wherever the parser is ready, and three runs fail with that line as their
only mismatch:

.. code-block:: text

   MISMATCH at 11634.283 ns: s_axis_tready 1 with the               core in reset (cycle 12870)
   test core_reset seed 1: 17672 cycles, 264 commands, 18164 host checks, 296254 model checks

The errors run reports it twice and the core_reset and resets runs once
each, on the RTL and on both netlists of each release from all four starts
of the sign-off, and no other mismatch. ``coverage`` and
``mutants`` need every run to pass, so they are not judged. The rows of
signoff/pending name these items in all three configurations. The reset
skew simulation holds the port to the specification instead (tests/README.rst
section 6): on rtl/ its 1,480 cases pass, and on the top before e3bf5bb
every case of scenario C fails.

6. Open
=======

* ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of all three, on the
  locked bench's check of section 5. The check needs its owner's change.
  Coverage and mutants last passed on 01143d4 (run 27), whose RTL differs
  from e3bf5bb in the one term of ``stream_enable``.
* Hold at FF in 1.1.1 is +4.1 ps.
* The grade's LEF is not 1.2.1's line for line (the SLVT implant
  obstruction above).
* The views written in the clone were not compared with the earlier
  releases' views, and no views table was made for them.
* Builds at other thread counts than five were not run.
