.. ===========================================================================
.. 05_table_feed.rst : table supply fed straight from M8
.. ===========================================================================

================================
Run 05: table supply from M8
================================

1. Cause
========

The drop estimate of run 04 put the worst node at the tables::

    Worstcase IR drop: 1.91e-01 V
    Percentage drop  : 30.32 %

The table grid reached the mesh only through the core M6 straps. The core M5
straps stop at each table's halo, so every table drew its current along
0.288 um M6 straps to the nearest core M5 strap that met an M8 strap. With
M8 at a 21.6 um pitch, most of the mid-height band was fed in that way, and
cells beside the tables sagged too (131 mV at the west edge).

2. Fix
======

The table grid now has its own M5 to M8 stacked vias, so each table rises
straight to the M8 straps that cross it, and the M8 pitch was halved to
10.8 um, the pitch of the M5 and M6 straps (flow/pdn.tcl). The M9 pitch and
all widths are unchanged. The floorplan and placement were run again with
``make flow-ci`` and ``make place`` (7 min 33 s from the synthesized netlist).

3. Results
==========

The figures before and after the fix are given in the following table. The
drop is the static estimate at 0.63 V described in run 04.

=======================================  ===============  ===============
Figure                                   Run 04           Run 05
=======================================  ===============  ===============
Worst drop, VDD                          191 mV (30.3 %)  16.2 mV (2.57 %)
Worst drop, VSS                          158 mV (25.2 %)  18.3 mV (2.90 %)
Average drop, VDD                        36.2 mV          4.8 mV
WNS at SS, global placement              -43.5 ps         -21.2 ps
TNS at SS, global placement              -284.0 ps (19)   -216.3 ps (15)
WNS at SS, detailed placement            +34.7 ps         -0.6 ps
Accumulate loop, register to itself      +174.8 ps        +115.2 ps
Accumulate loop, worst into the loop     +45.9 ps         +43.2 ps
Step loop, register to itself            +174.0 ps        +164.1 ps
Step loop, worst into the loop           +20.4 ps         +75.5 ps
SLVT cells                               57               0
Design area                              8,586 um2        8,585 um2
=======================================  ===============  ===============

The grid change moved the placement. After global placement all 15 failing
endpoints are lane 7's ``sample`` register, 16 cells from
``interpolate_sum[6]``::

    4   41.3  180.6  180.6 v g_lane[7].u_lane.u_interpolate.interpolate_sum[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   15    9.6   67.2  756.4 ^ _55143_/Y (AO21x1_ASAP7_75t_L)
    1   11.1   82.9  839.3 ^ _55197_/Y (AO21x1_ASAP7_75t_L)
             -47.2  830.0   library setup time

The saturation select fans out to all 16 bits, and each bit then drives the
long net to the ``sample`` register at the south pins. No loop path failed,
so flow/loop_vt.tcl placed no SLVT cell::

    loop_vt: pass 1, no failing loop endpoints, 0 cells on SLVT

After detailed placement the only miss is a crossing bound of one clk period
(``set_max_delay 904.22``) from ``u_cfg_handshake.command_phase[0]`` to
``u_core_control.result_data[17]``, by 0.6 ps, and TNS is -1.8 ps over 4
such endpoints. Every clk-to-clk path meets.

4. Not checked
==============

The drop figures are estimates from a guessed activity of 0.1 with 3 mW a
table. Sign-off's own analysis, at its corner and from the workload's
activity, has not been run, and neither have the clock tree and routing.
``make flow-ci`` still fails on the constraints (section 3 of run 02).
