.. ===========================================================================
.. 18_saturation_read_patch.rst : saturation count ECO, read and count patches
.. ===========================================================================

=====================================================================
Run 18: saturation count ECO with its own read and count logic
=====================================================================

1. Run
======

A development build of release 1.2 (doc/plan.rst, section 11) on a clean
clone of 5531fab with an empty build folder, ``make base NUM_CORES=8`` and
then ``make eco NUM_CORES=8`` in six attempts, each with the sign-off of
embarras_lin_saturation (``signoff run signoff/embarras_lin_saturation.toml
-j 8``, not recorded) and the ECO's own checks. This is not the release run
of 1.2: that is ``make signoff`` from a clean checkout of the 1.2 commit with
build/ empty, and it has not been made.

The 1.1 stage took 61 minutes (``make base``, 23:15 to 00:20, two detailed
routes of 20 and 23 minutes). Its sign-off, run beside the first ECO route
(``signoff run signoff/embarras_lin.toml -j 6``, 11 min 51 s), ended
``SIGNOFF PASS embarras_lin: 29 passed``. The database is not the one of run
16, whose build folder was not kept: the same inputs give 46,899 placed
cells against 46,869, 261,111 um of wire against 260,757, functional setup
at SS of +17.7 ps against +20.2, hold at FF of +4.0 ps against +4.5 and a
VDD drop of 2.990 % against 2.87 %. The tools of the machine are the only
input that changed, so run 16's database cannot be rebuilt here, and the ECO
works on this rebuild of 1.1 (section 6).

2. Attempts
===========

The attempts are listed in the following table. Cells are those that the
edit adds and those that each mode's repair adds; the router's violations
are those after each pass of the ECO's detailed route. Run 16's route of 1.1
passed 11,926, 891, 453 and 0 violations, and this session's rebuild 11,977,
903, 425, 7 and 0.

=======  ==========================================  ======  ===========  ==================================  ==========  =====================================
Attempt  Change                                      Edit    Repair       Router violations                   Wire um     Sign-off
=======  ==========================================  ======  ===========  ==================================  ==========  =====================================
1        read patch (section 3)                      752     139 + 47     14,966, 1,356, 682, 9, 0            273,927     FAIL: structure, equiv, slack
                                                                                                                          (-187.4 ps), electrical, frozen, 8
                                                                                                                          more
2        edit proved by ABC, cones copied whole      907     268 + 57     14,981, 1,512, 928, 15, 12, 0       275,743     FAIL: slack (-18.0 ps), electrical
         where needed, repair on estimates                                                                                (35 pins), ir (VDD 3.024 %); 26 passed
3        count cones copied whole                    1,071   stopped      --                                  --          -- (-43.5 ps at global route)
4        count next state built, hold repair on      979     stopped      --                                  --          -- (-7.9 ps at global route)
         the ECO's endpoints, scan enable buffers
5        count prefix in groups of four              1,003   109 + 14     17,821, 2,191, 1,471, 115, 2, 2, 0  281,417     FAIL: slack (-20.7 ps, 1.1 paths),
                                                                                                                          electrical (100 pins); ir 2.998 %;
                                                                                                                          27 passed
6        setup repair at every endpoint, slew and    1,003   131 + 21     18,178, 2,306, 1,268, 70, 11, 10,   281,417     FAIL: slack (-21.9 ps, 1.1 paths),
         load margins on the ECO's nets                                   7, 7, 0                                         electrical (23 scan enable pins);
                                                                                                                          ir 2.999 %; 27 passed
7        taps of 1.1 nets at their drivers, scan     1,009   126 + 24     18,873, 3,068, 1,999, 457, 341,     --          not run
         enable buffers BUFx6f                                            262, 262, 166, 157, 113, not ended
=======  ==========================================  ======  ===========  ==================================  ==========  =====================================

**Attempt 1.** The read patch replaced the copied read multiplexer of run 17
(section 3), and the route converged like 1.1's for the first time. The
sign-off found three faults of the scripts:

* Six request parser registers had no driver. Their new next states matched
  database nets on all 8,192 simulation patterns although the functions
  differ (the address compare against 5 is rarely true on random patterns),
  so the edit reconnected them to their own old nets, and the sweep of the
  old logic then removed those nets' drivers. The sign-off's ``equiv``,
  ``rtl`` and ``gatesim`` failed with them.
* The repair read the 1.1 extracted parasitics for the unchanged nets. Once
  a SPEF is read, the timer gives a net that it lacks no wire at all, so
  the new and changed nets had no wire in the repair: it ended at +10.5 ps
  while the routed database missed setup by 187.4 ps at
  ``result_data[15]``, whose new gate sat 61 um from its register.
* The sign-off's frozen check counts no fill or decap cell and fails an
  exception that matches no change, so ``FILLER_*`` is not listed.

