.. ===========================================================================
.. integration.rst : notes for chip integration of Embarras-LIN
.. ===========================================================================

==================================
Embarras-LIN integration notes
==================================

Embarras-LIN is delivered as one flat hard macro, ``embarras_lin``, with its
GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF at both corners, SDC
by mode and the Python reference model. One instance serves one receive
channel, so a four-channel chip holds four. The ports, registers and packet
formats are specified in doc/interface.rst.

1. Placement and pins
=====================

The macro is twice as wide as it is high (179.82 x 89.91 um). Its north
edge faces the converter and its south edge faces the digital front end.
The pin groups are given in the following table.

========================================  =======  ======  ===================================
Pins                                      Edge     Layer   Position
========================================  =======  ======  ===================================
``adc_count``, ``adc_dither``             north    M5      above each phase's lane, phase 0 west
``tx_out[255:0]``                         north    M7      middle third, 0.192 um pitch
``clk``                                   north    M5      centre
``dout_data``                             south    M5      below each phase's lane
``tx_in[255:0]``                          south    M7      middle third, same x as ``tx_out``
``dout_valid``, configuration, resets     south    M5      centre
scan pins                                 south    M5      west of centre
========================================  =======  ======  ===================================

Bit ``i`` of ``tx_in`` and ``tx_out`` lies at the same x, so the transmit bus
can be routed straight through the macro's neighbours. The macro uses M1 to
M7 for signals. M8 and M9 carry only its supply grid.

2. Clocks and resets
====================

``clk`` (904.22 ps) and ``cfg_clk`` (2.5 ns) are asynchronous to each other.
The port budgets of the SDC count from the mean clock arrival at the port
registers, so the chip's clock tree must deliver ``clk`` to the macro pin with
the latency that the Liberty view assumes. ``rst_n`` and ``cfg_rst_n`` are
asynchronous and may be driven from any domain. ``cfg_rst_n`` must also
reset the host's AXI4-Stream interfaces, so that both ends abandon open
packets (interface section 5.2).

3. Power
========

The supply pins are the M9 straps, 1.6 um wide at a 21.6 um pitch over the
whole block, for VDD and VSS alike. The chip grid must connect to every M9
strap from above (M9 or a pad layer), along its whole length, because the
block's own static drop was analysed with the M9 straps as the feed points.
The drop of the chip grid up to those straps adds to the block's own, so the
chip's budget for the supply at the macro boundary is 3 % less the block's
figure given in the README.

4. Test
=======

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` and ``scan_mode`` high, at 100 MHz on both clocks. The chains
invert where they hold an odd number of flip-flops. The chain file of the
release lists each chain's order, clocks and parity. In functional use
``scan_en`` and ``scan_mode`` must be tied low.
