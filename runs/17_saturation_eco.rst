.. ===========================================================================
.. 17_saturation_eco.rst : saturation count ECO on the 1.1 database
.. ===========================================================================

==================================================
Run 17: saturation count ECO on the 1.1 database
==================================================

1. Run
======

The ECO of release 1.2 (doc/plan.rst, section 11) was built with
``make eco NUM_CORES=8`` on the 1.1 database of run 16, which build/ held
from a clean clone of 30b2bae. The 1.1 stage was reused by its input hash
(``base: release 1.1 database reused``), so no 1.1 stage ran again. This is a
development run and not the release run of 1.2: the release run is
``make signoff`` from a clean checkout with build/ empty, and it has not been
made.

2. Netlist comparison
=====================

The patched copy synthesizes to 45,119 cells, 669 more than the frozen
44,450. ``eco/saturation/eco_diff.py`` compares it with the frozen
synthesized netlist endpoint by endpoint. A comparison of cone structure
alone flagged 5,148 of the 9,621 endpoints, because ABC maps unchanged logic
differently once any of it changes. ABC's ``fraig`` on a miter of the two
netlists, with register and port outputs as free inputs, then proved 9,463
of the 9,485 common endpoints equal in 8 s. The 22 it did not prove are the
changed ones of the plan, and the 136 new registers have no counterpart.

.. code-block:: text

   alias g_lane\[4\].u_lane.u_capture.read_valid$_DFF_P_ g_lane\[0\].u_lane.u_capture.read_valid$_DFF_P_
   alias g_lane\[4\].u_lane.u_interpolate.interpolate_valid$_DFF_P_ g_lane\[0\].u_lane.u_interpolate.interpolate_valid$_DFF_P_
   eco_diff: 9621 endpoints, 9485 in both netlists, 22 not proven equal
   eco_diff: 136 new registers
   eco_diff: 1240 cells to add (136 registers, 1104 gates, 23 of them inverters on reused nets)
   eco_diff: 22 database pins to reconnect
   eco_diff: 442 database cells to remove

The two aliases are registers that synthesis merges across the lanes and
names after another lane in the patched netlist. The changed endpoints are
``result_data[15:0]`` and six registers of the request parser
(``state_q[2]``, ``state_q[4]``, ``status_q[3:0]``). The new logic reuses
every database net whose simulated signature (8,192 patterns of mixed
density) matches, and a random signature that agreed where the functions
differ would be caught by the sign-off's ``equiv``.

3. Edit, placement and repair
=============================

The edit removes the 442 cells, adds the 1,240 cells and reconnects the 22
pins on the database after the 1.1 route ECO (``5_1_grt_eco.odb``). The new
flip-flops are SDFH cells, each on the leaf of the ungated clk tree that
serves the nearest register of its lane's interpolation or register stage
(21 leaves), and stitched behind the nearest chain flop in a chain below its
share, so that the 16 chains hold 500 or 501 flops. The repair holds every
1.1 cell in place, takes back any size that the resizer made wider, and
times the unchanged nets with the 1.1 extracted parasitics.

=================================  ==========  ==========
Step                               func        shift
=================================  ==========  ==========
cells added by the repair          252         45
1.1 cells resized, no wider        29          0
1.1 cells made wider, restored     36          0
worst setup after repair, SS       +10.0 ps    --
=================================  ==========  ==========

