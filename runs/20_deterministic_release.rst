.. ===========================================================================
.. 20_deterministic_release.rst : one database per commit, release 1.2
.. ===========================================================================

=====================================================================
Run 20: port register trunks in name order, release 1.2 built twice
=====================================================================

1. Run
======

Commit c392d29 changes one thing against 72363bf, the design commit of run
19's release run B: flow/port_clock.tcl orders the port registers and the
registers behind them by instance name. It had sorted them with ``lsort
-unique`` on their database handles, whose text holds a memory address, and
its clusters halve a sorted list of coordinates in which many registers share
an x or y, so that the trunk and leaf membership, and with it the
legalization and everything after it, changed from one session to the next
(runs/19_saturation_release.rst, section 5). No other script, setting, RTL,
constraint or limit changed.

Two clean clones of c392d29 (``rel20a`` and ``rel20b``) each ran ``make
signoff NUM_CORES=8`` with build/ empty, side by side and started two
seconds apart, beside each other only (16 threads on 15 cores). Each built
release 1.1 from the RTL with its sign-off and own checks, then the ECO with
its sign-off and own checks. The clones stood beside the lock folder, so
the sign-off's ``lock`` check was judged in both configurations.

==========  =======  ==========================================
Clone       Status   Time of ``make signoff``
==========  =======  ==========================================
rel20a      0        10,272 s (2 h 51 min 12 s)
rel20b      0        10,294 s (2 h 51 min 34 s)
==========  =======  ==========================================

Both took about 40 minutes longer than run 19's run B (7,935 s), which
shared the machine with one other run for part of its time.

2. One database per commit
==========================

The two builds gave the same result. Every database under
build/flow/results (synthesis to the final database of 1.1 and of the ECO,
the ECO's intermediate stages included) has the same MD5 sum in both clones.
The SPEF files differ only in their ``*DATE`` line, and the GDS files only
in the modification times of their library and structure headers (records
BGNLIB and BGNSTR: 170 of 6,593,479 records in 1.1, 173 of 6,981,375 in
the ECO). The sign-off reports of both configurations give the same value
for every figure except the measured RTL simulation time. The two scan chain
files are the same.

So a clean ``make signoff`` of this commit at 8 threads gives one database
of 1.1 and one of 1.2 on this machine. Other thread counts were not run.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS embarras_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embarras_lin_saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run writes the figures with
``--record`` (``17 figures were written to runs/signoff.csv, not
compared``); runs/signoff.csv holds the figures that rel20a recorded for both
configurations. The own checks passed on both databases in both clones:
``SCAN PASS 16 chains, 492 to 493 flops`` (1.1) and ``500 to 501 flops``
(1.2), ``check_floorplan: all targets met``, ``check_vt: SLVT share 0.00%
within 25.0%``, ``FOURSTATE PASS: 400 cycles``, ``CLOCK GATE PASS 5 runs``,
the clock report at SS and FF, ``eco-except: the 41 removed cells are all
listed`` and ``ECO CELLS PASS``.

The ECO's stages on the new 1.1 database:

.. code-block:: text

   eco_edit: 41 cells removed, 1009 cells added (136 flip-flops), 41 empty nets dropped
   eco_edit: 136 new flip-flops on 22 leaves of the ungated clk tree
   eco_edit: scan enable of the new flops through 27 new buffers
   eco_repair: func  before slow setup   -342.3 ps  hold    -30.6 ps
   eco_repair: func: 100 cells added
   eco_repair: func  after  slow setup      4.8 ps  hold     22.7 ps
   eco_repair: shift: 21 cells added
   [INFO DRT-0199]   Number of violations = 0.
   eco_vt_swap: func  before slow setup    -17.4 ps  hold     20.9 ps
   eco_vt_swap: func pass 1: 56 paths under the margin, 95 cells swapped
   eco_vt_swap: func  after  slow setup     12.6 ps  hold     20.9 ps
   eco_vt_swap: shift: 0 cells swapped to their low threshold twins
   check_cells: added                         1157 (limit 2800)

The detailed route ended with 0 violations (281,363 um). As in run 19, the
route put the setup of 1.1 paths below the global route estimate (+4.8 ps
to -17.4 ps), and 95 threshold swaps on the routed database closed it.

4. Results
==========

The figures of 1.1 and 1.2 from this run are given in the following table
(sign-off figures of rel20a, the same in rel20b; setup and hold in ps).

====================================  =========================  =========================
Figure                                1.1 (run 20)               1.2 (run 20)
====================================  =========================  =========================
logic cells / placed cells            41,436 / 46,870            42,058 / 47,986
cell area                             6,948.4 um2                7,100.2 um2
wire                                  260,877 um                 281,363 um
power at TT, bench ``workload``       97.67 mW                   98.00 mW
setup func SS / TT / FF               +21.0 / +251.2 / +311.4    +12.6 / +251.7 / +307.6
setup shift SS / TT / FF              +32.6 / +297.7 / +438.6    +60.1 / +304.2 / +433.5
hold SS / TT / FF, both modes         +23.6 / +14.0 / +4.6       +20.9 / +12.1 / +3.5
port register window at SS            37.8                       39.4
static drop VDD / VSS                 2.886 % / 2.631 %          2.894 % / 2.631 %
hold buffers                          1,396                      1,472
scan chains                           492 to 493 flops           500 to 501 flops
====================================  =========================  =========================

This 1.1 database is close to run 16's in every figure (run 16: 46,869
placed cells, 260,757 um, setup at SS +20.2 ps, hold at FF +4.5 ps, VDD
2.87 %, window 38.3 ps, 1,395 hold buffers) but is not the same database:
the name order is a third order, after run 16's and run 19's handle orders.
The VDD drop of both databases sits 0.1 % under the limit, against 2.990 %
and 2.999 % in run 19's run B. The worst VDD point is in the same place in
both runs, the bottom row under the M9 strap at x = 103 um, where the port
register trunk and leaf buffers of flow/port_clock.tcl stand. The cause of
the difference was not found: in both ECO databases the same twelve port
clock buffers stand within 8 um of that point, and the cells there draw
424.2 uW (run 20) against 425.9 uW (run 19, run B), read from the
sign-off's instance powers and IR voltages.

