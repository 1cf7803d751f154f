.. ===========================================================================
.. integration.rst : notes for chip integration of Embarras-LIN
.. ===========================================================================

==================================
Embarras-LIN integration notes
==================================

Embarras-LIN is delivered as one flat hard macro, ``embarras_lin``, of
179.82 x 89.91 um with eight 64x64 table macros inside. One instance serves
one receive channel, so a four-channel chip holds four. The ports, registers
and packet formats are specified in doc/interface.rst, and the Python
reference model (model/embarras_lin_model.py) is part of the delivery.

1. Views
========

``make views`` writes the views from the final database of the flow
(``6_final.odb``) into build/views, and ``make views-compare`` checks them
against the flat block (section 8). The views of the release are listed in
the following table.

==========================  ==================================  ============  ===========  ==============
View                        File in build/views                 Target        Run          Commit
==========================  ==================================  ============  ===========  ==============
Layout                      ``embarras_lin.gds``                make views    run 16       30b2bae
Abstract                    ``embarras_lin.lef``                make views    run 16       30b2bae
Timing model, SS            ``embarras_lin_slow.lib``           make views    run 16       30b2bae
Timing model, FF            ``embarras_lin_fast.lib``           make views    run 16       30b2bae
Netlist for simulation      ``embarras_lin.v``                  make views    run 16       30b2bae
Netlist for LVS             ``embarras_lin_lvs.v``              make views    run 16       30b2bae
Parasitics, SS              ``embarras_lin_slow.spef``          make views    run 16       30b2bae
Parasitics, FF              ``embarras_lin_fast.spef``          make views    run 16       30b2bae
Constraints, functional     ``embarras_lin_func.sdc``           make views    run 16       30b2bae
Constraints, scan shift     ``embarras_lin_shift.sdc``          make views    run 16       30b2bae
Scan chains                 ``embarras_lin_scan_chains.txt``    make views    run 16       30b2bae
==========================  ==================================  ============  ===========  ==============

The corners are SS at 0.63 V and 100 C and FF at 0.77 V and 0 C.

1.1 Layout and abstract
-----------------------

The GDS holds the routed block with the table macros as instances of
``fakeregfile_64x64``. The PDK gives that macro as LEF, Liberty and Verilog
only, so its GDS cell is empty and the chip must take the table layout from
the memory's own delivery. The LVS netlist contains the eight instances as
black boxes.

The LEF abstract has the signal pins at the die edge, each a rectangle of
the layer's width and 0.3 um deep, on M5 and, for the transmit bus, on M7.
The supply pins are the M9 straps. The obstructions cover M1 to M8 over the
full height and the core width (x = 2.16 to 177.72 um), because M8 carries
the block's own grid. M9 is left open outside the straps, so that the chip
grid can land on them. The implant and well layers carry no obstruction: the
chip routes on none of them, and which of them the block occupies follows
from the cells that its placement used (scripts/views.tcl).

1.2 Timing models
-----------------

Each Liberty model is written in a session that holds only its corner's
libraries. It contains the setup and hold requirement of every input
against its clock pin, the clock-to-output delay of every output tabled
against load, and the clock tree delay of each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``). VDD and VSS are
supply pins. The models are made from the functional constraints without
the driving cells, so that no arc counts the delay of a buffer in front of
the clock pin, and without the 5 % derate and the clock uncertainty, which
the chip applies itself. ``scan_en`` and ``scan_mode`` have no arcs, because
the models are made in the functional mode with both held at 0.

The models must be timed with propagated clocks. With an ideal clock, the
timer leaves the block's clock tree delay out of every arc.

The tool writes one clock-to-output arc per output, from the latest
arrival. The earliest clock-to-output of the model is therefore the latest
one, which is optimistic for the hold check of the register that receives
the output. Hold at those registers must be checked against the earliest
figures of section 8 or with the netlist and SPEF.

1.3 Netlists, parasitics and constraints
----------------------------------------

