.. ===========================================================================
.. 26_reset_mend_release.rst : release run of the reset mend
.. ===========================================================================

=============================================================
Run 26: release run of releases 1.1.1, 1.2.1 and 1.3.1
=============================================================

1. Cause
========

The synchronizer outputs of both reset pins fall with their pins, and they
reached the parser's state, accept and status logic and the response
builder as data. At one ``cfg_clk`` edge the bits of a register could take
a reset's fall apart. tests/reset_skew, which gives every flip-flop bit its
own D delay of up to 400 ps, shows it on the RTL before the mend:

.. code-block:: text

   RESET SKEW FAIL: 49 of 250 cases failed, seeds 1 2 3 4 5
   A, rst_n 150 ps before the 1st edge after the data word: write answered LENGTH, read never answered
   B, cfg_rst_n 80 ps before edge 1 of a DELAY write of 20: DELAY reads 0

Design commit 85e14ba registers the port's transfer in a request input
register and lets no other register of the configuration domain see the
synchronizer outputs, besides the stretchers' one-bit registers (doc/plan.rst,
sections 4.2 and 13). The same test then passes 1,000 cases over 20 seeds
on rtl/ and on the patched copy of 1.2.

2. Run
======

A clean clone of 85e14ba (``rel26``, beside the lock folder) ran ``make
signoff NUM_CORES=8`` with build/ empty from 07:43. Release 1.1.1 and the
grade built as planned, 1.1.1 at 8 threads and the grade at 6. The 1.2 ECO
could not follow: its netlist comparison stopped on the mended base, as
section 4 gives. The releases lane was stopped after the 1.1.1 sign-off and
its own checks, and the grade's lane after its final database, so that
neither ran on without 1.2's database. Release 1.2.1 was then built in the
same clone as a new run, ``make final CONFIG=eco/saturation/config.mk
FLOW_VARIANT=saturation NUM_CORES=8``, from 09:58. The clone was moved to
d8231e0 for the rest (the 1.2.1 sign-off configuration and make rules); no
build input differs from 85e14ba (the stamps' hashes, 43fde772 for 1.1.1
and 8d10a418 for the grade, are unchanged).

3. Release 1.1.1
================

The sign-off of 1.1.1 ended as follows:

.. code-block:: text

   SIGNOFF FAIL embarras_lin (not signed off): 24 passed; failed: gatesim, power, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_tx_pipe.rank_in_q[151]$_DFF_P_/SI 0.3493 ns (at most 0.32), _62590_/A 0.3343 ns (at most 0.32)
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH at 16633.149 ns: count to sample latency -1, expected 4
   ERROR power        error run: the workload test=workload fails on the final netlist

Three of the four follow from one cause. The locked bench's ``workload``
run marks a sample by a count step and looks for the first phase 0 sample
at or below -31,000 after it. On the RTL the marked sample is -31,473 at
4 cycles (tests/latency with ``DESIGN_JSON=design.json``), 473 below the
threshold. The netlist runs of the sign-off take another course: 232
commands against the RTL's 219, with 18,412 cycles against 18,421. The
background traffic writes random amplitudes whose values follow the
simulator's random sequence, which every port event shifts, so the
adaptation, and with it the marked sample, differs. The run passed on the
netlists of 1.1 before the mend, whose margin was not recorded. ``power`` and ``ir``
take the workload's activity and stop with it. On the 1.1.1 netlist, with
tests/latency's monitor bound to the unchanged bench, the marked sample is
-30,660 at 4 cycles. The RTL's model checks (310,853) and every other
netlist run pass.

The slew misses lie on five pins at SS after the route. The route ECO
(flow/route_eco.tcl) repairs setup and hold on the extracted route, and not
slew. The hold buffer count is over its target, 1,749 against 1,500. The
rise is in the lanes' adapt loops (write word, first and second
accumulators, step sums), whose RTL is unchanged, so it follows the new
placement and clock tree. Its cause was not traced further.

