.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of Embarras-LIN
.. ===========================================================================

=====================
Embarras-LIN plan
=====================

Embarras-LIN is the background linearization engine of an eight-phase
time-interleaved VCO ADC. The converter samples at 8.84736 GS/s, and each of
its eight phases delivers one 14-bit wrapping ring-oscillator count per core
cycle at 1.10592 GHz. The block first-differences each count, maps the code
through a 64-segment piecewise-linear table, and returns a signed 16-bit
sample per phase four cycles later. In the background it correlates each
output with the ±1 dither that it drives into the converter, and steps the
table's offset and slope every sixteen hits on a segment. It also carries the
256-bit transmit bus from the up-converter to the DAC interface through two
register stages. The block never stalls.

The observable behaviour (ports, arithmetic, registers, packets, stamps and
resets) is specified in doc/interface.rst, which is the reference for
verification. This document gives the structure, floorplan, clocking, power
and timing budgets. The executable reference is model/embarras_lin_model.py.

1. Structure
============

The block is one flat hardened macro, ``embarras_lin``, with eight 64x64
1R1W table macros (``fakeregfile_64x64`` behind ``table_ram``). The RTL
modules are listed in the following table.

===================  =============================================  ========
Module               Function                                       Copies
===================  =============================================  ========
embarras_lin         top, resets, lanes and configuration           1
lane                 one phase's datapath                           8
lane_capture         port register, first difference, valid         8
dither_source        LFSR, dither pin register, 32-bit history      8
lane_registers       CONTROL, DELAY, AMPLITUDE, STEP, SEED          8
table_ram            wrapper of the table macro                     8
lane_interpolate     table forwarding and interpolation             8
lane_adapt           product, scale, accumulate, step, write        8
prefix_adder         Kogge-Stone adder of the LMS loops             several
carry_save_tree      partial-product reduction to two rows          several
clock_gate           wrapper of the ICG cell                        8
tx_pipe              two 256-bit register ranks                     1
cfg_input            request stream input register                  1
cfg_parser           request parser and command sequencer           1
cfg_response         two-word response on ``m_axis``                1
cfg_handshake        configuration side of the command crossing     1
core_handshake       core side of the command crossing              1
core_control         command execution, lane strobes, stamp         1
reset_sync           two-stage reset synchronizer, test bypass      3
reset_stretch        reset hold for a fixed count                   3
sync_bit             two-stage bit synchronizer                     several
===================  =============================================  ========

The size parameter ``LMS_FRACTION_BITS`` in ``embarras_lin_pkg`` sets the
fraction bits that enter the LMS multiply, from 5 to 8. It is 8, the
largest accepted value. The planned size is the 44,450 cells of the first
synthesis at that value (section 8).

2. Lane pipeline
================

Each lane is the pipeline of the following table, where ``t`` is the cycle in
which the count is on ``adc_count``.

=====  ===========  ==========================================================
Cycle  Stage        Work
=====  ===========  ==========================================================
t      port         count, freeze bit and paired dither bit ``b(t - D)``
                    captured
t+1    difference   code, segment and fraction. The segment drives the macro
                    read address. Forwarding compares start here.
t+2    read         macro data, forwarded from the write register and the
                    copy of the last write. Slope x fraction partial products
                    reduced with 256 x offset, -256 x A x d and 128 to two
                    rows.
t+3    interpolate  carry-propagate add, shift, saturation to 16 bits.
                    Registered as the output sample.
t+4    product      e = y x d and the partial products of e x f
t+5    scale        carry-propagate add, q. Bypass selects for t+6 settled.
t+6    accumulate   the one-cycle read-modify-write loop: 3:1 bypass,
                    saturating adders, restart select. Pre-restart sums and
                    the step flag registered beside the loop register.
t+7    step         offset and slope step by the one-hot shift of k
t+8    write        write register to the macro, copy of the last write
=====  ===========  ==========================================================

The carried table word of each adapting sample is refreshed at every stage
by a write of the same segment that passes it, so the accumulate and step
stages see every earlier sample exactly. The interpolation sees writes held
in the write register up to its own read stage, which is the six-sample
visibility delay of interface section 2.7. The clock gate of each lane covers
the product, scale, accumulate and step registers. Its enable is not frozen,
or an adapting sample in the lane, or core reset. The write register, the
copy and their valid bits run on the free clock, so a preload is always
forwarded (DR-1).

The loop adders use the minimum-depth parallel-prefix carry network with a
fan-out of two described in the reference on parallel-prefix modulo 2^n - 1
adders, section 3, as plain two's-complement adders with a carry-in of zero
and no end-around carry.

3. Configuration path
=====================