The simulation netlist leaves out the fill, tap and decap cells. The LVS
netlist keeps them and connects VDD and VSS. The PDK has one set of
extraction rules, so the SPEF files of SS and FF hold the same resistance and
capacitance. The SDC files are written by the timer from a session with
both corners and the built clock tree. Every port budget in them therefore
names its reference register, the one nearest the mean clock arrival at
both corners, and the files need no script of the project.

2. Placement and pins
=====================

The macro is twice as wide as it is high. Its north edge faces the
converter and its south edge faces the digital front end. The pin groups are
given in the following table.

========================================  =======  ======  ===================================
Pins                                      Edge     Layer   Position
========================================  =======  ======  ===================================
``adc_count``, ``adc_dither``             north    M5      above each phase's lane, phase 0 west
``tx_out[255:0]``                         north    M7      middle third, 0.192 um pitch
``clk``                                   north    M5      centre
``dout_data``                             south    M5      below each phase's lane
``tx_in[255:0]``                          south    M7      middle third, same x as ``tx_out``
configuration, clock, resets, valid       south    M5      centre, 0.192 um pitch
scan pins                                 south    M5      west of the centre group
========================================  =======  ======  ===================================

The centre group of the south edge holds, from west to east, ``s_axis``,
``cfg_rst_n``, ``cfg_clk``, ``rst_n``, ``dout_valid`` and ``m_axis``. The
transmit bus lies between x = 65.3 and 114.5 um in ascending bit order from
west to east, and bit ``i`` of ``tx_in`` and ``tx_out`` lies at the same x,
so the bus can run straight through the macro's neighbours. The word on
``tx_in`` in cycle ``t`` is on ``tx_out`` in cycle ``t + 2``, bit for bit,
and the two register ranks keep running through a core reset. The macro
uses M1 to M7 for signals. M8 and M9 carry only its supply grid.

3. Clocks and port budgets
==========================

``clk`` (904.22 ps) and ``cfg_clk`` (2.5 ns) are asynchronous to each other.
The port budgets of the SDC count from the mean clock arrival at the
block's registers, not from the clock pin. The Liberty models include the
clock tree delay in their arcs, so a chip timed with the models and
propagated clocks checks the budgets as the block was closed. The budgets
are given in the following table.

================================================  ========  ==========  ===========
Ports                                             Clock     Input max   Output max
================================================  ========  ==========  ===========
``adc_count``, ``adc_dither``                     clk       360 ps      360 ps
``dout_data``, ``dout_valid``                     clk                   410 ps
``tx_in``, ``tx_out``                             clk       450 ps      410 ps
``s_axis``, ``m_axis``                            cfg_clk   1.25 ns     1.25 ns
================================================  ========  ==========  ===========

The minimum delay of every budget is 0. The 368 port capture registers
(``tx_in``, ``adc_count``) and the 368 registers behind them (the second
transmit rank, which launches ``tx_out``, and the first stage behind each
count register) are clocked by trunks of their own that run ahead of the
register mean (flow/port_clock.tcl). In release 1.1 (run 16) they arrive
at SS 214.2 to 241.8 ps against a register mean of 252.5 ps, and at FF
123.0 to 143.8 ps against 145.5 ps; the sign-off holds every port register
within 45.2 ps of the mean (38.3 ps at SS in run 16). The Liberty models
carry these arrivals in their arcs. The clock tree figures of the routed
block come from ``make clock-report`` (scripts/clock_report.tcl) and are
given in the following table for run 06 (runs/06_first_route). The release
figures are those of the clock report of the release run and of the clock
tree arcs in its Liberty models.

=================================  ===========  ===========
Figure                             SS           FF
=================================  ===========  ===========
``clk`` register mean arrival      251.5 ps     146.0 ps
``clk`` skew, 7,675 registers      37.8 ps      37.6 ps
``cfg_clk`` skew, 210 registers    9.6 ps       7.4 ps
=================================  ===========  ===========

