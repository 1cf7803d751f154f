.. ===========================================================================
.. 16_port_clocks_release.rst : port register trunks with a 34 ps cap
.. ===========================================================================

=======================================================
Run 16: port register trunks with a 34 ps cap, release
=======================================================

1. Run
======

``make signoff NUM_CORES=8`` on a clean clone of 30b2bae with an empty build
folder, in one piece: 2 h 40 min 44 s (11:54 to 14:35, wall clock of
``/usr/bin/time``), alone on the machine. Each of its two detailed routes took 39 min 48 s
(``DRT-0267`` elapsed time). It ended
``SIGNOFF PASS embarras_lin: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and exit status 0, and every own
check passed: scan shift through all 16 chains (``SCAN PASS 16 chains, 492
to 493 flops``), the clock report at SS and FF, the floorplan check
(``check_floorplan: all targets met``), the SLVT share (0.00 % of 46,340
cells), the four-state check (``FOURSTATE PASS: 400 cycles``) and the clock
gate check (``CLOCK GATE PASS 5 runs``). The lock check is not applicable in
a clone that has no locked limits beside it. The scan shift check's bad
input still fails on this database and its chain file (``make
check-scan-bad``: ``SCAN FAIL 266 misses``). This run is release 1.1,
and runs/signoff.csv holds the figures that it recorded.

30b2bae is run 15's flow (5a0e88c) with the cap on the earliest register of
a port register trunk lowered from 38 to 34 ps in the flow's estimate at SS
(``PORT_CLOCK_MAX_LEAD_PS``, flow/backend.mk). Run 15 missed the sign-off's
port register window of 45.2 ps by 1.2 ps with the 38 ps cap, and the
sign-off measured 8.4 ps more lead than the estimate, so 34 ps leaves about
3 ps under the window. The clock tree stage now builds, in this order, the
port register trunks (flow/port_clock.tcl), the chains in tree order
(flow/scan_reorder.tcl) and the table clock lead.

2. Port register clocks
=======================

flow/port_clock.tcl takes the 368 port capture registers and the 368
registers behind them (the second transmit rank and the first stage behind
each count register) off the register tree and hangs them on 8 trunks of at
most 128 registers with 80 leaves of at most 16 registers within 25 um. Each
trunk starts on a level-1 buffer of the tree and gets delay buffers until
its registers lead the register mean by about 28 ps, with none ahead by more
than 34 ps. The stage's last pass gave these leads (SS, placement
parasitics):

.. code-block:: text

   port_clock: 368 port registers, 368 registers behind them
   port_clock: 8 trunks, 80 leaves, 12 clock buffers left without sinks removed
   port_clock: register mean arrival at SS 287.7 ps, target lead 28.0 ps
   port_clock: pass 5 port_clock_trunk_buffer_0  ...  6.8 ps ahead, at most 15.5
   port_clock: pass 5 port_clock_trunk_buffer_4  ... 30.4 ps ahead, at most 32.2
   port_clock: pass 5 port_clock_trunk_buffer_7  ... 16.9 ps ahead, at most 18.7

The clock report of the final database (``make clock-report``, extracted
parasitics, arrivals midway between early and late) gives the capture
registers' arrivals in the following table in ps, beside runs 11 and 14.

=======================  ===============  ===============  ===============
Group, SS                Run 11           Run 14           Run 16
=======================  ===============  ===============  ===============
clk register mean        248.9            249.3            252.5
tx_in capture            225.3 to 276.1   238.3 to 258.3   219.0 to 231.0
adc_count capture        225.3 to 276.1   236.9 to 258.9   214.2 to 241.8
tx_out launch            --               --               214.3 to 232.6
=======================  ===============  ===============  ===============

Run 11 gave one range for all port registers. At FF the transmit capture
registers arrive at 125.3 to 134.8 ps and the count capture registers at
123.0 to 143.8 ps, against a mean of 145.5 ps. Every port capture register
is now clocked ahead of the mean at both corners, and the second transmit
rank moves with the first (tx_out launch), so the rank-to-rank wire needs
no hold delay. The sign-off's port register window:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
     port_skew/func/SS/clk: 0.038295 ns (at most 0.045211),
       g_lane[5].u_lane.u_capture.port_count[1]$_DFF_P_/CLK at 0.2142,
       mean 0.2525; 0 of 761 port registers over
     port_skew/func/FF/clk: 0.024398 ns (at most 0.045211)
     slew/func/TT: 32.52 ps (at most 60); 0 of 7886 pins over

3. Results
==========

The figures of the final database are given in the following table beside
runs 11 (release 1.0) and 14. Hold buffers are counted by
scripts/hold_buffers.tcl (``make hold-buffers``), the rest are the
sign-off's figures after extraction.

=============================  ===============  ===============  ===============
Figure                         Run 11           Run 14           Run 16
=============================  ===============  ===============  ===============
Hold buffers, scan data (SI)   2,521            34               36
Hold buffers, port registers   1,256            1,256            749
Hold buffers, other            372              533              554
Hold buffers, mixed            420              0                49
Hold buffers, table inputs     0                0                7
Hold buffers, total            4,569            1,823            1,395
Placed cells                   49,931           47,209           46,869
Cell area (um2)                7,162.7          6,965.1          6,948.3
Wire length (um)               253,070          259,509          260,757
Chain wire, flop to flop (um)  13,943           21,549           23,957
Power at TT, workload (mW)     97.60            97.35            97.67
Setup func SS / TT / FF (ps)   +22.3 / +260.0   +20.6 / +258.7   +20.2 / +253.5
                               / +309.7         / +310.2         / +329.5
Setup shift SS / TT / FF (ps)  +22.3 / +287.0   +35.4 / +300.6   +29.4 / +296.5
                               / +423.0         / +441.7         / +439.6