Requests arrive on ``s_axis`` in the ``cfg_clk`` domain. The parser decodes
the header, checks the packet length and value ranges, and passes each
command (register write, register read, preload start, preload word) to the
core over a four-phase request and acknowledge handshake. The command word
is held stable while the request is high, and the core samples it only after
its two-stage synchronizer has seen the request (a qualified crossing). The
result word (status, stamp and read data) returns the same way. The held
words carry no reset, so a reset of one domain never changes a word that the
other domain is sampling (DR-6).

The core's request synchronizer carries no reset, and its edge detector
resets to the state of a request already taken, so a request held across a
core reset is ignored until it falls (DR-7). A command id bit travels with
each command and its result, so that the configuration side can tell, after
a core reset, whether an outstanding preload word was executed. The response
builder sends the two-word response while the parser waits for the next
header.

4. Clocks and resets
====================

4.1 Clocks
----------

The clocks are listed in the following table.

=========  =========  ==========  ======================================
Clock      Period     Source      Reaches
=========  =========  ==========  ======================================
clk        904.22 ps  north pin   lanes, 16 macro clock pins, eight
                                  clock gates, transmit ranks, core side
                                  of the crossing
cfg_clk    2.5 ns     south pin   parser, response builder,
                                  configuration side of the crossing
=========  =========  ==========  ======================================

The two clocks are asynchronous. The ``clk`` tree starts at the north-centre
pin. The macro clock pins are planned about 50 ps ahead of the lane
registers, which gives the read path time and covers the 50 ps hold
requirement of the macro inputs. The ``cfg_clk`` tree is local to the
configuration logic at the south centre. In ``shift`` mode both clocks run
at 10 ns and every clock gate is opened by ``scan_en`` on its test enable.

The table clock pins are taken off ``clk`` before the tree is built and hung
on it afterwards, each on a buffer of its own, at the tree net whose arrival
comes nearest 50 ps ahead of the register mean (flow/cts_pre.tcl and
flow/cts_post.tcl). The routed figures of runs/06_first_route are given in
the following table.

=================================  ===========  ===========
Figure                             SS           FF
=================================  ===========  ===========
``clk`` register mean arrival      251.5 ps     146.0 ps
``clk`` skew, 7,675 registers      37.8 ps      37.6 ps
``cfg_clk`` skew, 210 registers    9.6 ps       7.4 ps
Table clock lead, mean (range)     46 (38-62)   29 (24-35)
=================================  ===========  ===========

4.2 Resets
----------

Each reset pin clears two-stage synchronizers, which assert asynchronously
and release on the clock (``rst_n`` has one in each clock domain). A stretch
counter then holds the synchronized reset, and every other register uses it
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. A
synchronizer output falls with its pin, at any point of a cycle, so only
one-bit registers sample it: the output and load registers of each stretch
counter and, for ``cfg_rst_n``, the valid bit of the request input register.
A wider register that took it as data could take the fall at one edge in
some bits and not in others, which can move the parser to a state no
transition leads to. ``cfg_rst_n`` also resets the host's stream
interfaces, so its synchronizer output gates ``s_axis_tready`` and
``m_axis_tvalid`` directly and the ports fall at once. The host keeps
running through a core reset, so ``rst_n`` reaches ``s_axis_tready`` only
through the parser's ready, from the output register of the configuration
side's stretch counter. The port then falls after a ``cfg_clk`` edge, and
the host and the request input register see the same value at every edge.
The request input register holds each word for one edge before the parser
takes it, and its valid bit records the port's transfer, so the parser
takes exactly the words that the port took. The core reset is
held for at least 16 core cycles and released at the 18th ``clk`` edge at
which ``rst_n`` is high. The configuration reset is released at the 17th
``cfg_clk`` edge at which ``cfg_rst_n`` is high, which is about 40 ns and
longer than the longest core command plus both synchronizer delays (second
review, SR-2). The configuration side sees ``rst_n`` through a
synchronizer of its own, so the parser's ready falls at the first or second
``cfg_clk`` edge after a core reset begins. In test mode the synchronizers
pass the reset pins through.

5. Floorplan
============

The outline was fixed from the first synthesis (runs/01_first_synthesis).
The core must hold the cell area and the table area at the starting
utilization of 53 %::

    core area = (6,069.3 + 1,872.6) um2 / 0.53 = 14,985 um2

With the core inset by a margin ``m`` on every side, a die of exactly 2:1
needs a core width of ``2h + 2m`` for a core height ``h``. With ``m`` =
2.16 um (eight rows) this gives ``h`` = 85.49 um, rounded to 317 rows of
0.27 um. The outline is given in the following table.

