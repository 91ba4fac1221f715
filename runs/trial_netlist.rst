Trial netlist: bench, coverage, mutants and the tap count
==========================================================

The full-size RTL was run through ``signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants -j 6`` at commit fe6dbc1 (``FFE_TAPS`` 3), and synthesized with the flow's settings at 5 and at 3 taps. The same checks were repeated after the descriptor-path change (8284386) and after the two register-file wrappers were merged into one, with the same results and the same survivors. The line numbers below are those of the last run.

Bench, coverage and mutants
---------------------------

All eleven runs passed, together in 2.2 s of simulation. The workload run printed::

    FIGURE llr_per_cycle 12.000
    FIGURE latency_cycles 118

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - 11 of 11 runs pass
     - all
   * - coverage, lines
     - 99.6% (1085 of 1089)
     - 90%
   * - coverage, branches
     - 98.5% (466 of 473)
     - 90%
   * - mutants, all
     - 26 of 30
     - 26
   * - mutants, control
     - 18 of 20
     - 14

The mutant bar is met with no margin, so we read every survivor:

* ``symbuf.sv:62``, bit 61 of the write word stuck at 0 in the hold branch. The held word is never written, so no input reaches a difference.
* ``burst_seq.sv:200``, the clear phase test inverted for ``seeds_cleared``. The clear then waits for the invalidation's done pulse itself, and since the histogram clear (69 cycles) always ends before the invalidation (256 cycles), the core becomes ready at the same edge. No input separates them.
* ``mbist_collar.sv:32``, the read enable inverted in the collar of histogram lane 4. The collar then reads and compares in the write cycles. The injected fault, which inverts bit 0 of every written word, is still caught there, so the run with injection gives the same index. A test would need a macro model with a stuck cell that only the true read order finds, and our models have none. This is a listed weakness of the BIST tests.
* ``mem_coef.sv:51``, the BIST chip enable of the coefficient store stuck at 1. This adds reads in idle BIST cycles that nothing compares.
* ``burst_seq.sv:382`` (control), the reset of ``wb_req`` lost. It differs only when a core reset arrives in the single cycle of a write-back request, which no run times exactly.
* ``est.sv:165`` (control), the combine phase inverted. The combined value is reloaded in every other phase from operands that no longer change, so the result is the same.

Since then the draw has moved to 25 of 30 caught, and the collar survivor is caught by a bench run with a coupling fault in the lane 4 model, for 26 of 30. The buffer, seed-clear and coefficient store survivors remain. runs/mutants_2.rst gives that run and what was tried for each.

Planted fault
-------------

``tests/faults/first_word_previous_bit.patch`` makes lane 0 of a burst's first word take its previous pattern bit from the previous burst instead of the last preamble symbol. On a copy of fe6dbc1 the bench failed it in four runs (``core_reset``, ``ring_reset``, ``bist``, ``config_reset``), for example::

    BENCH FAIL at 1740.984 ns: LLR word 600 at edge 1807 (line 1107 of reset_a): got ... data b62667be2b54b366c6, expected ... data b62667be2b54b366cf

Tap count
---------

The plan accepts 3 to 7 taps and asks for the count that brings the design nearest 50,000 cells. Both figures are signoff's ``size`` check on the flow's synthesis netlist.

.. list-table::
   :header-rows: 1

   * - FFE_TAPS
     - RTL
     - Cells
     - Logic cells (buffers and ties aside)
     - Registers
     - Cell area (um2)
   * - 5
     - 7d0abae
     - 88,463
     - 82,526
     - 8,942
     - 15,696
   * - 3
     - working tree between 7d0abae and fe6dbc1
     - 73,777
     - 68,172
     - 8,616
     - 13,881

Three taps are nearest, and the design now uses 3. At 7 taps the count would be higher again. The design is still about 18,000 logic cells over the plan's 50,000. The registers of the 3-tap netlist, by unit (instance prefix in the flat netlist), show where the size comes from:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``hist`` (read-modify-write pipelines of 12 lanes, sweep read registers)
     - 2,082
   * - ``est`` (sweep tree levels, moment accumulators, dividers)
     - 1,961
   * - ``ffe`` (input alignment, products, sums, trainer and broadcast copies)
     - 1,409
   * - ``llr_map`` (parameter queue, subtract and multiply stages, east column)
     - 1,356
   * - ``ring_node`` (register file and three held crossings)
     - 805
   * - ``symbuf``, ``burst_seq``, ``coef_store``, ``mbist_ctrl``, resets
     - 1,003

The estimator is the largest gap against the plan, which counted 9,000 cells for it: its 768-bit sweep tree, the moment accumulators and the radix-4 dividers are at full width. We have not cut function to reach the estimate.
