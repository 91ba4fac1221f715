Mutants, second pass: the trial netlist's survivors
===================================================

The mutants check caught 25 of 30 drawn mutants at commit 977a11c, one short of the bar. Four of the five survivors were the ones listed in the trial netlist record, and we took each of them again, from the interface document and not from the RTL. One is now caught by a new bench run with a fault option in the SRAM models. The other three are still survivors, for the reasons given below.

Both figures come from ``signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants -j 3``, with the frozen RTL of c4a21bf in both.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (977a11c)
     - After (bench of 0caec3b)
     - Bar
   * - bench
     - 11 of 11 runs pass, 1.70 s of simulation
     - 12 of 12 runs pass, 1.95 s of simulation
     - all, under 40 s
   * - coverage, lines
     - 99.6% (1070 of 1074)
     - 99.6% (1070 of 1074)
     - 90%
   * - coverage, branches
     - 98.5% (450 of 457)
     - 98.5% (450 of 457)
     - 90%
   * - mutants, all
     - 25 of 30
     - 26 of 30
     - 26
   * - mutants, control
     - 18 of 20
     - 18 of 20
     - 14

The after run ended ``FAIL`` only because the pending row for ``mutants:all`` then stood over a passing item. With the row removed, the same command at 735526f passed all five checks (``SIGNOFF PARTIAL``, since ``--only`` leaves the rest out), with the same counts and 1.76 s of simulation.

Collar read enable of histogram lane 4
--------------------------------------

``mbist_collar.sv:32``, the read enable inverted in the collar of lane 4, is caught. With the enable inverted, the collar reads in the write cycles of each March C- element. In the elements (r, w) it then reads every word one cycle late but before anything else has touched it, so it sees what the true read would have seen. It does not read in the final element at all. The only fault that the bench used to plant, the bit-0 inversion of ``BIST_CMD[4]``, is found by any read after a write, so the mutant reported the right index.

The SRAM models now take a coupling fault (the interface document, section Test). A write that takes bit 37 of word 40 from 1 to 0 also sets bit 37 of word 41. The descending element (r1, w0) writes word 41 to 0 before word 40 falls, so only the final read pass finds it. The new run ``test=cell_fault +fault_macro=5 +fault_addr=41 +fault_aggressor=40 +fault_bit=37`` expects a fail in macro 5. The design gives it, and the mutant reports a pass::

    BIST: STATUS 0x0508 at edge 3188                                  (design)
    BIST: STATUS 0x0018 at edge 3188                                  (mutant 13)
    BENCH FAIL at 3083.300 ns: BIST: STATUS 0x0018, expected a fail in macro 5 from its cell fault

By hand, the same run with the fault in macros 0, 1, 11, 12, 13, 14 and 16 instead reported each of those indices, from zeroed, all-ones and random starts of the memories.

Held write word of the symbol buffer
------------------------------------

``symbuf.sv:62``, bit 61 of the write word stuck at 0 in the branch that holds the word, is still a survivor. We printed every write at the buffer models' pins (a print that was not committed) in all eleven runs of the earlier bench, on the design and on the mutant, and the written words were the same in every run. We then looked for an input that makes the buffer write a word twice or late. Payload words arrive in every payload cycle, and the specification drops a word that finds the store full, together with the rest of its burst. Neither gives a stall. We also tried configuration writes of unchanged values every 7, 23 and 41 ring cycles during the workload and contention cases (``PREAMBLE``, ``CW_LEN``, ``TRAIN`` and ``LLR_GAIN``), core resets 1, 4, 7 and 10 words into a payload, and the overflow of the contention case. Again no written word differed. We found no sequence in which a held word is written.

Seed-clear flag of the burst sequencer
--------------------------------------

``burst_seq.sv:200``, the clear phase test inverted for ``seeds_cleared``, is still a survivor. The specification makes ``desc_ready`` wait for the post-reset clear and for the configuration load, at least 256 cycles. We measured the edge at which ``desc_ready`` rose on the design and on the mutant in these cases:

* a core reset alone (258 cycles after the first cycle after the reset),
* the ring held in reset 0 to 300 cycles past the core's release, so that the configuration came late (258 to 359 cycles),
* configuration writes, seed writes, BIST starts, a second core reset and a ring reset, each posted at eight points between 0 and 300 cycles into the clear,
* the clear after a BIST run.

The design and the mutant agreed at every point. The histograms are clear after 69 cycles and the seeds after 256, and nothing in the specification holds back the histogram clear or shortens the invalidation, so the mutant's wait for the invalidation's done pulse ends at the same edge.

Coefficient store enable during BIST
------------------------------------

``mem_coef.sv:51``, the coefficient store's chip enable stuck at 1 in BIST, has no observation that the specification allows. A print in the store's model (not committed) showed the extra accesses of the ``bist`` run: three reads of word 255 at the end of each of the 18 BIST runs, right after the final read pass has read word 255. They put the same word on the macro's output that was already there, and the invalidation after BIST writes every word before any functional read. The specification does not restrict the enable in BIST, so a model that flagged these reads would test a rule that the design was never given. We wrote no such check.

Not run
-------

The ``cell_fault`` run has not been simulated on the synthesized or the routed netlist, since this work had neither. A model finds its macro index from its instance path (``g_lane[4]``, ``g_bank[1]``), which a flat netlist keeps only as an escaped name. The models were compiled in Icarus through ``make reset-xcheck``, which passed. The other two survivors, ``est.sv:166`` (equivalent, in signoff/pending before) and the control survivors ``burst_seq.sv:382`` and ``est.sv:164``, were not looked at again.