==================  ======================  ==================================
Item                Value                   Rule
==================  ======================  ==================================
Die                 179.82 x 89.91 um       exactly 2:1
Core                175.50 x 85.59 um       317 rows, width 2h + 2m
Margin              2.16 um                 equal on all four sides
Start utilization   52.87 %                 53 % (316 rows would give 53.20 %)
Lane column         21.94 um                core width / 8
==================  ======================  ==================================

Lane ``p`` occupies the column from ``p/8`` to ``(p+1)/8`` of the core width,
with its count and dither pins above it on the north edge and its sample
pins below it on the south edge, all on M5. The tables of lanes ``2j`` and
``2j+1`` stand back to back on the column boundary between them at
mid-height (bottom edge at y = 30.96 um), lane ``2j``'s in R0 with its pins
facing west into its lane and lane ``2j+1``'s in MY facing east. The pair
edges lie at x = 24.084, 67.986, 111.834 and 155.736 um, the lane
boundaries snapped to the site grid. Each table has a 1.08 um halo, and a
4.32 um strip in front of its pins is held to 40 % density during global
placement, which leaves about 100 um2 for the hold buffers of the table
inputs. The strip is released before legalization.

The transmit bus runs straight north in the middle third of the width. Its
bits are placed on M7 at three M7 tracks (0.192 um), from x = 65.3 um to
114.5 um, in ascending order from west to east and at the same x on both
edges, so each bit runs straight across the block. Rank 1 of the transmit
pipe is placed by the tool near ``tx_in`` and rank 2 near ``tx_out``. The
clock pin is at the north centre. The configuration pins, ``cfg_clk``, the
resets and ``dout_valid`` sit at the south centre, and the scan pins west of
it. Signals use M1 to M7, and M8 and M9 carry only the supplies.

6. Power grid
=============

The grid has M1 and M2 rails at the row pitch, M5 and M6 straps at a
10.8 um pitch, an M8 mesh at 10.8 um and M9 straps at 21.6 um, which are the
block's supply pins. The strap widths are given in the following table.

=====  ========  ========  ==========================================
Layer  Width     Pitch     Role
=====  ========  ========  ==========================================
M1/M2  0.018 um  0.54 um   cell rails, VDD and VSS alternate by row
M5     0.12 um   10.8 um   ties the rails to the upper grid
M6     0.288 um  10.8 um   spreads current across the lanes
M8     1.6 um    10.8 um   mesh, stacked vias down to M5
M9     1.6 um    21.6 um   supply pins of the block
M5     0.12 um   1.08 um   over each table, to its M4 rails
=====  ========  ========  ==========================================

The static drop limit is 3 % per rail with 3 mW in each table. The pitch was
set by analysis of the placed design (runs/04_loop_slvt and
runs/05_table_feed). With M8 at 21.6 um and the tables fed only through the
core M6 straps, the estimated drop was 30 % at the tables, because each
table drew its current along 0.288 um M6 straps to the nearest M5 strap
that met an M8 strap. The tables now have their own M5 straps every 2.16 um
with stacked vias straight to M8 (every 2.16 um then, 1.08 um now, see
below), and every M5 strap meets the mesh. The estimate then fell to 2.57 % on VDD and
2.90 % on VSS at 0.63 V with an assumed activity of 0.1. These are
estimates from the flow's own analysis. The sign-off figure uses the
workload's activity at TT and is given in the README. The M8 to M9 vias and
the M5 to M8 stacks use a cut pitch of 0.114 um, which the kit's via
spacing rules need.

M6 and M8 run parallel, so the M8 mesh reaches M5 through vias stacked at
each crossing of an M5 and an M8 strap. A full array under the 1.6 um M8
strap has 14 rows of cuts, and its landing on M6 is then 1.5 um tall, past
the 0.64 um maximum width of M6 (rule M6.W.2). Each stack is therefore
limited to 5 rows, which leaves landings of 0.49 to 0.51 um.
scripts/grid_m6_query.tcl reads the floorplan database and fails on any M6
grid shape taller than the rule.

With 5 rows a stack has about 2.5 times the resistance of the full one, and
the table current, which rises through the stacks of the two VSS M8 straps
over each table, dropped 3.72 % on VSS in the sign-off of the routed block
(VDD 2.91 %). The table straps were therefore set to a 1.08 um pitch per
rail, twice as many straps and stacks of the same shapes. On the same
routed database with only the grid rebuilt, the sign-off's drop analysis
gave 2.63 % on VSS and 2.91 % on VDD, whose worst point is not at the
tables. Doubling the M9 straps instead gave 3.58 % on VSS, since the drop
lies in the stacks and the table rails, not in the mesh
(runs/10_grid_and_eco.rst).
The feed points are the M9 straps, so a chip-level grid must reach them
from above over the whole block (see the integration notes).

