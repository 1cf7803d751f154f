.. ===========================================================================
.. README.rst : implementation runs of embarras_lin
.. ===========================================================================

=================
Embarras-LIN runs
=================

Every run carried the full design through the repository's Makefile on
ASAP7, with NUM_CORES = 8 (6 in run 12 and 7 in run 15) and the outline
fixed in run 01. Up to detailed
placement, timing is setup and hold at SS (0.63 V, 100 C) from placement
parasitics with ideal clocks, under constraints/func.sdc (5 % OCV, 10 % on
the tables, 27 ps of setup and 8 ps of hold uncertainty). From global route
on it is the worst over SS and FF with the tree built, and the routed row
gives the sign-off figures of the functional mode. The DRC column counts the
markers of the kit's deck in sign-off.

1. Runs
=======

The runs are listed in the following table. Area is the flow's design area
(cells and tables), and a run that went on to detailed placement has a
second row.

===  ====================  ==================  =======  ========  =======  ========  ===  ========
Run  Record                Stage reached       WNS ps   TNS ps    Hold ps  Overflow  DRC  Area um2
===  ====================  ==================  =======  ========  =======  ========  ===  ========
01   01_first_synthesis    synthesis           --       --        --       --        --   7,942
02   02_slvt_by_abc        global placement    -21.3    -117.1    +12.2    --        --   8,558
03   03_no_slvt            global placement    -53.2    -681.2    +18.8    --        --   8,586
04   04_loop_slvt          global placement    -43.5    -284.0    +18.8    --        --   8,586
04   04_loop_slvt          detailed placement  +34.7    0         +18.7    --        --   8,589
05   05_table_feed         global placement    -21.2    -216.3    +18.7    --        --   8,585
05   05_table_feed         detailed placement  -0.6     -1.8      +18.7    --        --   8,589
06   06_first_route        global route        +1.4     0         +4.5     0         --   8,975
06   06_first_route        routed, sign-off    +19.8    0         +0.3     0         68   8,975
07   07_shift_hold_grid    global route        +1.8     0         +8.0     0         --   9,071
08   08_release_candidate  routed, sign-off    -6.1     -7.1      +3.7     0         0    9,071
09   09_release            routed, sign-off    -0.3     -0.3      +3.0     0         --   --
10   10_grid_and_eco       routed, sign-off    -0.3     -0.3      +3.0     0         0    --
11   11_release            routed, sign-off    +22.3    0         +3.0     0         0    9,101
12   12_chain_order        routed, sign-off    +24.9    0         +5.3     0         0    8,903
13   13_port_clocks        routed, sign-off    +14.2    0         +3.9     0         0    8,883
14   14_chain_order_rel..  routed, sign-off    +20.6    0         +4.0     0         0    8,904
15   15_port_clocks_cap..  routed, sign-off    +22.0    0         +3.0     0         0    8,877
16   16_port_clocks_rel..  routed, sign-off    +20.2    0         +4.5     0         0    8,887
17   17_saturation_eco     global route, ECO   +10.6    0         +8.0     --        --   --
18   18_saturation_rea..   routed, sign-off    -21.9    -260.6    +2.5     0         0    --
19   19_saturation_rel..   routed, sign-off    +14.3    0         +5.2     0         0    --
20   20_deterministic..    routed, sign-off    +12.6    0         +3.5     0         0    --
21   21_grade_step1        1.2 at 813.80 ps    -77.8    -32,136   +3.5     --        --   --
22   22_grade_layouts      routed, a1          +21.1    0         +7.7     0         0    --
23   23_grade_release      routed, sign-off    +14.1    0         +7.1     0         0    --
24   24_grade_grid         regridded run 23    --       --        --       --        --   --
25   25_grade_release      routed, sign-off    +13.1    0         +6.7     0         0    --
26   26_reset_mend_rel..   routed, 1.1.1       +20.2    0         +4.3     0         0    8,839
26   26_reset_mend_rel..   routed, 1.2.1       +17.9    0         +4.1     0         0    8,930
26   26_reset_mend_rel..   routed, grade       +17.3    0         +7.3     0         0    9,093
27   27_hold_cells_rel..   routed, 1.1.1       +16.3    0         +3.8     0         0    8,799
27   27_hold_cells_rel..   routed, 1.2.1       +11.6    0         +6.8     0         0    8,895
27   27_hold_cells_rel..   routed, grade       +16.0    0         +7.6     0         0    9,046
28   28_core_reset_rea..   routed, 1.1.1       +22.3    0         +4.0     0         0    8,787
28   28_core_reset_rea..   routed, 1.2.1       +16.5    0         +6.7     0         0    8,885
28   28_core_reset_rea..   routed, grade       +19.0    0         +8.3     0         0    9,031
29   29_corrected_benc..   routed, 1.1.1       +22.3    0         +4.0     0         0    8,787
29   29_corrected_benc..   routed, 1.2.1       +16.5    0         +6.7     0         0    8,885
29   29_corrected_benc..   routed, grade       +19.0    0         +8.3     0         0    9,031
===  ====================  ==================  =======  ========  =======  ========  ===  ========