The figures of 1.1.1 are given against those of 1.1 in run 20 in the
following table (sign-off report, own checks' logs, ``make reset-ports``).

==================================  ===============  ===============
Figure                              1.1 (run 20)     1.1.1 (run 26)
==================================  ===============  ===============
synthesized cells                   44,450           44,105
placed cells                        --               47,050
placed area, cells                  --               6,965.9 um2
wire length                         --               263,357 um
setup, func, SS / TT / FF           +21.0 ps         +20.2 / +249.4 / +296.8 ps
setup, shift, SS / TT / FF          --               +69.6 / +303.2 / +438.2 ps
hold, SS / TT / FF, both modes      --               +18.9 / +10.2 / +4.3 ps
port register window, clk at SS     --               38.29 ps
clk mean arrival and skew at SS     --               265.6 ps, 71.2 ps
hold buffers (target 1,500)         1,396            1,749
hold buffers, port registers        750              798
hold buffers, other                 554              936
scan chains                         --               16 chains, 494 to 495 flops
start utilization                   52.85 %          52.68 %, all targets met
reset pins to stream ports at SS    not reported     at most 313.4 ps
power and drop                      --               not measured (``power``, ``ir``)
==================================  ===============  ===============

The own checks read ``SCAN PASS``, ``FOURSTATE PASS``, ``CLOCK GATE PASS 5
runs``, ``check_vt: SLVT share 0.00%`` and every floorplan target met, and
``hold_buffers: FAIL 1749 hold buffers, over the target of 1500``. The RTL
before the mend, built again on this machine, repeats run 20's 1.1
synthesis (1_synth.odb, MD5 2b7058da) and run 25's grade floorplan and
placement (2_4_floorplan_pdn.odb fbf13fcd, 3_place.odb 9f55437e), so the
tools are unchanged up to placement. The tree's skew of 71.2 ps and the
extra hold buffers therefore follow the mended netlist's placement and
tree. Why the tree came out so much worse than 1.1's was not traced.

4. Release 1.2.1
================

The ECO's netlist comparison stopped on the mended base:

.. code-block:: text

   eco_diff: 9659 endpoints, 9521 in both netlists, 57 not proven equal
   eco_diff: 138 new registers
   eco_diff: an output port changed, which the ECO does not allow

The port is ``s_axis_tready``. Its ready follows the parser's next state
through two registers that synthesis leaves unnamed (``_75288_`` and
``_75289_`` in 1.1.1, ``_75792_`` and ``_75793_`` in the patched copy), so
the comparison, which takes register outputs by name as free inputs, cannot
prove it. The port's function is the same in both (a word of the patched
address only turns one non-taking state into another), but no check here
shows it. Release 1.2.1 is therefore a new run (doc/plan.rst, section 13.2).

Release 1.2.1 was built as a new run in 7,749 s at 8 threads, beside the
1.1.1 sign-off and CI. Global route met +8.1 ps of setup and +8.0 ps of
hold with no overflow; the route ECO read +18.2 ps of setup at SS and
-2.0 ps of hold at FF on the extracted route and added 67 hold buffers.
Its hold buffer count is 1,655 against the target of 1,500 (774 on port
registers, 835 other), and its reset pin to port paths take at most
278.4 ps at SS. The own checks read ``SCAN PASS 16 chains, 502 to 503
flops``, every floorplan target met, ``check_vt: SLVT share 0.08%`` (the
lane loop swap of the 1.x flow) and ``FOURSTATE PASS``; the clock gate and
hold buffer checks of its lane had not ended when this record was
written, and the hold buffer count above is ``make hold-buffers`` on the
same database.

Its sign-off ended as follows:

.. code-block:: text

   SIGNOFF FAIL embarras_lin_saturation (not signed off): 26 passed; failed: gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH at 16633.149 ns: count to sample latency -1, expected 4