7. Timing budgets
=================

The period is 904.22 ps. Each register-to-register stage at SS (0.63 V,
100 C) must fit in the period less the 27 ps setup uncertainty, the flop's
setup time (about 25 ps for SDFH) and the 5 % late derate on every cell and
net (about 40 ps on a full stage), which leaves about 810 ps of logic and
wire. The table's clock-to-output of 218 ps carries a 10 % derate because
its Liberty is typical only. The stage slacks at SS after global placement
of the current flow (runs/05_table_feed) are given in the following table.

==============================  ====================================  ============
Stage or path                   Limiting logic                        Slack
==============================  ====================================  ============
difference to table address     14-bit subtract, long net to table    >= 0
read, table to two rows         218 ps access, forward, CSA tree      >= 0
interpolate to ``sample``       add, saturation, net to south pins    -21.2 ps
accumulate loop (DR-10)         3:1 bypass, 16-bit add, saturate      +115.2 ps
into the accumulate loop        registered bypass select              +43.2 ps
step loop (DR-10)               one-hot shift, add, clamp             +164.1 ps
into the step stage             pre-restart sum to write register     +75.5 ps
==============================  ====================================  ============

After detailed placement, with the resizer's buffering of long nets, the
worst setup slack at SS is -0.6 ps, on a crossing bound of one core period,
and every core path meets. No SLVT cell was needed. The loops were given
LVT and may take SLVT first (flow/loop_vt.tcl). The port budgets of the
limits file are applied through the mean clock arrival at the registers.

8. Size
=======

The first synthesis gave 44,439 cells (6,069 um2) with
``LMS_FRACTION_BITS`` = 8, and 42,348 cells with 5; sign-off's ``size``
check counts 44,450 cells in the same netlist. The parameter moves the
count by about 700 cells a bit, so no accepted value reaches the first
estimate of 50,000 cells, and 8, the largest, is used. The planned size is
now 44,450 cells at that value, and the limits file sets a ceiling of
90,000, twice that figure. Scan, the clock tree and hold repair add cells
after synthesis.

9. Scan
=======

Every functional flip-flop is replaced by its SDFH scan twin after the
floorplan, and the flip-flops are stitched after global placement into 16
chains of equal length (within one register), in serpentine order along
columns about 2.8 um wide. The two stages of every synchronizer and every
flip-flop with an asynchronous reset stay out of the chains, so no chain
starts or ends on a synchronizer's first stage. The gated lane clocks count
as ``clk``. The configuration flip-flops form one block at the start of one
chain, which joins the ``clk`` flip-flops through one lock-up latch (DLLx1)
clocked by ``cfg_clk``. SDFH has only an inverting output, so a chain with an
odd number of flip-flops delivers its input inverted on ``scan_out``. The
chain file records each chain's order, clocks and parity, and
tests/scan/run.sh shifts a pseudo-random stream through every chain of the
placed netlist in Icarus.

The stitching stage also puts a BUFx4 on every scan port and builds the
fan-out of ``scan_en`` and ``scan_mode``. The flow's constraints hold both
ports by case analysis, and the placement repair skips a constant net, so
the case analysis is lifted for one repair in that stage. Placement, the
clock tree and the later repairs then see the buffers.

The flow repairs hold under constraints/func.sdc, where ``scan_in`` has no
hold check. flow/shift_hold.tcl therefore repairs hold under
constraints/shift.sdc alone after the clock tree, with a 10 ps margin, and
keeps its buffers from later removal. flow/func_timing.tcl then reports the
functional timing again, so that any cost of the shift repair shows before
global route.

10. Status
==========

RTL freeze is declared at commit 4ee7335, after the first whole sign-off
run on a routed database found no RTL fault. After freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The outline of section 5 is frozen with the RTL. The README gives
the current figures and the open items.

11. Saturation count ECO
========================

Release 1.2 adds the SATURATED register of each phase (doc/interface.rst,
section 3.1) as a functional ECO on the 1.1 database. The pins, outline,
power grid, clock tree and the placement of every existing cell stay as in
1.1, so the chip's floorplan and its timing against the block's views do not
reopen. The RTL, testbench, model, golden data and scripts of 1.1 stay as
they are, and ``make`` still builds release 1.1; the one change to its
scripts since, in c392d29, orders the port register trunks of
flow/port_clock.tcl by instance name, so that a clean build gives the same
1.1 database each time (runs/20_deterministic_release.rst, section 2). The
figures of 1.2 are those of runs/20_deterministic_release.rst.

11.1 Change
-----------

