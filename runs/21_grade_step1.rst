.. ===========================================================================
.. 21_grade_step1.rst : release 1.2 measured at the 1,228.8 MHz grade
.. ===========================================================================

====================================================
Run 21: release 1.2 at 813.80 ps, before the grade
====================================================

1. Run
======

Before the grade was built, release 1.2's final database of run 20
(``saturation/6_final.odb``) was timed, swapped and read for drop at the
grade's clock of 813.80 ps. Every figure comes from the sign-off's own
extraction of that database, one mode and one corner a session, with
``CLK_PERIOD_PS=813.80`` in constraints/func.sdc and shift.sdc. The scripts
are in grade/step1/, and ``make grade-step1-timing grade-step1-drop
STEP1_BUILD=<release build>`` runs them again. Figures through the table
macros rest on their typical-only Liberty and are estimates.

The 1.2 RTL was also synthesized at 813.80 ps (``make grade-synth``) and
read against the start utilization budget of the plan (doc/plan.rst,
section 12).

2. Timing at 813.80 ps
======================

The sign-off's timing group (grade/step1/measure_1_2.toml, with the grade's
locked limits) gave the slack of the following table, in ps. Only ``slack``
failed; ``clocks``, ``electrical``, ``sdc``, ``exceptions`` and
``constrained`` passed.

=====  ======  ==========  ==========  ==========================
Mode   Corner  Setup       Hold        Setup misses
=====  ======  ==========  ==========  ==========================
func   SS      -77.8       +20.9       1,076 of 16,652, -32.14 ns
func   TT      +161.3      +12.1       none
func   FF      +217.2      +3.5        none
shift  SS      -30.3       +20.9       52 of 16,636, -0.55 ns
shift  TT      +213.8      +12.1       none
shift  FF      +343.0      +3.5        none
=====  ======  ==========  ==========  ==========================

The port register window of ``clk`` is 39.37 ps at SS (``tx_out[37]``),
29.27 ps at TT and 24.43 ps at FF, against the grade's 40.69 ps. It passes
at SS with 1.32 ps to spare (GR-1).

The failing endpoints of the functional mode at SS, by stage
(grade/step1/stage_slack.tcl), are given in the following table, in ps.

=======================  =====  =======  =====================================
Stage                    Count  Worst    Worst path
=======================  =====  =======  =====================================
difference (address)     9      -36.8    ``port_count`` to table ``raddr_in``
table read               290    -77.8    ``read_segment`` compare to
                                         ``interpolate_sum``
interpolate              87     -63.3    ``interpolate_carry`` to
                                         ``sample_clipped``
product                  9      -12.7    ``product_dither`` to ``scale_sum``
scale                    0
accumulate loop          341    -59.0    ``accumulate_from_write`` to
                                         ``loop_acc2``
step loop                207    -67.2    ``step_from_write`` to ``write_word``
port paths in and out    0
crossings (max delay)    52     -30.3    ``command_phase`` to ``result_data``
reset fan-out            81     -74.1    ``u_core_reset_stretch.rst`` to
                                         table ``wen_in``
clock gate enables       0
=======================  =====  =======  =====================================

Every failing read stage endpoint has the forwarding compare
(``read_segment`` against ``write_segment``) as its worst start, and the
table's read data has its own worst path at -12.4 ps. The reset fan-out
holds the 76 saturation count bits, three table write enables and two
``copy_valid`` bits. The shift mode fails at the same 52 crossings. No hold
endpoint fails at FF in either mode.

3. Table clock and skew
=======================

The table pins of the eight macros are given in the following table, in ps.

=============  ===============  ===========
Pin            Setup SS (func)  Hold FF
=============  ===============  ===========
``raddr_in``   -36.8            +9.9
``wen_in``     -74.1            +33.0
``waddr_in``   +437.6           +31.2
``wdata_in``   +402.0           +9.4
``rdata_out``  -12.4            +156.2
=============  ===============  ===========

An earlier table clock moves setup from the read data to the address, and
the address already misses by more. The two balance at a lead about 12 ps
below the present 50 ps, so a larger lead is no lever on this database
(GR-4). The read data path at SS is 256.3 ps of clock arrival, 239.8 ps of
table clock-to-output and 527 ps through eleven cells.

grade/step1/skew_room.py joined the register slacks of func SS, func FF and
shift FF. Most capture registers have functional hold room at FF (worst 8.2
to 83.5 ps by stage), but the scan data hold in shift is 4.5 to 15.8 ps
everywhere, so each register that took skew would need hold repair at its
SI pin as well. Useful skew was therefore left out.

4. SLVT alone
=============

grade/step1/slvt_swap.tcl swapped every L or R cell of the failing setup
paths at SS to its SLVT twin, pass after pass, on the extracted parasitics.
Clock tree cells, clock gates, ties and the tables keep their masters. The
passes in func with logic cells alone are given in the following table
(share of 47,457 standard cells).

=======  ===========  =======  =======  ==========
Pass     Setup (ps)   Failing  Swapped  SLVT share
=======  ===========  =======  =======  ==========
before   -77.78       1,076    0        0.00 %
1        -25.60       27       3,874    8.16 %
2        +2.17        0        227      8.64 %
=======  ===========  =======  =======  ==========

The shift mode then had +7.9 ps and needed no swap. Hold at FF stayed at
+3.50 ps. With flip-flops allowed the swap took 5,183 cells (10.92 %) for
the same setup, and hold at FF fell to -2.46 ps with 151 register pins
under 10 ps against 50, so flip-flops keep their masters.