The routed row of run 06 is from its recorded sign-off run. After it,
``signoff run --only crossings,exceptions`` on the same database with the
corrected configuration passed both checks (crossings 7 of 7, exceptions 3
of 3).

Run 08 is the first ``make signoff`` from a clean checkout (commit
21c3d66). It failed grid and ir (105 shift hold cells off the supply nets)
and slack (functional setup above, shift hold -28.1 ps at SS on five chain
heads); its record gives the causes and the fixes that run 09 carries. Run 09
closed shift hold but failed grid, ir, routing, drc, lvs and slack (setup
-0.28 ps) and 11,744 DRC markers after the ECO's reroute; its record gives
the causes found so far. Run 10, a development build, closed grid, routing,
drc and lvs, found the table stacks behind a VSS drop of 3.72 % and the
ECO's estimate behind the setup miss, and tried the grid and ECO changes
that the release run 11 carries. Run 11, ``make signoff`` from a clean
checkout of 8e4f49b, ended SIGNOFF PASS with every own check passing.

Runs 12 to 16 recover hold buffers at their causes in the clock tree stage
(flow/cts_post.tcl), with the RTL, the minimum input delays of 0 and every
budget of the constraints as in run 11. Run 12, a development build, stitched
the chains again in clock tree order (1,822 hold buffers against 4,569), and
the sign-off's equiv, rtl and gatesim failed until each chain kept its last
flop. Run 13, a development build, gave the port registers clock trunks of
their own ahead of the register mean (1,343) and failed the sign-off's port
register window and clock pin slew. Run 14, ``make signoff`` from a clean
checkout of c6539e7 with the chain order alone, ended SIGNOFF PASS with
every own check passing and was first recorded as release 1.1 (1,823,
documents commit 593752c). Run 15, a clean checkout of a side branch with
the trunks, compact leaves and a cap on the earliest register, reached 1,268
and missed the window by 1.2 ps. Its record also gives two clock tree trials made before it
(1,716 to 1,796 hold buffers at that stage). Run 16, ``make signoff``
from a clean checkout of 30b2bae, run 15's flow with the cap lowered to
34 ps, ended SIGNOFF PASS with every own check passing, 1,395 hold buffers
and a window of 38.3 ps, and replaces run 14 as release 1.1. Records 14, 15
and 16 are ``14_chain_order_release.rst``, ``15_port_clocks_capped.rst``
and ``16_port_clocks_release.rst``, whose names the table shortens.

