.. ===========================================================================
.. 01_first_synthesis.rst : cell count and outline from the first synthesis
.. ===========================================================================

=============================
Run 01: first synthesis
=============================

1. Run
======

The full RTL was synthesized with ``make synth`` at CORNER = WC, with the
stock adder map left out, ``SYNTH_ARGS = -noabc`` and an ABC target of
904.22 ps. LVT, RVT and SLVT were all open to ABC in this run. The package
default ``LMS_FRACTION_BITS = 8`` was used. A second synthesis with the same
settings read a copy of the RTL under ``build/`` in which only the package
value was changed to 5, so that the range of the size parameter is known.
The package itself was not edited.

The tool reported for the default build::

    44447  7.9E+03 cells
    Chip area for module '\embarras_lin': 7903.925240
     7879  2.3E+03   DFFHQNx1_ASAP7_75t_L
        8 1.83E+03   fakeregfile_64x64

2. Cell counts
==============

The counts of both builds are given in the following table. Cell counts
leave out the eight tables, and cell areas leave out their Liberty area
(229.3 um2 each).

=====================  ============  ============  ==========
LMS_FRACTION_BITS      Cells         Cell area     SLVT cells
=====================  ============  ============  ==========
8 (package default)    44,439        6,069 um2     9,868
5                      42,348        5,777 um2     9,073
=====================  ============  ============  ==========

The parameter moves the count by about 700 cells a bit, so no value from 5
to 8 reaches 50,000 cells. The value 8 comes nearest and is recommended.
Scan, the clock tree and hold repair add cells after synthesis.

3. Outline
==========

The outline was fixed from the default build. The tables are counted at
their LEF size (8.36 um x 28 um, 1,872.6 um2 for eight), and the core must
hold (6,069.3 + 1,872.6) / 0.53 = 14,985 um2. With the core inset by a margin
m on every side, a die of exactly 2:1 needs a core width of 2h + 2m for a
core height h. A margin of 2.16 um (eight rows, and a whole number of sites)
gives h = 85.49 um, which is rounded to 317 rows of 0.27 um.

The resulting outline is given in the following table.

==================  ======================  ==========================
Item                Value                   Rule
==================  ======================  ==========================
Core                175.50 x 85.59 um       317 rows, width 2h + 2m
Die                 179.82 x 89.91 um       exactly 2:1
Margin              2.16 um                 equal on all four sides
Start utilization   52.87 %                 53 % (316 rows give 53.20)
Lane column         21.94 um                core width / 8
==================  ======================  ==========================

4. Not checked
==============

The SLVT share at synthesis (22 %) is ABC's own choice and is not the
placed figure. The build with 5 bits was not placed.