**Attempt 2.** eco_diff.py now proves every changed endpoint of the edited
netlist against the patched netlist with ABC and copies a cone whole, with
only register and port outputs reused, where the proof fails (the six
request parser registers). Input ports are joined by name and constant nets
are never matched. The repair times every net on global route estimates,
the read gates of each bit sit at its register, and ``finish`` reaches them
through one new buffer. Setup missed by 18.0 ps on the clear of the counts,
which reused the 1.1 write decode of the lane registers and added three
gates behind it; the new flip-flops on the 1.1 scan enable nets took them to
0.41 ns of slew; and 79 hold buffers of the functional repair on 1.1 port
register paths near the south edge took the VDD drop to 3.024 %.

**Attempts 3 and 4** were stopped at global route. Copying the count cones
whole gave each lane its own decode but put the core reset six gates from
the register (-43.5 ps). eco_diff.py then built the count's next state
itself (section 4), which left a chain of fifteen OR2 gates at -7.9 ps.

**Attempt 5** builds the count's prefix in groups of four and holds hold
repair to the ECO's endpoints (section 5). Every ECO path met timing; the
VDD drop returned to 2.998 %. The new loads on 1.1 nets (the request
synchronizer, the command phase and field registers) slowed 29 1.1
endpoints by up to 20.7 ps at SS, which the repair had not judged, and 100
pins of the new nets were over the 0.32 ns slew limit (0.37 ns at worst),
because slews after routing came out up to 15 % above the estimate.

**Attempt 6** judges setup at every endpoint again and runs the design
repair with 25 % of slew and load margin on the ECO's nets, with the 1.1
nets held. The repair ended at +4.8 ps at SS on estimates, but the routed
database still missed by 21.9 ps at 33 1.1 endpoints behind ``taken_q`` and
by 10.4 ps in the shift mode at ``result_data[16]`` behind
``command_phase[1]``: the new gates that read those registers sat at the
median of their connections, so the 1.1 nets carried their wire. The 23
slews over the limit were all on the scan enable of the new flip-flops
(0.378 ns behind a BUFx2, which the design repair does not resize on a net
that both modes hold constant).

**Attempt 7** takes every 1.1 net that the patches read through a buffer or
inverter of its own placed at that net's driver, and gives the scan enable
buffers a BUFx6f. Its detailed route had not converged when this record was
written (section 6).

3. Read patch
=============

Flat synthesis of the patched copy merges each lane's register read
multiplexer into the phase multiplexer in front of ``result_data``, and run
17 copied that logic with every lane's register bits into the middle of the
block. Release 1.1 reads 0 at lane address 5, so eco_diff.py gives
``result_data[k]`` (k < 16) the next state

.. code-block:: text

   D_new[k] = D_1.1[k] | finish & (command_field[2:0] == 5) & count[command_phase][k]

from 109 cells: the decode of address 5 and phase (an OR3 and eight OR4),
four OAI22 and an OR4 per bit for the eight counts, and an AO21 per bit at
the register, with ``finish`` taken through a new buffer from the copy of
finish nearest to the 16 registers (3.1 um). The 1.1 read logic stays as it
is.

4. Count patch
==============

The patched netlist's cone of a count bit reused the 1.1 write decode of the
lane registers and put the reset and clear several gates from the register.
eco_diff.py builds the next state of each count bit as

.. code-block:: text

   keep  = !rst & !(request_seen & !taken_q & kind == WRITE & phase == p & address == 5)
   inc   = sample_clipped & !(count == 65535)
   D[k]  = keep & (count[k] ^ (inc & count[k-1:0] all ones))

with ``keep`` from one OA21 and a BUFx4 per lane, the reset taken from the
copy of the 1.1 reset tree nearest to the lane, and the all-ones prefix in
groups of four bits. Both patches are checked on the simulation patterns
when they are built and proved with the rest of the edit (section 5).

5. Proof, repair and scan enable
================================

``eco_diff: edit pass 2: 158 changed endpoints, 0 not proven equal to the
patched netlist, 6 cones copied whole``: ABC's ``fraig`` on a miter of the
edited database netlist and the patched synthesized netlist, with register
and port outputs as free inputs and the scan inputs at 0, proves every
changed endpoint (the 16 read bits, the 128 count bits, the 8 clip flags
and the 6 request parser registers). The sign-off's ``equiv`` proves the
final netlist against the patched netlist, and ``rtl`` against the patched
RTL.

The repair (eco/saturation/eco_repair.tcl) times every net on global route
estimates. Hold is judged at the ECO's endpoints (the pins of the new
flip-flops, every register pin that a new cell drives and every register on
a clock leaf that took new flip-flops, 1,798 of 25,204) and setup at every
endpoint. The design repair keeps 25 % of slew and load margin and holds the
47,499 nets that no new cell touches. The 136 new flip-flops take their scan
enable through 27 new buffers, one for each scan enable net that they
joined.

6. Results
==========

