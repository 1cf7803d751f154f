.. ===========================================================================
.. 03_no_slvt.rst : global placement with SLVT barred everywhere
.. ===========================================================================

================================
Run 03: SLVT barred everywhere
================================

1. Run
======

The flow of run 02 was repeated with ``*_ASAP7_75t_SL`` added to the
dont-use list, from synthesis on (``FLOW_VARIANT=no_slvt``). Synthesis gave
44,450 cells and 6,067 um2, almost the same as with SLVT.

2. Results
==========

The worst paths are given in the following table.

=====================================================  ============  ========
Endpoint                                               Stage         Slack ps
=====================================================  ============  ========
lane 5 ``write_word[44]`` from ``step_sum2[14]``       step          -53.2
lane 6 ``u_macro/raddr_in[5]`` from                    difference    -43.5
``u_capture.previous_count[1]``
lane 6 ``read_segment[5]``                             difference    -31.1
lane 7 ``sample[2]`` from ``interpolate_sum[6]``       interpolate   -17.3
=====================================================  ============  ========

TNS was -681.2 ps over 31 endpoints, of which 12 are the slope bits of lane
5's step stage. Hold with ideal clocks was +18.8 ps. The step path shows the
same pattern as run 02, a scan flop driving a long net::

    17   36.7  238.0  238.0 ^ g_lane[5].u_lane.u_adapt.step_sum2[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6  142.9  381.0 ^ _40856_/Y (OA222x2_ASAP7_75t_R)

The accumulate loop itself kept +174.8 ps and the step loop itself
(``write_word`` to ``write_word``) +174.0 ps.

3. Decision
===========

Without SLVT the step stage misses the stage target of -45 ps, and nothing
else does. SLVT is therefore barred in the dont-use list and given back
after global placement only to the cells of failing paths that end in a
lane's loop registers (``loop_acc*``, ``loop_hits``, ``write_word``), by
flow/loop_vt.tcl. On this database one pass swapped 57 cells and left the
worst step path at +20.4 ps.
