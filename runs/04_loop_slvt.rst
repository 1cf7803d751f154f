.. ===========================================================================
.. 04_loop_slvt.rst : SLVT on the lane loops only, first clean CI run
.. ===========================================================================

=====================================
Run 04: SLVT on the lane loops only
=====================================

1. Run
======

The flow was run from a clean build with ``make flow-ci`` (synthesis to
global placement and both checks, 10 min 42 s on 8 threads), and then
``make place`` for resizing and detailed placement. SLVT was barred, and
flow/loop_vt.tcl ran after the scan stitching::

    loop_vt: pass 1, 12 failing loop endpoints, 57 cells on SLVT

2. Results
==========

The results after global placement and after detailed placement are given
in the following table.

===================================  ==================  ==================
Figure                               Global placement    Detailed placement
===================================  ==================  ==================
WNS at SS                            -43.5 ps            +34.7 ps
TNS at SS                            -284.0 ps (19)      0
Hold, ideal clocks                   +18.8 ps            +18.7 ps
SLVT cells                           57 (0.12 %)         57 (0.12 %)
Design area                          8,586 um2 (57 %)    8,589 um2 (57 %)
===================================  ==================  ==================

The DR-10 loop paths are given in the following table, at global placement.

==================================  ==============================================  ========
Loop                                Path                                            Slack ps
==================================  ==============================================  ========
Accumulate, register to itself      lane 6 ``loop_acc1[0]`` to ``loop_acc1[1]``     +174.8
Accumulate, worst into the loop     lane 6 ``accumulate_from_write`` to             +45.9
                                    ``loop_acc2[0]``
Step, register to itself            lane 4 ``write_word[51]`` to itself             +174.0
Step, worst into the loop           lane 5 ``step_sum2[14]`` to ``write_word[46]``  +20.4
==================================  ==============================================  ========

The worst path after global placement is the difference stage of lane 6,
14 cells from a capture register to the table's read address::

    3   36.5  211.3  211.3 ^ g_lane[6].u_lane.u_capture.previous_count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ... 10 MAJx2 stages of a ripple-carry subtract ...
    2   13.6   63.7  857.5 ^ _49646_/Y (XNOR2x2_ASAP7_75t_L)
              13.2  870.7 ^ g_lane[6].u_lane.u_table.u_macro/raddr_in[5] (fakeregfile_64x64)
             -50.0  827.2   library setup time

The capture registers sit at the north edge and the table at mid-height, so
the register drives 36.5 fF from an x1 scan flop. ABC sees no required time at
the table input beyond the clock period and maps the 14-bit subtract as a
ripple carry. The other 18 failing endpoints are lane 7's interpolate stage
(-17.3 ps at worst) and lane 6's ``read_segment``. The stage target of
-45 ps is met, and the resizer's buffering of the long nets in ``make place``
closes every path.

3. Faults found
===============

``make flow-ci`` fails in check_placed on the constraints, as in run 02.
The placement checks, the macro checks and the supply checks pass, and
check_floorplan meets every target. On the detailed placement every halo is
free of rows and cells, and the pin-side strips hold 22 to 25 % of cells.

A static drop estimate on the detailed placement (flow/layer_rc.tcl,
``analyze_power_grid`` fed over all M9 straps, 0.63 V, activity 0.1 and
3 mW a table) gave a worst drop of 191 mV (30.3 %) at the tables, with
131 mV at cells beside them. Run 05 follows this up.

4. Not checked
==============

Clock tree, routing and sign-off were not run. The drop figures are
estimates from a guessed activity, with a table model that has only a
typical view.
