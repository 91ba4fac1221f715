Release 1.4: desc_ready in a core reset's edge, and the BIST select timed in mbist
===================================================================================

Release 1.4 mends two faults of release 1.3 (doc/design_review.rst, rows 54 and 55). In the RTL,
``desc_ready`` was still high at the edge at which a core reset takes effect, so a descriptor
offered there completed its handshake and was lost to the reset. In the constraints, mode
``mbist`` held the BIST select register at 1 by case analysis and ``func`` at 0, so the paths
that the select launches were timed at the core clock in no sign-off mode. The RTL fix is an ECO
on release 1.3's final database (doc/plan.rst, release 1.4). Every timing figure rests on the
typical-only SRAM views and is an estimate.

The test and the fix
--------------------

The bench's ``test=core_reset`` run gained three trials, written from the interface document
without the RTL: a core reset from the ready, idle state, with ``desc_valid`` high for one edge
at e1, e2 or e3 (the first three edges that sample ``rst_core_n`` low), each requiring
``desc_ready`` low at e3. In the e3 trial the bench, as the MAC, offers the descriptor again
until it is taken after the post-reset clear, and checks that its burst is matched and its LLRs
equal the model's. On release 1.3's RTL the run fails on the new check and the other 11 pass::

    BENCH FAIL at 37788.800 ns: core reset with desc_valid at e3: desc_ready 1 at e3, expected 0, the edge at which the reset takes effect
    BENCH FAIL at 38163.300 ns: descriptor of ONU 0x90 taken at e3 of a core reset is lost to it, so reset_b is not played

With ``desc_ready = desc_ready_q & core_ready & ~rst`` all 12 runs pass, with the bench figures
unchanged (12 LLRs per cycle, 119 cycles). The run grew from 38,468 to 42,078 core cycles. Only
the e3 trial separates the two designs: a descriptor taken at e1 or e2 already holds
``desc_ready`` low at e3. The e1 and e2 trials check that the core still takes a descriptor
there and loses it to the reset. The sign-off configuration of release 1.4 plants the old
assignment back as a fault (``tests/faults/ready_reset_edge.patch``), which the bench must catch.

Weaknesses of the test, as written down with it: it covers one phase of the reset pin (low half
a cycle before e1), the idle state only and one descriptor. Every other core reset in the bench
still checks the outputs from e4 on, so only these trials check e3. The east outputs are low
from the fourth edge and are not checked at e3. The descriptor offered again reaches its burst
at age 687 instead of the case's 20, and the model was not rerun for that variant, since the
LLRs do not depend on the age.

