.. ===========================================================================
.. 02_slvt_by_abc.rst : first global placement, SLVT left to ABC
.. ===========================================================================

==================================
Run 02: first placement, ABC SLVT
==================================

1. Run
======

The netlist of run 01 went through the floorplan, the scan flop swap, the
power grid, pin and table placement and timing-driven global placement
(``make global-place``). SLVT was open to synthesis and to the placer's own
repair. Timing below is at SS from placement parasitics with ideal clocks.

The placer reported::

    [INFO GPL-0106] Timing-driven: worst slack -1.2800093e-10
    [INFO GPL-1005] Routability final weighted congestion: 1.0535
    Design area 8558 um^2 57% utilization.

2. Results
==========

The setup results are given in the following table.

==============================  ==============================================  ========
Path                            Start and end                                   Slack ps
==============================  ==============================================  ========
Worst                           lane 7 ``interpolate_carry[13]`` to             -21.3
                                ``sample[0]``, 16 cells
Accumulate loop, itself         lane 3 ``loop_acc2[6]`` to ``loop_acc2[12]``      +236.1
Accumulate loop, worst input    lane 0 ``accumulate_from_loop`` to              +103.2
                                ``loop_acc1[2]``
Step loop, itself               lane 5 ``write_word[39]`` to itself             +266.2
==============================  ==============================================  ========

TNS was -117.1 ps over 9 endpoints, all in the interpolate stage of lane 7.
The worst path starts with a scan flop (SDFHx1, 231 ps clock to QN into
41.2 fF) and then runs through a slow OA31x2 (140 ps) fed by that slew.
Hold with ideal clocks was +12.2 ps. SLVT took 7,530 of 46,602 cells
(16.2 %), spread over the whole block by ABC.

3. Faults found
===============

The constraints of that time left the crossings into three synchronizer
first stages unbounded, so STA timed them on a common multiple of the two
periods (-137 ps at ``u_core_reset_seen_sync.stage1_q``). A later revision
of constraints/func.sdc removed these paths, and all figures in the table
are from that revision.

``check_setup`` reports 18 inputs without an input delay (``rst_n``,
``cfg_rst_n``, ``scan_in``), 16 outputs without an output delay
(``scan_out``) and 16 unconstrained endpoints, so ``make flow-ci`` fails
here. These belong to the constraints and stay open.

``make place`` then stopped in legalization::

    [WARNING DPL-0004] Placed in rows check failed (904).
    [ERROR DPL-0033] detailed placement checks failed.

The 904 instances were endcaps and cells inside the 40 % density strips in
front of the table pins, which the legalizer treats as hard blockages. The
strips are now removed before detailed placement (flow/release_strips.tcl).

4. Decision
===========

SLVT met the stage target but sits on every kind of path. Run 03 bars it, to
find out which paths need it.