Cells of 1.2: no 1.1 logic cell moved, 41 removed, 119 resized in place
(the 95 threshold swaps and 24 repair sizes, none wider), 1,157 logic cells
added against the estimate of 800 to 1,400 and the limit of 2,800 (1,009
from the edit with the 136 flip-flops, 27 scan enable buffers, 100 from the
functional repair and 21 from the shift repair). The sign-off's ``frozen``
figures agree (``cells_added 1157``, ``cells_removed 41``,
``cells_resized 119``, ``cells_moved 0``).

The slack of the changed endpoints at SS (``make eco-slack-before`` on the
1.1 database, ``make eco-slack-after`` on the ECO database, both in rel20a)
is given in the following table in ps. The lane register group of 1.2
includes the count bits.

==================================  ===============  ===============
Endpoints, func / shift             1.1 (run 20)     1.2 (run 20)
==================================  ===============  ===============
``result_data[15:0]``               +53.5 / +58.3    +60.1 / +60.1
lane registers                      +117.0 / +117.0  +44.8 / +85.3
count bits (``saturated``)          --               +44.8 / +229.6
request parser                      +328.6 / +328.6  +325.7 / +325.7
whole block                         +21.0 / +32.6    +12.6 / +60.1
==================================  ===============  ===============

The worst functional path at SS (+20.2 ps in run 16, +21.0 ps in this 1.1
database) is +12.6 ps in 1.2, a 1.1 path from a lane's table read segment
to its interpolation sum (``g_lane[2]``, ``read_segment[4]`` to
``interpolate_sum[8]``).

The hold buffers (``make hold-buffers``) by the class of the endpoints
that they serve:

=====================  ===============  ===============
Class                  1.1 (run 20)     1.2 (run 20)
=====================  ===============  ===============
table inputs           7                7
scan data (SI)         36               112
port registers (D)     750              750
other                  554              554
mixed                  49               49
total                  1,396            1,472
=====================  ===============  ===============

The views of both databases (``make views views-compare`` and ``make
eco-views`` in rel20a, 4 threads, each corner's model in a session of its
own) are compared in doc/integration.rst, section 9, by
scripts/views_table.py.

The picture (20_deterministic_release.png, ``make eco-png``) shows the 1.2
database with every cell that 1.1 lacks in red: the count logic above the
tables, the address and phase decode and the taps above the middle, and
the read patch at the ``result_data`` registers near the south edge.

CI from a clean clone of c392d29 through .ci/run with an empty HOME, beside
the views: ``ci: 19 passed, 0 failed`` in 381 s.

5. Open
=======

* The 1.1 database of this commit is not run 16's, the database whose views
  chip integration holds; 1.2 keeps the place of every cell of this
  commit's 1.1 database. The two differ by a few ps at the ports
  (doc/integration.rst, section 9).
* Hold at FF is +3.5 ps in 1.2 and +4.6 ps in 1.1. The sign-off's notes on
  closing (``signoff help closing``) give hold inside a block as 4 to 6 ps
  worse in flat timing at a top than alone, which this margin would not
  cover; the top's timing was not run.
* The VDD drop moved by 0.1 % between two 1.1 databases of the same flow
  for a cause not found (section 4).
* Whether the build repeats at another thread count was not run.