The ECO changes the four RTL units in the following table. It adds no port,
no table word bit and no clock gate.

================  ==========================================================
Unit              Change
================  ==========================================================
lane_interpolate  clip flag registered beside ``sample``
lane_registers    16-bit count that holds at 65535, its clear, entry 0x05 of
                  the read mux
lane              clip flag from the interpolation to the registers
cfg_parser        address 0x05 accepted for read and write, write value 0
                  only
================  ==========================================================

The new registers are 136 flip-flops: 8 clip flags and 8 x 16 count bits.
They run on the ungated clock and are reset synchronously by the
synchronized core reset, like every other core register. The core's 31-bit
read data and the command handshake are unchanged.

11.2 Budgets
------------

The budgets of the ECO are derived in the following table from the final
database of run 16. A scan flip-flop (SDFHx1) takes 0.365 um2, and the
34,107 logic gates of that database, buffers excluded, average 0.105 um2.
Power and drop are estimates, because the table power rests on the
typical-only table model.

==========================  ==================================================  ====================
Budget                      Basis                                               Value
==========================  ==================================================  ====================
New cells, estimate         136 flip-flops, the read mux entry, the increment   800 to 1,400
                            and hold, the clear and the range check
Logic cells added, target   twice the upper estimate, filler and decap cells    at most 2,800
                            excluded
New cell area, estimate     136 x 0.365 um2 + about 1,000 gates x 0.105 um2     about 150 um2
Area at the target          136 x 0.365 um2 + 2,664 gates x 0.105 um2           about 330 um2
Free sites of 1.1           filler (603.8 um2) and decap (5,096.3 um2) cells    5,700 um2
                            of the final database
Added power at TT           logic power of 1.1, 97.67 - 72.8 = 24.9 mW, scaled  0.74 mW (under 1 mW)
                            by 1,400 / 46,869 cells
Static drop, VDD            2.87 % x (97.67 + 1) / 97.67                        about 2.90 % of 3 %
Setup, changed crossing     flow repair margin at global route, against the     10 ps at global
                            11.5 ps lost to extraction in runs/09_release       route
==========================  ==================================================  ====================

The count's 16-bit increment and hold is a short path. The changed paths
that matter are the crossings bounded by the one-period ``set_max_delay``:
from the command word through the address decode and the wider read mux to
``result_data[15:0]``, and through the write decode to the clear of the 128
count bits. Their 1.1 slack at SS in both modes is read from the 1.1
database before the change is made, and the delay of the sixth mux input is
added to it. The inserted logic comes from synthesis without the sizing that
the 1.1 repairs gave the old logic, so it is repaired before routing. The
worst functional setup slack at SS is +20.2 ps in 1.1, and the ECO must not
reduce it.

11.3 Flow
---------

Up to design commit 3638f03 ``make eco`` builds the ECO and ``make
signoff`` builds it after release 1.1. Release 1.2.1 is placed and routed
afresh (section 13), and the stages below are kept in
eco/saturation/eco_layout.mk, which the build does not include. The ECO is
made in these steps:

1. The patches in eco/saturation/ (RTL, model, testbench and golden data)
   are applied to a copy under build/eco/saturation/. The locked testbench
   and golden data are never edited in place.
2. The copy is synthesized with the frozen synthesis settings, register
   names kept.
3. Its netlist is compared with the frozen synthesized netlist register by
   register. The new registers, and those whose next-state logic changed
   (the read data and status paths, the register write decode and the range
   check in the configuration domain), define the change.
4. The changed logic is swapped in on the 1.1 database after its route ECO
   and before its last detailed route, which holds every placed cell and no
   fill. The cells that only the old logic of those registers uses are
   removed, and the new logic is joined at the boundary by register, port
   and macro pin names. Scan flip-flops drive from QN, so the boundary maps
   the polarity. ``result_data[15:0]`` is the exception: flat synthesis
   merges the lanes' register read multiplexers into the phase multiplexer,
   so copying its new logic would bring every lane's register bits to the
   middle of the block again (runs/17_saturation_eco.rst). Release 1.1 reads
   0 at lane address 5, so the next state of ``result_data[k]`` becomes its
   1.1 next state ORed with ``finish``, the decode of lane address 5 and bit
   k of the addressed phase's count. That keeps the 1.1 read logic and adds
   the 16 count multiplexers alone (109 cells). The count bits are the
   second exception: their next state is built so that the core reset and
   the clear enter at the last gate, with the all-ones prefix of the
   increment in groups of four bits. The comparison checks both on its
   simulation patterns, then proves every changed endpoint of the edited
   netlist against the patched netlist with ABC and copies a cone whole
   where that proof fails, and the sign-off's ``equiv`` proves the final
   netlist against the patched netlist.