Three placements were tried. The first put each new cell at the mean of the
cells it connects to. Through the read multiplexer and the reset and select
nets this pulled nearly all of them, the count registers of all eight lanes
too, into one cluster above the middle of the block. The detailed router met
31,479 violations after its first pass against 11,926 in run 16, with
290,310 um of wire against 262,242, and the run was stopped in its second
pass. The second puts each new register in the middle of its module's 1.1
registers and each gate at the median of its neighbours, with nets of more
than 16 pins counted by their driver alone. Its total half-perimeter wire
grows from 245,636 um to 268,010 um, most of it on the 128 count bits that
cross from the lanes to ``result_data`` in the middle. The router met 22,208,
6,899, 6,042 and 4,865 violations after its first four passes (run 16:
11,926, 891, 453 and 0), and its fourth pass took over 40 minutes on the
cluster of the read multiplexer above the middle of the block. The third
adds one free site on each side of every new cell (``ECO_PADDING``), to
spread the pins of that cluster. Its repair added 261 cells in the
functional mode and 48 in the shift mode and ended at +10.6 ps of setup and
+8.0 ps of hold at SS with the 1.1 parasitics on the unchanged nets. Its
first routing pass still left 21,999 violations and 289,663 um of wire, so
the spacing of the cells is not the cause. A fourth attempt with two free
sites on each side was started in the last hour of the work recorded here.

17_saturation_eco.png shows the third attempt's database at global route
(``make eco-png``), with every cell that 1.1 lacks in red: the count logic
beside the lanes' register stages above the tables, and the read logic in
the cluster above the middle of the block.

The cause is the structure of the new read logic. Synthesis of the flat
patched copy folds the per-lane multiplexer of the register read data into
the phase multiplexer in front of ``result_data``, so the copied logic
brings each lane's register bits to the middle of the block on wires of
their own. Of the 128 per-lane read data signals of bits 15 to 0 (5 registers
in 1.1), only 40 exist as nets in the 1.1 database, so the new logic cannot
simply be spliced in behind them. A smaller patch follows from the
specification: 1.1 reads 0 at address 0x05, so the new next state of
``result_data[k]`` is its 1.1 next state ORed with ``finish``, a decode of
address 0x05 and bit ``k`` of the addressed phase's count. That keeps the
1.1 read logic, and only the 16 count multiplexers of eight inputs and their
gates are new. It is the next step, with the sign-off's ``equiv`` as the
proof.

4. Results
==========

No attempt has reached a routed database yet. The slack of the changed
endpoints in 1.1, read before the edit from the final database of run 16
with its extracted parasitics (``make eco-slack-before``), is given in the
following table in ps. The count bits do not exist in 1.1, so the lane
registers written through the same decode stand for them.

=======================================  ==========  ==========
Endpoints at SS                          func        shift
=======================================  ==========  ==========
``result_data[15:0]``                    +52.6       +52.6
lane registers (``u_registers``)         +115.8      +115.8
request parser (``u_cfg_parser``)        +327.4      +327.4
whole block                              +20.2       +29.4
=======================================  ==========  ==========

The bench of the ECO configuration (``signoff run
signoff/embarras_lin_saturation.toml --only
lock,design,bench,coverage,mutants``) passed: bench 16 of 16 items, coverage
3 of 3, mutants 2 of 2, in 4 min 54 s at 6 jobs beside a detailed route. The
run ``saturated`` reaches the hold at 65,535 and took 1.98 s of the 9.9 s of
all twelve runs on RTL (the budget is 40 s). On the synthesized netlist of the
patched copy the hold alone took 3.8 s. The four-state and clock gate checks
pass on the patched copy (``FOURSTATE PASS``, ``CLOCK GATE PASS 5 runs``).

5. Open
=======

* The detailed route of the second and third placements had not ended when
  this record was written.
* Not run: the sign-off of embarras_lin_saturation on a routed database, the
  own checks on it (scan shift, clock report, floorplan, SLVT, cells), the
  views of 1.2, gate simulation of the final netlist, and the release run of
  1.2 (``make signoff`` from a clean checkout).
* The sign-off's ``design`` check takes at most twelve bench runs. In the
  ECO configuration the run ``hazards`` repeats its two rounds with the next
  seed, in place of the frozen configuration's run ``hazards +seed=2``, which
  also moved the phase of ``cfg_clk``. That phase shift is not covered in
  the ECO configuration.