4. Resets
=========

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low and may be driven
from any domain. Each clears only two-stage synchronizers (``rst_n`` one in
each clock domain), whose outputs reach one-bit registers, and those of
``cfg_rst_n`` also gate the stream ports. Each can be asserted alone with
the effect given in the following table (interface section 5).

=============  ===================================  ===========================================
Reset          Release                              Effect when asserted alone
=============  ===================================  ===========================================
``rst_n``      18th ``clk`` edge with ``rst_n``     registers and LFSRs to their reset values,
               high                                 samples in flight dropped (``dout_valid``
                                                    low), no table write, ``s_axis_tready``
                                                    low after the first or second
                                                    ``cfg_clk`` edge, the outstanding command
                                                    answered CORE_RESET, or normally if its
                                                    result had already crossed back
                                                    (interface section 5.1). Tables, dither
                                                    history and transmit pipe keep running.
``cfg_rst_n``  17th ``cfg_clk`` edge with           ``s_axis_tready`` and ``m_axis_tvalid`` low
               ``cfg_rst_n`` high                   at once, parser and response builder
                                                    cleared. The core, its registers and the
                                                    tables are not affected.
=============  ===================================  ===========================================

``cfg_rst_n`` must also reset the host's AXI4-Stream interfaces, so that both
ends abandon open packets.

``cfg_rst_n`` drops ``s_axis_tready`` and ``m_axis_tvalid`` through gates
and without a clock, since it resets the host's interfaces as well. These
paths run through a synchronizer's clear, which the sign-off timing does not
trace, so ``make reset-ports`` reports them on the final database against
the 1.25 ns that the ``cfg_clk`` period leaves after the port budget. In run
28 they took at most 276.1, 292.1 and 291.3 ps at SS in releases
1.1.1, 1.2.1 and 1.3.1. ``rst_n`` reaches no output, which the same target
checks. A core reset drops ``s_axis_tready`` from a register after a rising
edge of ``cfg_clk``, so a host whose stream interface keeps running through
it needs no care in how it asserts ``rst_n``.

5. Power
========

The supply pins are the M9 straps, 1.6 um wide and 85.6 um long over the
core height. VDD and VSS alternate every 10.8 um, so each has eight straps at
a 21.6 um pitch. The chip grid must connect to every strap from above along
its whole length, because the block's static drop was analysed with the
straps as the feed points.

The block's own static drop, from the straps to its cells, is held to 3 %
per rail by its sign-off with 3 mW in each table. The drop of the chip grid
up to the straps adds to it, so the chip's share is its total budget less
the block's 3 %. The README gives the block's measured figure.