5. The new cells are placed in free sites next to their connections with
   every existing cell locked, and only the new cells are legalized.
6. The new flip-flops are hung on the nearest leaf of their lane's ungated
   register tree and stitched into the 16 chains, which stay within one flop
   of each other.
7. flow/supply_pins.tcl connects the supplies of the new cells, and the
   repair times every net on global route estimates. Setup is repaired at
   every endpoint, hold only at the ECO's endpoints (the pins of the new
   flip-flops, the pins that new cells drive and the registers on clock
   leaves that took new flip-flops), and the design repair keeps 25 % of
   slew and load margin on the ECO's nets. The flow's own detailed route
   and fill follow. This adds one detailed route to ``make signoff``, about
   35 minutes on this machine.
8. The routed database is extracted in a session of its own, and
   eco/saturation/eco_vt_swap.tcl times it with those parasitics, one mode
   a session. Every regular threshold cell on a path with less than 10 ps
   of setup slack, outside the clock trees and with at least 20 ps of hold
   slack at its output, takes its low threshold twin, whose footprint and
   pins are the same: no cell moves and no wire changes, so the extraction
   stays valid. The flow's final report and GDS stages finish. On the
   global route estimates of step 7 the 1.1 paths from the command phase
   registers to ``result_data`` and the result stamp met timing, and after
   routing they missed by 42.0 ps: the routed nets that the new taps load
   delayed them more than the estimate had (the load of
   ``command_phase[0]`` rose from 11.2 fF in 1.1 to 15.6 fF with two taps).
   83 swaps of 1.1 cells on those paths gave +19.9 ps
   (runs/19_saturation_release.rst).

Routing only the touched nets of the routed database is avoided, because it
stopped the detailed router on about 1,300 broken nets in
runs/08_release_candidate.