Hold, both modes, SS/TT/FF     +12.3 / +7.9     +21.5 / +12.3    +23.3 / +14.5
(ps)                           / +3.0           / +4.0           / +4.5
Static drop VDD / VSS (%)      2.87 / 2.63      2.86 / 2.63      2.87 / 2.63
Port register window, SS (ps)  19.0             15.7             38.3
=============================  ===============  ===============  ===============

The hold buffers came from four stages: the clock tree stage 1,075, the
shift hold stage 217, global route 93, and the route ECO 10 (9 in its
functional round, 1 in its shift round). The first routed database had
-3.1 ps of hold at FF on 9 endpoints in the ECO's estimate, so the ECO
repaired them
(``route_eco: func after fast ... hold 2.2 ps``) and the block was routed in
detail twice. The hold at FF after extraction is +4.5 ps, so the recovery
leaves 4.5 ps of margin there (+3.0 ps in 1.0).

The worst setup paths of 1.0 after the recovery: the crossing from the
command word to the result register (``u_cfg_handshake.command_phase[0]`` to
``u_core_control.result_data[16]``, bounded by its one-period
``set_max_delay``) is the worst setup path of the shift mode at SS, +29.4 ps
(+22.3 ps in 1.0). The worst path of the functional mode at SS is a core
path, from the request synchronizer's output
(``u_core_handshake.u_request_sync.data_out``) to
``g_lane[2].u_lane.u_adapt.write_word[60]``, +20.2 ps (the worst core path of
1.0 was +27.0 ps, step size to write word). Other sign-off figures: no
routing overflow, 0 router violations, DRC 0 markers judged, LVS clean (0 of
47,775 nets open, 0 shorts), 0 slew and capacitance misses.

4. Hold buffer breakdown
========================

scripts/hold_buffers.tcl on 6_final.odb (``make hold-buffers``):

.. code-block:: text

   Hold buffers in 6_final.odb, named holdN
   BUFx2_ASAP7_75t_R                1395
   total                            1395

   Hold buffers by the class of the endpoints they serve
   ----------------------------------------------------------
   Class                      Buffers      Chains   Endpoints
   ----------------------------------------------------------
   table inputs                     7           7          48
   scan data (SI)                  36          32          25
   port registers (D)             749         603         368
   other                          554         478         956
   mixed                           49          49           -
   ----------------------------------------------------------
   total                         1395        1169        1397
   ----------------------------------------------------------
   mixed chains reaching other+table: 49

The clock hops of the other class at FF (``HOLD_CORNER=fast``,
``HOLD_CLASS=other``, with the sign-off's FF parasitics; single-endpoint
chains; skew is the late capture clock less the early launch clock, and Late
is the same without derates, in ps):

.. code-block:: text

   Hop                Chains  Buffers      Min     Mean      Max     Late
   port to gated          49       49        -        -        -        -
   free to gated         277      320     14.1     28.0     40.9      8.2
   free to free           15       16     28.3     41.4     51.5     23.1
   port to free            9        9        -        -        -        -
   gated to free          98      128     17.9     34.4     46.1     12.2

5. What stays
=============

The port registers keep 749 buffers on 603 chains. A sample path at FF, with
the sign-off's FF parasitics (``HOLD_CLASS=port``):

.. code-block:: text

   135.5   g_lane[6].u_lane.u_adapt.write_word[39]$_DFF_P_/CLK
   135.5 v input external delay
   136.5 v tx_in[204] (in)
   149.4 v hold8259/Y (BUFx2_ASAP7_75t_R)
   161.5 v input811/Y (BUFx2_ASAP7_75t_R)
   173.2 v hold8260/Y (BUFx2_ASAP7_75t_R)
   134.4 ^ u_tx_pipe.rank_in_q[204]$_DFF_P_/CLK  (port_clock trunk 2)
   147.4   data required time (8.0 uncertainty, 5.0 library hold)
    25.9   slack (MET)

The input delay counts from the early arrival of the reference register
(135.5 ps with the 5 % derate), and the capture register's early arrival is
134.4 ps: at FF the lead that is about 16 ps at the mean shrinks to about
1 ps on the early clock, because the trunks are set by their lead at SS.
The 8 ps of hold uncertainty and 5 ps of library hold then exceed the input
buffer and its wire (about 13 ps), and the repair adds buffers until its
8 ps margin is met. By the sign-off's figures one buffer would have been
enough here (about 13 ps of slack without hold8260); the repair ran on
estimated parasitics before routing. More lead
at SS would cut this class further but breaks the sign-off's window of
45.2 ps (run 15 at 46.4 ps with a 38 ps cap), so the window bounds it.

The other class (554) and the mixed chains (49) are the lanes' hops between
the gated adaptation stages and the ungated registers, as in run 14
(runs/14_chain_order_release.rst, section 3): the eight lane clock gates
have small trees of their own from the clk port, so such a path shares only
the port with its capture clock and takes the 5 % derate on both branches.
The sample path through hold8736 (``interpolate_word[15]`` to
``product_word[15]`` in lane 1) launches at 126.4 ps on the register tree
and captures at 158.5 ps behind the lane's clock gate. 58 of these chains
start at port registers, whose clocks now run early, and the 49 mixed chains
reach both other endpoints and table inputs. The table inputs keep 7 buffers
on the write data and read address pins (48 endpoints), whose clock pins
lead the register mean by 14.8 to 54.7 ps at SS. These stay.

The scan data pins keep 36 buffers on 25 endpoints (run 14: 34); they were
not read further in this run.

Picture: 16_port_clocks_release.png (final database, hold buffers red,
port register trunk and leaf buffers blue).