6. Test
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` and ``scan_mode`` high, at 100 MHz on both clocks and timed by
the shift SDC. A chain with an odd number of flip-flops delivers its input
inverted. The chain file lists each chain's order, clocks and parity. In
functional use ``scan_en`` and ``scan_mode`` must be tied low.

The chains are stitched by location after placement and stitched again
after the clock tree, in the order of the tree (flow/scan_reorder.tcl), so
the chain file of release 1.1 (run 16) differs from that of 1.0. Each chain
keeps its length (492 or 493 flip-flops) and its last flip-flop, and the
chains keep the one lock-up latch where the configuration flip-flops join
the core ones. A
tester pattern set made for 1.0 must be generated again from the 1.1 chain
file.

7. Estimates
============

The table macro has a typical Liberty only (0.7 V, 25 C), which is used at
SS and at FF with a 10 % derate in place of 5 %. The block's slack on the
paths into and out of the tables and the lead of the table clock pins are
therefore estimates at both corners. The 3 mW per table behind the static
drop is an assumed figure, so the drop is an estimate as well. The port
paths start and end at port registers, so no arc of the timing models runs
through a table.

8. Models against the flat block
================================

``make views-compare`` times the flat block with its SPEF and each model in a
one-instance wrapper, corner by corner, under the same functional
constraints and without uncertainty. It fails on a warning while the LEF and
both Liberty files are read, on a port that the LEF and a Liberty do not
share, on a pin off its layer and on a port group without a figure. Setup
and hold are the requirements at the port against the clock edge at the
clock pin, and the output figures are the latest and earliest arrival after
that edge.

On the routed database of run 06 (runs/06_first_route), the differences of
the model from the flat block were those of the following table. The input
figures agree exactly. The latest output arrival of the model is later than
the flat block's, which is pessimistic for setup at the receiving register,
and its earliest arrival is the latest one (section 1.2).

==============================  ===============  ===============
Figure, model less flat         SS               FF
==============================  ===============  ===============
Input setup and hold            0.0 ps           0.0 ps
Output, latest                  +27.9 to +34.2   +13.3 to +14.4
Output, earliest                +40.7 to +191.8  +19.7 to +91.9
==============================  ===============  ===============

The figures of release 1.1, from the final database of run 16
(runs/16_port_clocks_release.rst, commit 30b2bae), are given in the
following table in ps. As on run 06, the input figures agree exactly, and
the model's output arrivals are later than the flat block's: latest by 29.4
to 34.2 ps at SS and 14.2 to 14.5 ps at FF, earliest by up to 196.3 ps
(``s_axis`` out). The transmit and count figures differ from run 14's
(for example ``tx_in`` setup -71.4 ps at SS against -44.1 ps, ``tx_out``
latest 409.5 ps against 415.7 ps), since those registers now have clock
trunks of their own and fewer hold buffers in front of them.

==============  ==========  ==========  ==========  ==========  ==========
Group           Figure      SS flat     SS model    FF flat     FF model
==============  ==========  ==========  ==========  ==========  ==========
adc_count in    setup       -71.0       -71.0       -62.0       -62.0
adc_count in    hold        140.4       140.4       97.1        97.1
tx_in in        setup       -71.4       -71.4       -60.4       -60.4
tx_in in        hold        161.1       161.1       104.2       104.2
s_axis in       setup       529.1       529.1       251.1       251.1
s_axis in       hold        25.2        25.2        27.0        27.0
m_axis in       setup       91.6        91.6        32.1        32.1
m_axis in       hold        -13.7       -13.7       9.8         9.8
adc_dither out  latest      421.8       455.9       230.6       244.9
adc_dither out  earliest    350.5       395.7       194.1       215.9
dout out        latest      501.7       535.9       291.7       306.2
dout out        earliest    389.4       436.2       216.5       239.0
tx_out out      latest      409.5       438.9       214.8       229.1
tx_out out      earliest    312.4       353.1       174.4       193.9
s_axis out      latest      490.7       524.4       255.4       269.5
s_axis out      earliest    308.3       504.6       167.6       261.1
m_axis out      latest      599.9       630.0       305.4       319.7
m_axis out      earliest    228.8       341.9       126.4       179.0
==============  ==========  ==========  ==========  ==========  ==========

9. Release 1.2
==============

Release 1.2 adds the read-only SATURATED register of each phase at lane
address 0x05 (doc/interface.rst, section 3.1) as an ECO on the 1.1 layout
(doc/plan.rst, section 11). For chip integration it changes the following.

* **Pins, outline and grid.** No pin is added, removed or moved; the outline,
  the pin shapes and their order, and the supply straps on M8 and M9 are
  those of 1.1. The sign-off's ``[frozen]`` check of
  signoff/embarras_lin_saturation.toml compares them against the 1.1
  database. The LEF abstract is unchanged apart from its obstructions, which
  follow the routing.
* **Registers.** A read of address 0x05 returns the phase's count of
  clipped samples in bits 15:0, and a write of 0 clears it; a write of any
  other value is answered with RANGE. Release 1.1 answered every command to
  0x05 with RANGE.
* **Scan.** The 136 new flip-flops join the 16 chains, which now hold 500 or
  501 flip-flops each (492 or 493 in 1.1). The chain file of 1.2
  (``embarras_lin_scan_chains.txt`` of ``make eco-views``) replaces that of
  1.1, and tester patterns must be generated again from it.
* **Timing models.** At design commit c392d29 ``make eco-views`` writes the
  views of the ECO database into build/views/saturation and checks them
  against the flat block (``make views-compare``); each corner's model is
  written in a session of its own. The models of 1.1 and 1.2 are compared in the
  following table, in ps, from the views of the 1.1 and 1.2 databases of run
  20 (runs/20_deterministic_release.rst), as scripts/views_table.py prints
  them (``python3 scripts/views_table.py build/views
  build/views/saturation``). Input figures are the largest setup and hold
  requirement at the port over the group's pins and both edges; output
  figures are the latest and earliest clock-to-output delay at the
  constraints' 10 fF load, interpolated in the model's load index. The 1.1
  views that chip integration holds are run 16's, which differ from this
  1.1 database's (runs/20_deterministic_release.rst, section 4).

  ==============  ========  ========  ========  ======  ========  ========  ======
  Group           Figure    SS 1.1    SS 1.2    Change  FF 1.1    FF 1.2    Change
  ==============  ========  ========  ========  ======  ========  ========  ======
  adc_count in    setup     -79.9     -81.0     -1.0    -62.4     -63.2     -0.8
  adc_count in    hold      134.9     135.6     +0.7    89.5      90.0      +0.6
  tx_in in        setup     -77.8     -79.8     -2.1    -60.5     -60.4     +0.2
  tx_in in        hold      153.0     154.0     +1.1    95.0      95.7      +0.7
  s_axis in       setup     489.8     511.7     +21.9   219.4     242.0     +22.7
  s_axis in       hold      24.1      23.1      -1.0    25.4      25.3      -0.1
  m_axis in       setup     90.8      90.6      -0.3    31.6      31.4      -0.2
  m_axis in       hold      -13.3     -13.0     +0.3    10.3      10.4      +0.1
  adc_dither out  latest    454.7     453.2     -1.4    243.7     244.8     +1.0
  adc_dither out  earliest  394.6     396.3     +1.6    215.5     216.5     +1.0
  dout out        latest    527.7     535.4     +7.7    301.3     306.0     +4.7
  dout out        earliest  431.7     432.4     +0.7    236.3     237.2     +0.9
  tx_out out      latest    437.3     439.3     +2.0    228.3     229.5     +1.2
  tx_out out      earliest  351.8     352.4     +0.6    193.5     193.9     +0.4
  s_axis out      latest    524.1     514.4     -9.8    269.3     263.8     -5.6
  s_axis out      earliest  505.5     494.4     -11.1   261.2     255.7     -5.6
  m_axis out      latest    627.8     633.5     +5.8    318.4     321.2     +2.7
  m_axis out      earliest  340.4     352.3     +11.9   178.7     184.2     +5.5
  ==============  ========  ========  ========  ======  ========  ========  ======

  The largest change is the setup requirement of ``s_axis`` in, 21.9 ps
  more at SS (511.7 ps of the 2.5 ns cfg_clk period) and 22.7 ps more at
  FF: the request parser now accepts address 0x05, and the ECO rebuilt the
  next state of six of its registers, which the ``s_axis`` data reach. The
  requirement stays inside the block's ``s_axis`` input budget, which the
  sign-off checks. The other figures move by up to 11.9 ps, as routing the
  block again gives. Hold at the top gets worse by at most 11.1 ps
  on an output (``s_axis`` out earliest at SS, earlier in 1.2) and by at
  most 1.1 ps on an input's hold requirement (``tx_in`` at SS). No new flip-flop is on a path to or from a port; the
  rebuilt request parser logic is on the ``s_axis`` in paths.

  The table of run 19 (1.2 of run B against the rebuild of 1.1 then) was
  made by a reading of the models that was not kept, and its figures do not
  match this script's on the same files (``s_axis`` in setup at SS 642.2 ps
  there, 514.8 ps by this script on run B's 1.2 model); it is not used.

10. The 1,228.8 MHz grade
=========================

Release 1.3 is a second grade of release 1.2 for a converter that samples
at 9.8304 GS/s, so ``clk`` runs at 1,228.8 MHz (813.80 ps). It has 1.2's
function cycle for cycle and a new layout in the same outline
(doc/plan.rst, section 12). ``make views`` writes its views into
build/views/grade. The figures below are those of release run 25
(runs/25_grade_release.rst).

* **Pins and outline.** The ports, pin shapes, pin layers, pin order,
  outline and M9 layer are release 1.2's: the sign-off's ``[frozen]`` check
  of signoff/embarras_lin_1228.toml compares them with 1.2's final database,
  and passed with no change, the 16 M9 supply straps and their 128 M8 to M9
  vias included. The M8 straps lie where 1.2's do. Below them the grade has
  twice the M5 straps of 1.2 and wider M5 straps over the tables (doc/plan.rst
  section 12.5). The LEF (scripts/lef_compare.py against 1.2's) differs in
  one place: it adds an obstruction on the SLVT implant layers (SLVTN,
  SLVTP), which the grade's SLVT cells occupy, over the same rectangle as
  1.2's obstructions on the LVT and RVT implant layers. The chip's floorplan
  and its routing to the block take either grade.
* **Function, registers and scan.** As release 1.2. The chain file of the
  grade (``embarras_lin_scan_chains.txt`` in build/views/grade) holds 16
  chains of 500 or 501 flip-flops in another order than 1.2's, so tester
  patterns must be generated from it.
* **Timing models.** The models of the grade and of 1.2 are compared in the
  following table, in ps, as scripts/views_table.py prints them (``python3
  scripts/views_table.py build/views/saturation build/views/grade``, with
  1.2's views of run 20, written from the same database). The figures are
  defined as in section 9. The outputs' clock-to-output figures include the
  block's clock tree delay, which the grade's tree sets afresh.

  ==============  ========  ========  ========  ======  ========  ========  ======
  Group           Figure    SS 1.2    SS 1.3    Change  FF 1.2    FF 1.3    Change
  ==============  ========  ========  ========  ======  ========  ========  ======
  adc_count in    setup     -81.0     -83.4     -2.5    -63.2     -64.1     -1.0
  adc_count in    hold      135.6     143.4     +7.7    90.0      92.1      +2.0
  tx_in in        setup     -79.8     -82.1     -2.3    -60.4     -64.1     -3.8
  tx_in in        hold      154.0     144.8     -9.2    95.7      93.2      -2.5
  s_axis in       setup     511.7     447.9     -63.8   242.0     206.9     -35.1
  s_axis in       hold      23.1      20.0      -3.1    25.3      25.8      +0.5
  m_axis in       setup     90.6      45.8      -44.8   31.4      10.0      -21.4
  m_axis in       hold      -13.0     11.4      +24.3   10.4      22.1      +11.7
  adc_dither out  latest    453.2     461.9     +8.7    244.8     248.5     +3.8
  adc_dither out  earliest  396.3     407.5     +11.3   216.5     222.3     +5.8
  dout out        latest    535.4     575.3     +39.9   306.0     320.1     +14.1
  dout out        earliest  432.4     419.6     -12.9   237.2     232.4     -4.8
  tx_out out      latest    439.3     481.8     +42.5   229.5     238.9     +9.4
  tx_out out      earliest  352.4     357.8     +5.5    193.9     196.6     +2.7
  s_axis out      latest    514.4     532.0     +17.6   263.8     276.2     +12.5
  s_axis out      earliest  494.4     514.8     +20.4   255.7     270.7     +15.1
  m_axis out      latest    633.5     507.2     -126.3  321.2     256.6     -64.6
  m_axis out      earliest  352.3     342.8     -9.5    184.2     185.1     +0.9
  ==============  ========  ========  ========  ======  ========  ========  ======

  The port budgets of the grade are the same absolute times as 1.x's, and
  the sign-off checks them against the mean clock arrival at the grade's
  period. A chip that holds both grades must time the grade with its own
  models: the latest clock-to-output of ``dout`` and ``tx_out`` is 39.9 and
  42.5 ps later at SS than 1.2's, and the hold requirement of ``m_axis`` in
  and ``adc_count`` in is 24.3 and 7.7 ps larger.
* **Power.** The grade draws 109.23 mW at TT in the bench's workload, with
  3.34 mW in each table, against 98.00 mW in 1.2. The supply current per
  rail and per M9 strap at TT (0.70 V) is given in the following table,
  from the sign-off's drop analysis (scripts/supply_current.py). The
  block's own static drop is 1.884 % on VDD and 2.109 % on VSS, within its
  3 %.

  ======  ==========  ==========  ==========  =========
  Rail    Strap x um  1.2 mA      1.3 mA      Share
  ======  ==========  ==========  ==========  =========
  VDD     all         140.00      156.05
  VDD     17.28       22.09       25.33       16.2 %
  VDD     38.88       12.57       13.53       8.7 %
  VDD     60.48       21.77       24.81       15.9 %
  VDD     82.08       14.31       15.53       10.0 %
  VDD     103.68      21.47       24.18       15.5 %
  VDD     125.28      14.50       15.91       10.2 %
  VDD     146.88      19.19       21.41       13.7 %
  VDD     168.48      14.11       15.34       9.8 %
  VSS     all         140.00      156.04
  VSS     6.48        8.07        8.84        5.7 %
  VSS     28.08       23.69       26.72       17.1 %
  VSS     49.68       10.11       11.15       7.1 %
  VSS     71.28       25.30       28.50       18.3 %
  VSS     92.88       10.46       11.83       7.6 %
  VSS     114.48      25.81       28.57       18.3 %
  VSS     136.08      9.39        10.35       6.6 %
  VSS     157.68      27.17       30.09       19.3 %
  ======  ==========  ==========  ==========  =========

  Four instances draw 624 mA per rail, against 560 mA for four of 1.2,
  through the same straps. These notes give no share of the drop for the
  chip's grid (section 5), so the grade is not claimed as a power drop-in:
  the chip must show that its grid holds its share at the grade's current
  before the grade takes 1.2's place.

11. Releases 1.1.1, 1.2.1 and 1.3.1
===================================

Releases 1.1.1, 1.2.1 and 1.3.1 carry the reset mend (doc/plan.rst, section
13). All three are signed off by release run 29 (README). For chip
integration they change the following against 1.1, 1.2 and 1.3.

* **Configuration port.** A response leaves one ``cfg_clk`` edge later, at
  most 8 cycles after the request's last word (interface section 4.1). A
  core reset drops ``s_axis_tready`` from a register after the first or
  second ``cfg_clk`` edge that follows the fall of ``rst_n``, and no longer
  with the pin, while ``cfg_rst_n`` drops both stream ports at once as
  before (section 4).
* **Pins, outline and grid.** Unchanged. Release 1.2.1 keeps 1.2's pins,
  outline and M8 and M9 straps, and 1.3.1 keeps 1.2's pins, outline and
  M9 layer, each checked by its sign-off's ``[frozen]`` table.
* **Layout.** All three are placed, clocked and routed afresh. Release 1.2.1
  is no longer an ECO on the 1.1 placement, so its placement, clock tree,
  scan chains and views are new, and tester patterns come from its own
  chain file.
* **Hold cells.** Hold repair uses the HB4xp67 delay cell, which 1.1, 1.2
  and 1.3 did not use, and each port register takes one hold cell on its
  D input.
* **Views.** The tables above are of the releases before the mend. Release
  run 29 wrote the views of the mended releases (``make views
  views-compare``, each corner's model in a session of its own). The three LEF abstracts are the same file (scripts/lef_compare.py),
  since the obstructions keep the routing and cut layers alone (section
  1.1). They are build products of that run and were not compared with the
  earlier releases' views.