The sign-off configuration is signoff/embarras_lin_saturation.toml. It
includes the locked limits unchanged and has a ``[frozen]`` table against
the 1.1 final database. The table keeps the ports, pin shapes and order, the
outline, the placement of every existing cell and the clock tree. Its
exceptions, each with its reason, are the cells removed in step 4, the
filler and decap cells, which are placed again around the new cells, and the
new clock sinks. The supply straps on M8 and M9 are kept as layers, and the
signal wires on M1 to M7 are routed again. The ECO's own targets are that no
existing logic cell moves and that at most 2,800 logic cells are added; a
cell of 1.1 may change its master in place where the footprint stays (the
repair's sizes that are no wider, and the threshold swaps of step 8). The
release of the ECO database is 1.2.

12. The 1,228.8 MHz grade
=========================

Release 1.3 is a second grade of release 1.2 for a converter that samples
at 9.8304 GS/s, so ``clk`` runs at 1,228.8 MHz (813.80 ps). It is a new
layout of 1.2's function with no RTL change, in the same outline, with the
same pins in the same shapes, layers and order and the same M9 supply
straps, so that the chip's floorplan and its routing to the block take
either grade. Releases 1.1 and 1.2 stay as they are and are built beside it.

12.1 What changes
-----------------

The grade differs from 1.2 in the items of the following table. Every other
setting, script and constraint is 1.1's, read with the grade's values
passed in (grade/config.mk). Each parameter that a 1.x script learned for
the grade defaults to 1.x's value.

============================  ====================  ====================
Item                          Releases 1.1 and 1.2  Grade
============================  ====================  ====================
``clk`` period                904.22 ps             813.80 ps
crossing bound                904.22 ps             813.80 ps
port register window          45.21 ps              40.69 ps
table power for the drop      3.0 mW                3.34 mW
SLVT                          lane loops only       every path by slack
port trunk lead, cap          28 ps, 34 ps          27 ps, 33 ps
route ECO hold margin         2 ps                  7 ps
M8 strap pitch per pair       10.8 um               5.4 um
hold slack at FF (goal)       0                     +6 ps
============================  ====================  ====================

A register-to-register stage at SS gets 813.80 ps less 27 ps uncertainty,
about 25 ps of flop setup and about 37 ps of late derate, which leaves about
725 ps of logic and wire against 810 ps in 1.x. The table's clock-to-output
(240 ps with its derate) takes a third of the read stage.

12.2 Decisions
--------------

Release 1.2's final database was timed at 813.80 ps and read for drop at
the grade's power before the grade was built (runs/21_grade_step1.rst). The
figures that decided each setting are given in the following table.

====================  ===========================================  =========================================
Setting               Figure                                       Choice
====================  ===========================================  =========================================
synthesis mapping     same netlist at 813.80 as at 904.22 ps,      1.x's mapping, no further delay mapping
                      6,107 um2, start utilization 53.38 %
SLVT                  1.2 closes at SS with 8.64 % of cells on     every path under 20 ps after global
                      SLVT, logic only; with flip-flops hold at    placement, logic only (flow/loop_vt.tcl),
                      FF falls to -2.46 ps                         then R to L and L to SL on the routed
                                                                   paths under 5 ps
table clock lead      read address -36.8 ps misses more than the   50 ps, as 1.x
                      read data -12.4 ps
useful skew           scan data hold in shift 4.5 to 15.8 ps       none
port trunk            window 39.37 ps at SS against 40.69 ps;      lead 27 ps, cap 33 ps
                      1.x's cap of 34 ps read 37.8 to 39.4 ps
hold margin           1.2 has 7 pins under 6 ps and 50 under       global repair 8 ps, route ECO 7 ps
                      10 ps at FF
grid                  1.2 at grade power: VDD 3.21 %, VSS 2.92 %;  M8 every 5.4 um from 1.62 um, GROUND
                      with M8 at 5.4 um: 2.32 %, 1.89 %            first (run 23); replaced in run 24 by
                                                                   1.2's M8 and M9 with M5 every 5.4 um
                                                                   and 0.216 um table straps (12.5)
====================  ===========================================  =========================================

SLVT is barred in synthesis and in the flow's repair, so its share follows
the swaps alone. The route stage's swap looks cells up by the path's own
instances (``ECO_VT_LOOKUP=object``); release 1.2's stage looks them up by
name, which misses every instance whose name holds brackets, and stays so
that 1.2 builds the same database.

The hold buffer budget is derived from run 20's 1.1 database, the last
fresh build of this flow: 7 table, 36 scan data, 768 port register (750
and 18 for the 1 ps lower cap), 554 other, 49 mixed and about 20 for the
route ECO's larger margin, 1,434 in all against the target of 1,500.

12.3 Sign-off
-------------

The grade's sign-off configuration is signoff/embarras_lin_1228.toml. It
includes the locked limits of the grade and passes the period to both
constraint files. Its ``[frozen]`` table starts from release 1.2's final
database and keeps the ports, pins, pin order and outline, and the M9 layer,
so that the sign-off judges the drop-in. A goal holds hold slack to at least
6 ps, since flat timing at a chip top takes 4 to 6 ps of hold from a block.

``make signoff`` builds and signs off 1.1 and then 1.2 at ``NUM_CORES``
threads, and the grade beside them at ``GRADE_CORES`` (6), each lane with
its own log in build/signoff_logs. The grade's sign-off run waits for 1.2's
final database, which its frozen check reads. ``make views`` writes the
views of all three, and scripts/lef_compare.py requires the grade's LEF to
equal 1.2's line for line.

12.4 Outcome
------------

Release run 23 built the grade with the settings of 12.2 and met every
timing, drop, window, SLVT and hold buffer target (runs/23_grade_release.rst).
Two items of the plan did not hold as written. The added M8 straps meet the
M9 straps through new vias, which the sign-off's frozen M9 layer counts,
although the M9 wires are 1.2's. And the grade's LEF carries an obstruction
on the SLVT implant layers that 1.2's lacks, so it is not 1.2's line for
line. The locked bench's workload run misses its mark threshold at 813.80
ps. The first is answered by 12.5. The second is answered by the abstract,
whose obstructions keep the routing and cut layers below M9 alone, so that
it does not follow the cells that a placement used (doc/integration.rst,
section 1.1). The third was answered in the locked bench, and the run
passes at 813.80 ps.

12.5 Grid under release 1.2's M8 and M9
---------------------------------------

The grid keeps release 1.2's M8 and M9 shape for shape, so that the M8 to
M9 vias, which the chip's grid lands on through the M9 straps, are 1.2's.
pdngen builds no second set of M8 straps 0.5 um or wider between 1.x's,
and the 5.4 um set of run 23 puts VDD where 1.2 has VSS, so M8 cannot take
more straps (runs/24_grade_grid.rst). Run 24 read the sign-off's drop on
run 23's grade database with grids changed below M8:

====================================  =======  =======
Grid below 1.2's M8 and M9            VDD %    VSS %
====================================  =======  =======
1.x                                   3.082    2.920
M5 every 5.4 um per pair              2.323    2.900
table M5 straps 0.216 um              3.082    2.428
both                                  1.780    2.109
====================================  =======  =======

With 1.x's grid the VDD point is the end of a row beside the lane 5 table,
8.5 um of rail from the nearest VDD M5 strap, and the VSS point the lane 0
table's M5 straps and stacks. The grade takes both changes
(``PDN_M5_PITCH = 5.4``, ``PDN_TABLE_M5_WIDTH = 0.216``); their defaults
keep 1.x's grid. Release run 25 built it: the frozen M9 layer passes, the
drop is 1.884 % on VDD and 2.109 % on VSS, and global route had no
overflow with 2 and 4 % fewer tracks on M3 and M5 (runs/25_grade_release.rst).

13. Reset mend
==============

Releases 1.1.1, 1.2.1 and 1.3.1 carry the reset paths of section 4.2. Before
them the synchronizer outputs, which fall with their pins, reached the
parser's state, accept and status logic and the response builder as data.
At one ``cfg_clk`` edge the bits of a register could then take a reset's
fall apart, because the paths from the term to them differ in delay. A core
reset just before an edge could move the parser from its execute state to
idle with the request still raised, which hung the port until
``cfg_rst_n``, and a configuration reset in mid-packet could raise a request
whose command word had loaded only in part. tests/reset_skew shows both on
the earlier RTL and none on the mended one.

13.1 Change
-----------

A request input register (rtl/cfg_input.sv) holds each word for one edge
before the parser. Its valid bit samples the port's transfer, which the
configuration reset's synchronizer output gates, and nothing else in the
configuration domain sees a synchronizer output but the stretchers' one-bit
registers. The parser's ready looks at its next state, so the register costs one edge of latency and no
throughput. The response builder advances on its internal live term, and
the reset clears it before ``m_axis_tvalid`` can rise again. Each stretch
counter loads from a one-bit register of its own, with a count one lower,
so the 18th ``clk`` and 17th ``cfg_clk`` release edges stand.

13.2 Layout
-----------

The change alters every configuration path, so releases 1.1.1 and the grade
1.3.1 are new runs with their settings unchanged. Release 1.2 was an ECO on
the 1.1 database, and its netlist comparison (eco/saturation/eco_diff.py)
refuses a changed output port. On the mended base it cannot prove
``s_axis_tready`` unchanged, because the ready now follows the parser's next
state through two registers that synthesis leaves unnamed and numbers
differently in the two netlists. Release 1.2.1 is therefore also a new run,
of the patched copy with release 1.1's flow and settings (``make
saturation-final``), beside 1.1.1. Its ``[frozen]`` table keeps the ports,
pins, pin order and outline and the M8 and M9 straps against 1.1.1, so the
pins and grid of 1.2 stand, while its placement, clock tree and views are
new. The ECO's own targets (no 1.1 cell moved, at most 2,800 logic cells
added) belong to an ECO and do not apply to a new run.