Run 17 is the saturation count ECO of release 1.2 on the database of run 16,
a development build. Its row gives the repair's figures at global route with
the 1.1 parasitics on the unchanged nets, because no placement of the new
cells has been routed to the end yet. Those figures hid the new nets' wire
(runs/18_saturation_read_patch.rst, section 2). Run 18, a development build
from a clean clone of 5531fab, rebuilt 1.1 (SIGNOFF PASS, but not run 16's
database, since the machine's tools changed) and routed the ECO in five of
seven attempts with its own read and count logic; its row gives the sign-off
figures of attempt 6, whose setup misses are mostly on 1.1 endpoints. Its record is
``18_saturation_read_patch.rst``. Run 19 routed attempt 7's scripts to
-42.0 ps on 1.1 crossing paths that the global route estimates had met, and
closed them on the routed database by swapping 83 1.1 cells to their low
threshold twins, with no wire changed. Its release run B, ``make signoff`` from a
clean clone of 72363bf, ended SIGNOFF PASS for both configurations and
gives the row; its record is ``19_saturation_release.rst``. Run 20 ordered
the port register trunks by instance name (c392d29), built ``make signoff``
from two clean clones of that commit side by side, and got the same
databases and sign-off figures from both: SIGNOFF PASS for both
configurations, the ``lock`` check judged. It is the release run of 1.2 and
gives the row; its record is ``20_deterministic_release.rst``, whose name
the table shortens.

Runs 21 to 23 are the 1,228.8 MHz grade (release 1.3, doc/plan.rst section
12). Run 21 timed release 1.2's final database at 813.80 ps before the grade
was built; its row gives that timing at SS, whose hold figure is at FF. Run
22 made four trial layouts of the grade; its row gives layout a1, routed to
the end on 1.x's grid and signed off without ``--record``. Run 23, ``make
signoff`` from a clean clone of 446b8bf, built and signed off 1.1, 1.2 and
the grade; its row gives the grade, whose sign-off ends OPEN on the items of
signoff/pending. Run 24 read the drop of run 23's grade database with grids
changed below release 1.2's M8 and M9, since run 23's added M8 straps
failed the frozen M9 layer. Run 25, ``make signoff`` from a clean clone of
3638f03, built and signed off all three again with the grid of run 24; its
row gives the grade, whose sign-off ends OPEN on the locked bench's items
alone, and its 1.1 and 1.2 databases are run 20's.

Runs 26 and 27 are release runs of the reset mend (doc/plan.rst section
13), with a row for each release. Run 26 built the three layouts, which
failed their sign-offs on slew, the hold buffer target and the locked
bench. Run 27, ``make signoff`` from a clean clone of 01143d4 with the HB
hold cells and the route ECO's slew repair, ends SIGNOFF PASS for the grade
and SIGNOFF OPEN for 1.1.1 and 1.2.1 on the items of signoff/pending.
Run 28, ``make signoff`` from a clean clone of e3bf5bb, in which a core
reset reaches ``s_axis_tready`` only from a register, ends SIGNOFF OPEN for
all three on the locked bench's check of that port in a core reset
(signoff/pending).
Run 29, ``make signoff`` from a clean clone of 477aed9 with the lock's
corrected check of that port, repeats run 28's databases and ends SIGNOFF
PASS for all three.

The target for global placement is a setup WNS at SS of -45 ps or better.
Runs 02, 04 and 05 meet it, and run 05 is the current flow. Its detailed
placement is shown in 05_table_feed.png (tables dark, halos orange, M8 and M9
straps as outlines, M5 pins blue and M7 pins red).

2. Reproducing a run
====================

``make flow-ci`` runs synthesis to global placement and then
scripts/check_placed.tcl and scripts/check_floorplan.tcl, and ``make place``
continues to detailed placement. Results, logs and reports land under
build/flow/, and ``make layout-png`` draws the picture. Run 03 used
``FLOW_VARIANT=no_slvt`` with the SLVT cells added to the dont-use list.

3. Machine times
================

The machine has 15 cores, at times used by two runs at once. The time of each
``make signoff`` is given in section 1 of its run record, and it varies with
the load. The two detailed routes of run 16, alone on the machine, took
longer than the whole of run 14, which ran beside run 15. A rebuild of
ce483b7 (not a recorded run) took 83 min 54 s with two detailed routes.

The times of the other commands are given in the following table.

========================  ======================  ===========  ========================================
Command                   Checkout                Time         Conditions
========================  ======================  ===========  ========================================
``make ci``               clean clone of 95fa042  14 min 58 s  through .ci/run with an empty HOME,
                                                               alone on the machine, scripts/ci.sh's
                                                               pinned 6 flow threads and 7 function
                                                               jobs, 14 steps passing, flow step 717 s
``make ci``               clean clone of 0bc613c  10 min 5 s   flow at 4 threads and function checks
                                                               at 3 jobs, beside a flow build
platform CI               landing of 1.0          536 s        --
``make ci``               clean clone of c392d29  381 s        through .ci/run with an empty HOME,
                                                               19 steps passing, beside ``make
                                                               views``
``make signoff``          two clones of c392d29   10,272 s     clean clones, two at once at 8 threads
                                                  10,294 s     each, run 20
``make signoff``          clean clone of 446b8bf  8,733 s      1.1 and 1.2 at 8 threads beside the
                                                               grade at 6, run 23
``make ci``               clean clone of 33765b3  397 s        through .ci/run with an empty HOME,
                                                               22 steps passing, grade flow 346 s
``make signoff``          clean clone of 3638f03  13,332 s     1.1 and 1.2 at 8 threads beside the
                                                               grade at 6, run 25
``make final`` (1.2.1)    clone of 85e14ba        7,749 s      8 threads, beside the 1.1.1 sign-off,
                                                               the grade and CI, run 26
``make ci``               clean clone of 3638f03  505 s        through .ci/run with an empty HOME,
                                                               22 steps passing, grade flow 424 s
``make ci``               clean clone of 130355c  997 s        through .ci/run with an empty HOME,
                                                               25 steps passing, beside release
                                                               1.2.1's flow at 8 threads, run 26
``make signoff``          clean clone of 01143d4  12,626 s     three lanes side by side at 5 threads
                                                               each, run 27
``make ci``               clean clone of 57b7e16  868 s        through .ci/run with an empty HOME,
                                                               25 steps passing, run 27
``make signoff``          clean clone of e3bf5bb  11,738 s     three lanes side by side at 5 threads
                                                               each, run 28
``make ci``               clean clone of 9a461a9  810 s        through .ci/run with an empty HOME,
                                                               27 steps passing, run 28
``make signoff``          clean clone of 477aed9  13,140 s     three lanes side by side at 5 threads
                                                               each, coverage and mutants judged,
                                                               run 29
``make ci``               clean clone of 477aed9  918 s        through .ci/run with an empty HOME,
                                                               27 steps passing, beside ``make
                                                               views``, run 29
``make views``            run 29's databases      19 min 40 s  ``make views views-compare`` at 3
                                                               threads, beside CI
``make views``            run 28's databases      19 min 20 s  ``make views views-compare`` at 3
                                                               threads, beside the own checks; the
                                                               1.1.1 comparison, which the LEF
                                                               miss stopped, took 1 min 46 s after
``make views``            run 27's databases      17 min       ``make views views-compare`` at 3
                                                               threads, beside the sign-off of 1.1.1
                                                               and 1.2.1
``make views``            run 16's database       6 min 55 s   with ``make views-compare``, 4
                                                               threads, beside the hold buffer
                                                               breakdown and the pictures
========================  ======================  ===========  ========================================

The flow step of ``make ci`` runs synthesis to global placement, which
release 1.1 does not change. CI takes near 10 minutes on a faster machine
and 15 on this one.