At shorter periods the logic swap closed 760 ps with 16.7 % and stopped at
-20.7 ps at 720 ps with 23.9 %, so SLVT reaches about 740 ps within the
25 % limit. There the worst paths are SLVT from end to end: the forwarding
compare into the partial-product tree and the crossing from
``command_phase`` to ``result_data``. The table's clock-to-output, the
flip-flops and the wire of the crossing and reset paths (87 to 93 ps) are
what remains.

5. Synthesis at 813.80 ps
=========================

The 1.2 RTL synthesizes to the same netlist at 813.80 ps as at 904.22 ps
(45,119 cells, 7,979.7 um2 with the tables, 6,107.1 um2 without). The
flow's ABC script maps for delay already and does not use the period, so
the grade keeps 1.x's mapping. After the scan swap the floorplan check reads
a start utilization of 53.38 % (6,145 + 1,873 um2 in 15,021 um2), within
53 +/- 2 % and under the budget of 6,389 um2 (GR-2).

6. Drop at the grade's power
============================

The sign-off's ``ir`` check on the 1.2 database (grade/step1/drop) read the
figures of the following table. The 1.x run gives run 20's figures exactly,
so the grade run is read by the same method, without rescaling.

=====================  ========  ==================================  ============================
Run                    Power mW  Worst VDD                           Worst VSS
=====================  ========  ==================================  ============================
1.x, 904.22 ps         98.00     2.894 %, bottom row (102.4, 4.05)   2.631 %, lane 0 table
grade, 813.80 ps       108.73    3.210 %, same point                 2.920 %, lane 0 table
=====================  ========  ==================================  ============================

The VDD point hangs on 7.8 um of 0.12 um M5 below the lowest VDD M8 strap
(12.7 to 13.0 mV of its 22.5 mV), and the VSS point of the even tables,
which have no VSS M9 strap above them, takes 6.0 mV along two M8 straps and
14.4 mV in the table's stacks and M5 straps.

M8 carries no signals, and its straps are at most 2 um wide, so the grid
gets more of them. pdngen gives no stacks to an M8 strap that lies over an
M6 strap, so only 5.4 um per pair in the 1.x phase keeps every strap fed.
The grids were rebuilt below M9 on a copy of the 1.2 database
(grade/step1/drop/grid.tcl) and read by the same check, as in the
following table. Signal wires were left in place, so the figures are a drop
estimate.

=====================================  =======  =======  =====================================
M8 pitch, offset, first strap          VDD %    VSS %    Note
=====================================  =======  =======  =====================================
10.8, 4.32 (1.x)                       3.210    2.920
5.4, 1.62, GROUND                      2.318    1.888    every strap has stacks
7.2, 2.52, GROUND                      2.821    3.086    5 of 24 straps over M6, no stacks
8.64, 3.24, GROUND                     5.486    3.709    5 of 20 straps over M6, no stacks
=====================================  =======  =======  =====================================

The 5.4 um grid adds 16 M8 straps, 544 stacks (V5 to V7) and 17.4, 42.1
and 40.0 um2 of M7, M6 and M5. The M9 straps are unchanged, shape for
shape. With the defaults, flow/pdn.tcl gives 1.x's grid: on run 20's 1.1
tapcell database both versions wrote the same database (MD5
56fd60d333e8da825285c306279f4bc4, that of run 20's own grid stage).

scripts/supply_current.py sums the current between M9 and M8 per rail and
per M9 strap. The grade draws 155.3 mA per rail against 140.0 mA in 1.2,
and each strap keeps its share within 0.2 %, the largest (VSS at x = 157.68
um) going from 27.2 to 30.1 mA. The script failed, as it must, on a file
cut in the middle of a line, on one cut at a line end and on a missing
file.

The 0.104 % between the two 1.1 builds of run 19 and run 20 was looked for
in the surviving outputs of both. The grid and the port clock buffers are
the same, and the 0.74 mV lies along the M5 run and the bottom rails, where
296 cells within 12 um moved or changed power, mostly repair buffers of the
south pins. No single cause was found; the point is sensitive because it
hangs on the long M5 run, which the grade's grid shortens.

7. Hold buffer budget
=====================

The grade is a new layout, so its budget starts from run 20's 1.1 database,
the last fresh build of the same flow, rather than 1.2's ECO. The changes
are the port trunk cap and lead (1 ps lower, at about 18 port buffers a ps
in the 1.1 work) and the route ECO's hold margin of 7 ps in place of 2 ps,
which reaches the register pins between 2 and 7 ps at FF after extraction
(7 pins under 6 ps and 50 under 10 ps in 1.2). The logic SLVT swap changed
no hold figure in section 4, and the table clock lead stays. The budget by
class is given in the following table.

=====================  ===========  ======================================
Class                  Budget       From
=====================  ===========  ======================================
table inputs           7            run 20, lead unchanged
scan data (SI)         36           run 20, chains stitched afresh
port registers (D)     768          run 20's 750, and 18 for the 1 ps cap
other                  554          run 20
mixed                  49           run 20
route ECO at 7 ps      20           pins between 2 and 7 ps at FF
total                  1,434        against the target of 1,500
=====================  ===========  ======================================

8. Not run
==========

The swapped and regridded databases were neither routed again nor signed
off, and the regridded ones overlap existing signal wires. TT came from the
sign-off alone. The skew screen takes each register alone. The shorter
periods cover the functional mode only. The drop figures hold no SLVT
leakage, since the 1.2 database has none.