13.3 Outcome
------------

Release run 29 built all three from a clean clone of 477aed9, whose
layouts' build inputs are those of e3bf5bb, which also carries the
registered core reset term at ``s_axis_tready`` of section 4.2
(runs/29_corrected_bench_release.rst). All three sign-offs end SIGNOFF
PASS, 1.2.1's and the grade's ``[frozen]`` checks pass, and every own check
passes. The hold buffers (641, 807 and 826) are within the target of 1,500,
and no pin is over the slew limit, with the flow changes of section 13.4.
Hold at FF in 1.1.1 is +4.1 ps, which the route ECO does not raise.

13.4 Hold cells and slew repair
-------------------------------

Two flow changes, from the tree stage on, brought the hold buffers within
the target and the slew within the limit. The placements are those of the
flow before them.

Every hold repair of the flow (the tree stage, the shift hold stage and the
route ECO) opens the RVT HB delay cells for its own call
(``hold_repair`` in flow/supply_pins.tcl). The platform's list of barred
cells names every ``*xp*`` cell, the HB cells among them, so the repair,
which inserts the buffer with the most hold delay per area, used BUFx2
(0.073 um2). It now takes HB4xp67 (0.102 um2), the HB cell with the most
delay per area. The tree stage repairs setup first and hold after it, in
two calls, as the single call did inside. The repair inside the platform's
global route stage, which the flow does not hook, keeps BUFx2 (26, 46 and
4 of them in the final databases of 1.1.1, 1.2.1 and 1.3.1). The hold buffers in the tree
stage's database, on the same placements in both runs, are given in the
following table.

============================  ====================  ====================
Release                       BUFx2 (run 26)        HB4xp67 (run 27)
============================  ====================  ====================
1.1.1                         1,454                 788
1.2.1                         1,356                 733
1.3.1                         1,352                 771
============================  ====================  ====================

The route ECO repairs slew and capacitance on the extracted route
(``repair_design`` with margins of 10 %), once its sizing passes are done
and ahead of its buffering and hold repairs. The repair at global route
works on estimates, and run 26 found pins over the 320 ps limit at SS after
the second detailed route, which follows the same global route.