The figures of attempt 6 (scripts of commit 9c04601) are given in the
following table beside this session's rebuild of 1.1, both from their
sign-off runs (extracted parasitics; setup and hold in ps).

====================================  =========================  =========================
Figure                                1.1 rebuild                1.2, attempt 6
====================================  =========================  =========================
logic cells (sign-off ``size``)       41,436                     42,058
placed cells                          46,899                     48,040
cell area                             6,950.8 um2                7,102.7 um2
wire                                  261,111 um                 281,711 um
power at TT, bench ``workload``       97.69 mW                   98.02 mW
setup func SS / TT / FF               +17.7 / +253.6 / +309.3    -21.9 / +249.7 / +310.4
setup shift SS / TT / FF              +38.4 / +302.4 / +441.5    -10.4 / +277.5 / +425.4
hold SS / TT / FF, both modes         +24.4 / +13.3 / +4.0       +25.6 / +12.7 / +2.5
port register window at SS            40.5                       42.2
static drop VDD / VSS                 2.990 % / 2.631 %          2.999 % / 2.631 %
scan chains                           492 to 493 flops           500 to 501 flops
====================================  =========================  =========================

The ECO's cells (eco/saturation/check_cells.py, ``ECO CELLS PASS``): no 1.1
logic cell moved, 41 removed (the old next-state logic of the six request
parser registers), 1,182 logic cells added against the estimate of 800 to
1,400 and the limit of 2,800 (1,003 from the edit, 27 scan enable buffers,
131 and 21 from the two repairs).

The slack of the changed endpoints at SS, read from the final databases with
their extracted parasitics (``make eco-slack-before``, ``make
eco-slack-after``), is given in the following table in ps. The count bits
do not exist in 1.1, so the lane registers written through the same decode
stand for them.

==================================  ===============  ===============
Endpoints, func / shift             1.1 rebuild      1.2, attempt 6
==================================  ===============  ===============
``result_data[15:0]``               +47.6 / +56.9    -6.2 / -6.2
lane registers                      +119.6 / +119.6  +17.6 / +52.0
count bits (``saturated``)          --               +17.6 / +269.5
request parser                      +325.5 / +325.5  +328.6 / +328.6
whole block                         +17.7 / +38.4    -21.9 / -10.4
==================================  ===============  ===============

The sign-off of attempt 6 ended ``SIGNOFF FAIL embarras_lin_saturation (not
signed off): 27 passed; failed: slack, electrical, record``. It passed
``frozen`` (9 of 9: ports, pins, pin order, outline, placement, clock tree,
M8, M9, no exception without a change), ``equiv``, ``rtl``, ``gatesim`` (24
of 24), ``bench``, ``coverage``, ``mutants``, ``ir``, ``drc``, ``lvs``,
``routing`` and ``clocks``. The own checks on its database passed: ``SCAN
PASS 16 chains, 500 to 501 flops``, ``check_floorplan: all targets met``,
``check_vt: SLVT share 0.00%``, ``FOURSTATE PASS: 400 cycles``, ``CLOCK GATE
PASS 5 runs`` and ``ECO CELLS PASS``; the bad inputs of ``eco-cells``,
``eco-except`` and ``eco-diff`` failed as expected. The clock report
(``make eco-clock-report``) ran and was not compared with 1.1's.

Attempt 7 made 18,873, 3,068, 1,999, 457, 341, 262, 262, 166, 157 and 113
violations in its first ten routing passes, against 18,178 to 0 in nine
passes in attempt 6, and had not ended when this record was written; it has
no sign-off.

The bench of the ECO configuration is that of run 17: the run ``saturated``
takes 1.98 s of the 9.9 s of all twelve runs on RTL and reaches the hold at
65,535 at its end; the hold alone takes 2.26 s on RTL and 3.8 s on the
synthesized netlist, inside the 40 s budget.

The views of 1.2 (``make eco-views``) were not made, so doc/integration.rst
gives no comparison of the timing models of 1.1 and 1.2 yet. The views of
this session's 1.1 rebuild (``make views views-compare``, 4 min 30 s at 4
threads) differ from run 16's by up to 19.3 ps (``tx_out`` latest at SS,
428.8 ps against 409.5 ps).

The picture (18_saturation_read_patch.png, ``make eco-png``) shows attempt
6's database with every cell that 1.1 lacks in red: the count logic beside
each lane's register stage above the tables, the address and phase decode
and the taps above the middle, and the read patch and the request parser
copies at the ``result_data`` registers near the south edge.

7. Open
=======

* The release run of 1.2 (``make signoff`` from a clean checkout of the 1.2
  commit with build/ empty) has not been made, so runs/signoff.csv holds no
  row of embarras_lin_saturation and the README's release table has no 1.2
  commit.
* The 1.1 database that build/ makes today differs from run 16's (section
  1). Chip integration holds run 16's views; the 1.2 layout keeps the place
  of every cell of the rebuilt 1.1 database, which the ``[frozen]`` check
  compares against, and not run 16's.
