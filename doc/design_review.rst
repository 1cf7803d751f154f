.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked
through the plan and the requirements by reading. Each finding below is
listed with its failing case, its severity, the fix and the test or run
that covers it. Bench runs are named as in tb/README.rst (``+test=NAME``).

1. First review
===============

The findings of the first review are given in the following table.

=====  ===============================================  ========  ===============================================  ==============================
Item   Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ==============================
DR-1   A closed clock gate freezes the last-write copy  serious   Gate covers product to step only, enable is      bench ``freeze_preload``
       after a freeze, so a preload of the segment                not frozen or adapting or reset. Write
       written last is lost at unfreeze.                          register, copy and valid bits ungated. Preloads
                                                                  go through the write register and copy.
DR-2   The sixteenth hit restarts the accumulators and  serious   Pre-restart sums and a step flag are registered  bench ``hazards``,
       the step adds zero.                                        beside the loop register.                        model test
DR-3   A 32-entry history is too short for D = 31 when  serious   Entry D is selected in the port stage and the    bench ``dither``
       selected in the read stage.                                bit travels with the sample.
DR-4   A preload with a bad ``tlast`` cannot leave the  serious   Each segment word is written when complete.      bench ``errors``
       table unchanged without a 4 kbit buffer.                   LENGTH status gives the number written.
DR-5   An end-around-carry adder corrupts plain sums.   minor     Only the prefix carry network is used, carry-in  tests/unit prefix adder check,
                                                                  0, no end-around carry.                          bench ``hazards``, mutants
DR-6   A reset of one domain clears a word that the     serious   Held command and result words have no reset.     bench ``cfg_reset``,
       other domain is sampling.                                  Only request, acknowledge and synchronizers      ``core_reset``
                                                                  are reset.
DR-7   A short core reset is missed by the              serious   Core reset stretched to 16 cycles. The request   bench ``core_reset``
       configuration side and a held request is taken             edge detector resets to the taken state.
       again.                                                     CORE_RESET status.
DR-8   A core reset clears the dither history and       minor     The history has no reset and shifts every        bench ``core_reset``
       samples after it pair with wrong bits.                     cycle.
DR-9   Reset leaves D = 0 and the LFSR at zero.         minor     Reset to D = 8, A = 0, k = 8, nonzero seeds.     bench ``core_reset``, ``dither``
DR-10  The step stage exceeds the period and the loop   serious   One-hot k decoded at register write. Loop        runs/05_table_feed (loop slack)
       budgets are understated.                                   adders get LVT and SLVT first.
DR-11  The outline misses 53 % and the row grid.        minor     Core area from the first synthesis at 53 %,      scripts/check_floorplan.tcl
                                                                  whole rows, die exactly 2:1.                     in CI
DR-12  The platform's macro model is single-port and    minor     The project's own 1R1W model, replace under      bench ``hazards`` on RTL and
       ORs writes, so a restart reads back old data.              mask, old data on a same-edge read.              netlists (gatesim)
=====  ===============================================  ========  ===============================================  ==============================

2. Second review
================

The cases of the second review are given in the following table.

=====  ===============================================  ========  ===============================================  ==============================
Item   Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ==============================
SR-1   A configuration reset in mid-preload leaves the  serious   ``cfg_rst_n`` also resets the host's stream      bench ``cfg_reset``
       host sending table data, which the cleared                 interfaces. Both ends abandon open packets and
       parser takes as a header.                                  the first word afterwards is a header
                                                                  (interface 5.2).
SR-2   A late acknowledge from before a one-cycle       serious   The configuration reset is stretched to 16       bench ``cfg_reset``
       configuration reset completes the next read                ``cfg_clk`` cycles, beyond the longest core     
       with the wrong data.                                       command and both synchronizer delays.
=====  ===============================================  ========  ===============================================  ==============================