Functional checks on the patched copy (``make ready-bench`` and
``signoff run signoff/gusset_llr_ready.toml --only lock,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3's patched copy (route-10, 4abea03)
     - Release 1.4's patched copy
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - line and branch coverage
     - 99.6%, 98.7%
     - 99.6%, 98.7%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - four-state reset simulation
     - pass
     - pass (``desc_ready`` rises at core cycle 260 after release)

The BIST select
---------------

The select is one flop, ``u_mbist_ctrl.bist_sel``, whose QN drives about 1,330 collar mux
selects through a buffer tree that placement and repair built, since the flow's own
constraints leave it free. It had therefore been timed in the flow, but no sign-off mode read
those paths. ``make select-slack`` times them in mode ``mbist`` on a final database and its
flow extraction (``6_final.spef``, one extraction for all three corners), one OpenROAD session
a corner:

.. list-table:: Paths from the BIST select in mode mbist (``make select-slack``), ps
   :header-rows: 1

   * - Corner
     - Setup, worst
     - Hold, worst
     - Hold at SRAM inputs
   * - SS
     - +72.6 (lane 0 histogram ``wdata_in[31]``)
     - +51.5 (the select's scan hop)
     - +167.5 (symbol buffer bank 0 ``ren_in``)
   * - TT
     - +295.9
     - +33.2
     - +104.5
   * - FF
     - +403.8
     - +21.3
     - +68.9

The select reaches 1,366 endpoints, 1,330 of them SRAM inputs. The figures are equal on release
1.3's and release 1.4's final databases. The worst setup path at every corner ends at an SRAM
input, and the worst hold path is the select's own scan hop to ``bist_inject[11]``.

At SS the worst setup path runs from the select through five buffers and a collar AOI21 into the
write data of lane 0's histogram SRAM, 977.3 ps after the edge against 1,050.0 ps required. The select needs no repair, and the
ECO of release 1.4 does not touch it. Sign-off's ``slack`` check now times it in ``mbist`` in
all three configurations.

ECO attempts
------------

ready-1 and ready-2 ran ``flow/eco_ready.tcl`` by hand on release 1.2's final database, in a
scratch flow variant, at 4 threads, while release 1.3's ECO stage was running. Release 1.2's
database has the same ``desc_ready`` logic, port buffer and reset tree as release 1.3's.

ready-1 took the reset from the branch of its buffer tree whose driver lay nearest to the port
buffer, as release 1.3's ECO takes its resets. The synchronizer sits at the north edge (84, 130
um) and the port buffer at the south edge (38, 1 um), and the tree reaches the south through
several buffer and inverter levels, so the branch 44.7 um from the port buffer came too late::

    [INFO FLW-1108] reset from net11454, driven 44.7 um from the port buffer
    [INFO FLW-1109] placed: setup -87.63 ps, hold 3.73 ps (114 s)
    [ERROR ODB-0370] Attempt to disconnect term B of dont_touch instance _131023_

Repair then tried to buffer the branch net, whose other loads are start cells marked
dont-touch, and stopped. ready-2 gives the reset a branch of its own: a ``BUFx4`` beside the
synchronizer on its QN net, whose new net runs to the gate, and every start net is marked
dont-touch during repair, so that only new nets can be buffered. The path into ``desc_ready``
then had +114.2 ps at placement, its worst path being the old one through ``port_drive_desc_ready``
(the reset path was faster). ready-2 was stopped in detailed routing once release 1.3's database
was ready.

ready-3: release 1.4
~~~~~~~~~~~~~~~~~~~~

``make ready NUM_CORES=12`` in run clip-5's build folder: the patched copy, its synthesis and the
ECO stage on release 1.3's final database. A first start of it (ready-2's script, on release
1.3's database) was killed by the kernel for want of memory in its detailed routing, with the
sign-off runs of releases 1.2 and 1.3 beside it, and was started again. The stage took 34.6
minutes of ``eco_ready.tcl`` at 12 threads, most of it in the router's passes over the whole
design, then the final report and the GDS. From its record
(``reports/.../ready/6_ready.txt``)::

    Cells added (fill aside): 3
      eco_ready_reset_tap BUFx4_ASAP7_75t_L
      eco_ready_gate NOR2x2_ASAP7_75t_L
      eco_ready_inverter INVx2_ASAP7_75t_L
    Start cells moved or changed: 0
    Nets routed again: 5, and 0 after DRT-1231
    Router violations: 0 after 1 attempts

    figure                          start       placed   after repair  after route
                                extracted    estimated      estimated    extracted
    setup WNS (ps)                   4.56         4.56           4.56         4.56
    hold WNS (ps)                    2.26         2.26           2.26         2.26
    worst slew (ps)                289.78       289.78         289.78        289.8

    Paths into desc_ready (ps), start extracted and after route extracted
      setup  slow      102.85      71.70
      setup  fast      259.98     238.99
      hold   slow      181.76     186.44
      hold   fast      104.29     114.62

The five nets are the three new ones, the synchronizer's QN net (``_009188_``), which gained the
tap, and ``port_wire_desc_ready``, which now ends at the inverter instead of the port buffer.
Repair changed nothing. The router's passes ended at 50, 2, 1 and 0 violations. The setup
slack into ``desc_ready`` fell by 31 ps at SS in the flow's view, to +71.7 ps. At placement the
worst path into the port was the old one, from the BIST busy flag through
``port_drive_desc_ready``, and the reset's own path was faster. The path after routing was not
printed.

The build folder
----------------

Runs clip-5 and ready-3 were made in one build folder, started empty at this release's sources
on a newly installed machine: ``make clip NUM_CORES=12`` from synthesis to release 1.3's final
database (171 minutes to release 1.2's final database and 218 to release 1.3's, with bench, mutant and trial runs beside it), then ``make ready
NUM_CORES=12``. Release 1.2's repair ECO made the same hold cell as route-8 to route-10, and
release 1.3's ECO stage gave the same record as clip-4 (350 cells added, 1,051 nets routed again,
setup +4.56 ps and hold +2.26 ps after routing).