The three misses are those of 1.1.1 (section 3): the locked bench's
``workload`` run passes on the RTL and misses its mark threshold on the
netlists, and ``power`` and ``ir`` stop with it. ``frozen`` passes with
1.1.1's ports, pins, order, outline and M8 and M9 straps, and
``electrical`` passes.

5. Release 1.3.1
================

The grade was built as in run 25, at 6 threads. Global route read
-29.3 ps of setup, which the extracted route did not bear out: the route
ECO read +16.5 ps at SS and -6.5 ps of hold at FF, which 365 new hold
buffers took to +7.0 ps. The final threshold swap found no path under its
margin. SLVT is 9.05 % of cells. The own checks read ``SCAN PASS 16
chains, 502 to 503 flops``, every floorplan target met, ``FOURSTATE
PASS``, ``CLOCK GATE PASS 5 runs``, ``LATENCY PASS 4 cycles`` and
``hold_buffers: FAIL 1843 hold buffers, over the target of 1500`` (1,081 on
port registers against 773 in run 25). The tree's skew at SS is 65.2 ps.

With the mended RTL the locked bench's ``workload`` run marks its sample at
-32,300 at 813.80 ps (tests/latency), below its threshold, so the grade's
rows left signoff/pending (c7b0aac) before its sign-off ran.

Its sign-off ended as follows:

.. code-block:: text

   SIGNOFF FAIL embarras_lin_1228 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst g_lane[3].u_lane.u_interpolate.interpolate_word[3]$_DFF_P_/SI 0.3289 ns (at most 0.32)

Every other check passed, among them ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power``, ``ir``, ``goals`` and ``frozen`` against 1.2.1's
database. The one slew miss is a scan data pin at SS, as in 1.1.1.

The figures of 1.2.1 and the grade are given in the following table.

==================================  ===========================  ===========================
Figure                              1.2.1                        1.3.1 (grade)
==================================  ===========================  ===========================
synthesized cells                   44,425                       44,425
placed cells                        47,738                       49,675
placed area, cells                  7,057.7 um2                  7,220.5 um2
wire length                         267,807 um                   270,070 um
setup, func, SS / TT / FF           +17.9 / +244.5 / +291.8 ps   +17.3 / +159.3 / +206.6 ps
setup, shift, SS / TT / FF          +43.3 / +308.0 / +444.5 ps   +44.2 / +279.6 / +410.6 ps
hold, func, SS / TT / FF            +21.1 / +13.0 / +4.1 ps      +22.5 / +15.4 / +7.3 ps
port register window, clk at SS     36.38 ps                     33.74 ps
clk mean arrival and skew at SS     271.7 ps, 73.4 ps            267.1 ps, 65.2 ps
SLVT share of cells                 0.08 %                       9.05 %
power at TT, worst static drop      not measured                 109.54 mW, 2.109 %
hold buffers (target 1,500)         1,655                        1,843
scan chains                         16 chains, 502 to 503 flops  16 chains, 502 to 503 flops
reset pins to stream ports at SS    at most 278.4 ps             at most 286.6 ps
==================================  ===========================  ===========================

The sign-off runs' ``--record`` wrote run 26's figures into the clone's
runs/signoff.csv. They are not taken into the repository's copy, which
keeps the figures of the signed-off releases, since none of run 26's is.

6. Not run
==========

The hold buffer rise and the tree's skew, in all three builds, were not
traced to a cause; the route ECO's slew repair was not added, so the
1.1.1 slew misses stand. No views were written for the mended releases.
The run did not go through ``make signoff`` from end to end (section 2),
and the new ``signoff-releases`` rule, which builds 1.2.1 beside 1.1.1, has
not run. The reset skew simulation, the latency probe of interface section
4.1 (a testbench outside the repository, 48 phase offsets and 27,411
packets on the RTL) and the pin to port report ran on the RTL and the
final databases only.
