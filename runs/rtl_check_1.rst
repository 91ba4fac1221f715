RTL comparison: register names through synthesis
================================================

Route-1's sign-off ``rtl`` check compared the routed netlist with the RTL and failed:
2,185 of 8,460 registers and 42 of 2,387 SRAM inputs differed in the random runs, while
``equiv`` (routed against synthesized netlist) and every gate-level bench run passed. The
check pairs registers by name, and 949 RTL registers and 531 netlist registers had no partner.
An unpaired RTL register starts each random run from its own random value, so everything
downstream of it differs, which is what the 2,185 were.

Each step below was judged with ``signoff run signoff/gusset_llr.toml --only rtl -D
results=<synthesis folder> -D stage=1_synth`` on a fresh synthesis of the frozen RTL (about
ten minutes a run), reading the check's ``points.txt``.

.. list-table:: Unpaired registers and the check's verdict on the synthesized netlist
   :header-rows: 1

   * - Synthesis
     - RTL unpaired
     - Netlist unpaired
     - Registers differing
     - Verdict
   * - route-1's settings (routed netlist)
     - 949
     - 531
     - 2,185
     - fail
   * - unpacked arrays mapped without widening
     - 444
     - 25
     - 2,302
     - fail
   * - plus flops renamed after their wires before dfflibmap
     - 444
     - 25
     - 2,301
     - fail
   * - plus every flop kept (no merging of equal registers)
     - 0
     - 0
     - 0
     - pass (5 of 30,204 points on random runs only)

Arrays. Yosys reads an unpacked array such as ``products[FFE_TAPS]`` of each equalizer lane as
a memory, and since all three words are written at one address it widens the memory into one
45-bit word, whose flops were then named ``products[0][0]`` to ``products[0][44]``. The RTL's
``products[1]`` and ``products[2]`` found no partner. The canonicalize step now runs ``proc``
and ``memory -nowiden``, which maps each word to flops under its own name
(``flow/synth_canonicalize.tcl``).

Renaming. The flow's synthesis script calls ``renames -wire`` after coarse synthesis, which
this Yosys does not have and skips without a message. Renaming the single-bit flops after the
wires they drive (``splitnets`` and ``rename -wire``) in its place changed no register name
of the 8,692, so it was not kept.

Merged registers. Of the 444 left, most were copies of one value in several units, for
example the write and wait pipeline flags of each histogram lane (``write_pattern``,
``modify_active``, ``done_counted`` and others in every lane), the three tap groups of the
equalizer that the RTL names after the lanes they feed, and the BIST controller's
``bist_inject`` and ``result_index``. Yosys merges equal registers, keeping one, and the
netlist counted 8,692 flops against 8,955 RTL registers. With the ``keep`` attribute on every
flop before synthesis, nothing is merged: 9,196 flops, 0.8% more cell area (13,919 against
13,806 um2 in the synthesis report), and the check passes every item. The extra flops are not
constant, since ``structure`` on the same netlist reported only the scan ports, which are
stitched after placement.

What was not run: the routed netlist of these settings, which the next full run checks.