While release 1.3's ECO stage ran, a sign-off script started ``make handoff`` with
``NUM_CORES=4``. The thread count is part of every stage's content stamp, so make began the flow
again and rewrote synthesis, the floorplan and global placement (``1_2_yosys.v`` to
``3_3_place_gp.odb``) before it was stopped. Detailed placement, the tree, routing and both
final databases were not touched. A synthesis at 12 threads in a scratch folder gave a
``1_2_yosys.v`` byte for byte equal to the rewritten one, which sign-off's ``equiv`` reads. The
stamps were then written back with the thread count of 12 and the stages marked done in their
order, so no stage reran. The floorplan and global placement files now in the folder come from
the four-thread run and were not compared with the first ones. Only CI's checks read them.
The same happened once more near the end, when release 1.4's scan shift was started by hand with
``NUM_CORES=4`` during its sign-off run: synthesis and the first floorplan step ran again before
it was stopped, and the stamps were written back the same way. The synthesized netlist was again
equal to the 12-thread one. Stopping it also ended the make that was to run release 1.4's scripts
after its sign-off, so those were run by hand with ``NUM_CORES=12``. The README now says that
every make in one build folder must be given the same thread count.

Sign-off
--------

Sign-off ran in the same build folder, every configuration at 4 or 8 jobs beside the others:

.. list-table::
   :header-rows: 1

   * - Configuration and database
     - Verdict
     - Project scripts
   * - ``gusset_llr``, release 1.2's final database
     - ``SIGNOFF PASS gusset_llr: 30 passed; not applicable: frozen, antenna, levels, record``
     - scan shift, reset simulation and read-back pass; layout checks fail only the skew goal (53.6 ps)
   * - ``gusset_llr_clip``, release 1.3's
     - ``SIGNOFF PASS gusset_llr_clip: 31 passed; not applicable: antenna, levels, record``
     - wrap proof, scan shift, reset simulation and read-back pass; layout checks fail only the skew goal (54.2 ps)
   * - ``gusset_llr_ready``, release 1.4's
     - ``SIGNOFF PASS gusset_llr_ready: 31 passed; not applicable: antenna, levels, record``, and the
       release run ``SIGNOFF PASS gusset_llr_ready: 32 passed; not applicable: antenna, levels``
     - scan shift (16 of 16 chains, 0 mismatches), reset simulation and read-back (within 0.80 ps) pass;
       layout checks fail only the skew goal (54.2 ps)

The first full run of release 1.4's configuration failed only ``rebuilt``: ``views/1.4`` did not
exist when the run began, and was copied from the run's own hand-off while it was going, after
which ``--only rebuilt`` passed. With the views committed, ``make ready-signoff NUM_CORES=12
SIGNOFF_CORES=8`` at 36769f1, on the same database and in the same build folder, redid nothing of
the flow and ran the hand-off, the sign-off and the scripts (62 minutes, ``rtl`` the longest
check at 40 minutes)::

    SIGNOFF PASS gusset_llr_ready: 31 passed; not applicable: antenna, levels, record
    ECO: signoff 0, scan-shift 0, layout-checks 2, reset-xcheck 0, handoff-readback 0

The layout checks fail only the skew goal (54.2 ps), and the read-back stays within 0.80 ps of
flat timing in every port group. The release run that followed,
``signoff run signoff/gusset_llr_ready.toml --release -j 10`` (34 minutes), compared the
recorded figures as well::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gusset_llr_ready: 32 passed; not applicable: antenna, levels

With ``mbist`` leaving the select free, releases 1.2 and 1.3 give every figure as recorded before
except two: 11 exceptions instead of 12 (the case analysis on the select is gone) and one timed
endpoint more (68,129 and 68,472). The worst slack of every mode and corner stays where it was,
+4.75 and +4.56 ps setup and +3.73 and +2.26 ps hold in the flow's view. Release 1.4 against
release 1.3, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (clip-5)
     - Release 1.4 (ready-3)
   * - Setup and hold WNS, every mode and corner
     - +4.56 ps, +2.26 ps
     - +4.56 ps, +2.26 ps
   * - ``desc_ready`` output setup slack at SS, TT
     - not read
     - +71.2 ps, +180.4 ps (from the BIST busy flag)
   * - Cells added, moved; nets routed again
     -
     - 3, 0; 5
   * - Cell area, wire length
     - 10,285 um2, 384,905 um
     - 10,285 um2, 385,088 um
   * - Power on the workload at SS
     - 176.71 mW
     - 176.71 mW
   * - Static IR drop, VDD and VSS
     - 1.59%, 1.01%
     - 1.59%, 1.01%
   * - Equiv, registers and macro inputs
     - proved
     - 9,167 of 9,167 registers, 2,387 of 2,387 macro inputs
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 99.6%, 98.7%
     - 26 of 30, 18 of 20; 99.6%, 98.7%

The survivors of release 1.4's draw are the same in every run, and none is in the changed logic.
Each was read against the RTL and then proved equivalent with SymbiYosys (``make mutant-proofs``,
``scripts/mutant_proofs.sh`` and ``tests/formal/mutants``, in CI):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port can show it
     - Proof
   * - all 8, ``u_symbuf.write_word[61]`` cleared when not loaded
     - the bank write enable is loaded at the same edge as the word, so a held word is never written
     - k-induction on a miter of both symbol buffers cut at the macro pins
   * - all 10, ``computing`` stuck at 1 in ``first_product``
     - outside a computation the phase counter rests at 0 or 28, so phase 7 implies computing
     - k-induction from the first core reset
   * - all 11, the clear-start condition of ``seeds_cleared`` inverted
     - the 256-word seed invalidation always ends after the 64-bin histogram clear that starts with it
     - k-induction on the sequencer, coefficient store, estimator and BIST controller
   * - all 21, the coefficient collar's chip enable held at 1 in BIST
     - the extra enabled cycles at each march's end read again the address just read, with no write between
     - k-induction on both collars under one BIST controller, with a macro model that repeats a read
   * - control 91, the write-back request never reset
     - a stray write-back after a one-edge reset is overwritten by the post-reset invalidation before any read
     - k-induction on the sequencer with two coefficient stores
   * - control 96, ``phase == 3`` inverted in ``moments_combine``
     - the second sum is read only at phase 8, and its operands hold from phase 3 on
     - k-induction from the first core reset

Each proof has a negative control that must fail on its own assertion (a read-back that differs,
an invalidation cut to 32 or 4 words, a check without the reset, a bound one phase early), and
the script fails on any other outcome. The twelve runs take 4 minutes::

    all 21       proof          PASS, DONE (PASS, rc=0) in 2 s
    all 21       neg_reread     FAIL as intended at top.sv:84 in 77 s
    MUTANT PROOFS PASS: 12 runs as expected

The proofs hold ``scan_en`` at 0, model the macros and the clock gate by small formal models,
and leave the blocks around each harness as free inputs: the harness tops have no ports, every
input that no block drives is made free before ``prep``, and the moment accumulators and the
second coefficient store are cut at their outputs from the real RTL. An input left out of an
instance by mistake would therefore widen a proof, not fail it. Four of them (all 10, all 11, control
91 and control 96) compare against a copy of the mutated logic written into the harness, not
against the mutant that the check makes; the script checks only that each mutated line is still
in the release. Before the proofs, a lockstep simulation of the release against survivors all 8,
all 21 and control 91 through the bench's 12 runs showed no port difference, while all 8's bit
differed in up to 26,492 cycles a run. That simulation is not part of the project.

Not run, and still open
-----------------------

- No single ``make signoff`` from a clean checkout ran at this release: the flow, both ECO
  stages, the three sign-off runs and the scripts ran as separate makes in one build folder
  (above). Its three sign-offs run one after another, so such a run takes about seven hours on
  this machine.
- The ``clk_core`` skew goal (40 ps) stays in signoff/pending.
- The reset trials cover one pin phase and the idle state.
