Release 1.3: route-9 and the LLR_CLIPPED ECO
=============================================

Release 1.3 adds ``LLR_CLIPPED`` (0x28) as an ECO on release 1.2's final database. This record
covers the rebuild of release 1.2 from a clean checkout (route-9), which gives the ECO its start,
and each attempt of the ECO stage (clip-1 onwards). Every timing figure is at SS unless stated
and rests on the typical-only SRAM views.

Route-9: release 1.2 from a clean checkout
------------------------------------------

Route-8, the run of release 1.2, had started from route-6's stages up to placement. Route-9 is
one ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a fresh clone of main at 80c7c42 (the
release 1.2 flow, docs aside) with an empty build folder. Its databases were compared with
route-8's file by file:

.. list-table::
   :header-rows: 1

   * - File
     - Route-9 against route-8
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - byte for byte equal
   * - ``base/6_final.def``, ``base/6_final.v``
     - equal
   * - ``eco/6_final.def``, ``eco/6_final.v`` (the final database)
     - equal
   * - ``eco/6_final.spef``
     - equal but for the ``*DATE`` line
   * - ``eco/6_final.gds``
     - ``strmcmp`` finds no difference (the files differ in their time stamps)
   * - ``1_2_yosys.v``
     - equal once the clone's path in the source attributes is taken out
   * - ``eco/6_final.odb``
     - differs in bytes (first at byte 695,650); the DEF, netlist, SPEF and GDS written from it
       are equal, and the cause of the byte difference was not traced

The repair ECO of release 1.2 made the same single hold cell in both runs. So route-9's final
database is route-8's layout, and its figures are release 1.2's.

The ECO stage
-------------

``flow/eco_clip.tcl`` (doc/plan.rst, release 1.3) starts from ``eco/6_final.odb`` and writes
``6_1_fill.odb`` of the flow variant ``clip``; the stock final report and GDS steps follow. The
first three attempts ran by hand on route-8's database (equal to route-9's) at 3 and 6 threads
while route-9 ran; every later one is ``make clip`` in route-9's build folder.

clip-1: the resets inverted twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version took the QN of each reset synchronizer's last flop as the inverted reset.
That flop holds the pin's level, so its QN already is the active-high reset, and the added
counter would have stayed in reset while the core ran. The review of the plan's ECO section
found it (doc/design_review.rst, row 42) by simulating ``clip_logic`` as the script wires it;
the run was stopped in its detailed routing, at 1,888 router violations in the second pass.
Both resets now enter ``clip_logic`` unchanged, each from the branch of its buffer tree nearest
to the logic that reads it.

clip-2 and clip-3: new cells under start wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the review's fixes (families on few leaves, segments leaf by leaf, no leaf of an east
output flop), clip-2 added 350 cells and routed 506 nets again. The router's first pass ended
with 2,092 violations, and its second pass had only reached 1,668 halfway through when it was
stopped::

    [INFO DRT-0199]   Number of violations = 2092.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
    Short                0    463     11    227      3    264      5      7      2      0
    eolKeepOut           0    315      0    120      0    103      0      3      0      0

A query of the placed database showed 315 of the 350 new cells under M2 wires of 541 start
nets: the new cells sit in sites that only fill held, and start wires crossed them. clip-3
takes the wires of those 541 nets as well (1,047 nets routed again). Its first pass ended at
4,031 violations, but the next passes cleared them: 193, 118, 9 and 0 after the fourth, at 6
threads in 24 minutes for the whole stage::

    [INFO DRT-0199]   Number of violations = 4031.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

On its extraction clip-3 kept setup at +4.60 ps and hold at +3.71 ps (flow view, both corners),
but 19 scan enable pins went over the 320 ps slew limit, up to 325.8 ps. Both status segments
had taken the enable net of the start flop nearest their middles, the same net, with 32 new
loads; the estimate before routing had seen no violation. Each new flop now takes the enable
net of its nearest start flop with at most six new loads a net, and the stage stops, keeping
its database as ``6_1_fill-failed.odb``, when the extraction of its result shows negative slack
or any slew, capacitance or fanout violation.

clip-4: release 1.3
~~~~~~~~~~~~~~~~~~~

``make clip NUM_CORES=12`` in route-9's build folder, at eae7fdf: the patched copy, its
synthesis (74,076 cells), the synthesis of ``clip_logic`` (338 cells) and the ECO stage. The
stage took 18.8 minutes from the start database to the final database and GDS: 12.1 minutes of
``eco_clip.tcl``, 5.4 of the final report and 1.0 of the GDS. From its record
(``reports/.../clip/6_clip.txt``)::

    Cells added (fill aside): 350
    Start cells moved or changed: 0
    Nets routed again: 1051, and 0 after DRT-1231
    Router violations: 0 after 1 attempts

    figure                          start       placed   after repair  after route
                                extracted    estimated      estimated    extracted
    setup WNS (ps)                   4.75         4.75           4.75         4.56
    hold WNS (ps)                    3.73         2.44           3.73         2.26
    worst slew (ps)                 287.7        287.7          287.7       289.78
    slew pins over                      0            0              0            0

The router's passes ended at 4,064, 172, 88, 2, 2 and 0 violations. Of the 1,051 nets, 536 were
start nets with M2 wires over new cells. Repair put 12 buffers on six long new nets (the count
to the status crossing's held word, about 100 um) for slew, and found no setup or hold
violation. The mapper family sits on leaves 10 and 11 of the first quadrant tree and leaf 24 of
the third; the held word on leaves 44 to 46 and the ring side on ring leaves 10, 12 and 13. No
leaf of an east output flop took a new flop. The chains grew as planned: 3 to 595, 13 to 594
and 15 to 475 flops.

``make clip-signoff`` at eae7fdf (22 minutes at 12 threads)::

    SIGNOFF FAIL gusset_llr_clip (not signed off): 26 passed; failed: frozen, power, ir, rebuilt

- ``rebuilt``: the views of release 1.3 were not yet committed (they are the ones that this run
  wrote).
- ``power``, ``ir``: the configuration named the workload run ``test=workload``, release 1.2's
  name; the patched bench's runs carry the case folder in their names
  (``test=workload,cases=cases``). Each configuration now names its own workload run.
- ``frozen``: ``frozen.except names that match no change: FILLER*``. The check does not see the
  fill that the stage takes out and puts back as changed, so the exception went.

``signoff run --only power,ir,frozen`` on the same database after those fixes passed: power
176.71 mW on the workload (release 1.2: 176.66 mW), IR drop 1.59%, frozen 5 of 5. The figures
of the full run: setup +4.56 ps and hold +2.26 ps worst over every mode and corner (release 1.2:
+4.75 and +3.73 ps; the hold minimum is at FF), cells added 350, removed, resized and moved 0,
nets routed again 1,063, cell area 10,285 um2, wire length 384,905 um, 68,471 timed endpoints.
Equiv passed on 6 of 6 items and rtl on 7 of 7 (5 of 30,351 points rest on random runs), gate
simulation 24 of 24, mutants 26 of 30 and 18 of 20, none surviving in the new logic.

The project's scripts on the ECO's database: the wrap proof passed and failed as it must on a
saturating counter; the scan shift passed on all 16 chains (128 bits each, 0 mismatches); the
four-state reset simulation of the patched RTL passed; ``make clip-layout-checks`` gave SLVT
10.6%, utilization 55.2%, every output port driver passing, and ``clk_core`` skew 54.2 ps
(earliest 211.3, latest 265.5 ps), which fails the plan's 40 ps goal as release 1.2 does and is
within the ECO's 2 ps of release 1.2's 53.6 and 264.8 ps. ``clk_ring`` skew went from 20.2 to
24.9 ps and its insertion from 159.0 to 163.6 ps: the 16 ring-side flops hang on ring leaves,
and the ring tree has few leaves to share them. The IR read-back of that check failed for want of
an IR item in the first report. The hand-off read-back put every port group within 0.80 ps of
flat timing.

Release run
~~~~~~~~~~~

Release 1.3 is commit b478031, which holds clip-4's views in ``views/1.3``. At that commit, on
clip-4's database, ``signoff run signoff/gusset_llr_clip.toml --release -j 12`` took 12.9
minutes::

    PASS  frozen       5 of 5 items passed, 173 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gusset_llr_clip: 31 passed; not applicable: antenna, levels, faults

With that report ``scripts/check_layout.py`` on the ECO's database read the IR drop back (1.59%
VDD, 1.01% VSS, sources on the bump points) and passed every item but the ``clk_core`` skew
goal. Release 1.2's configuration now takes its shared settings from ``signoff/gusset_llr_common.toml``
and its views from ``views/1.2``. At d5147b1 ``signoff run signoff/gusset_llr.toml --release -j 7``
on route-9's database ended ``SIGNOFF PASS gusset_llr: 31 passed; not applicable: frozen,
antenna, levels`` in 16.5 minutes, so both configurations pass on their own databases in the same
tree. A fresh clone of d5147b1 with an empty HOME ran ``.ci/run`` in 13.9 minutes with every step
passing, the ECO's model tests, bench and proof among them.

The release run listed no ``[[fault]]`` for the ECO: release 1.2's planted fault patches the
frozen RTL, which the ECO's design does not read. After it the configuration gained one, a clip
flag that leaves out lane 11 in the patched copy (``tests/faults/clip_lane11_missed.patch``).
``signoff run --only faults`` on clip-4's build caught it in the workload run::

    caught by bench:run/test=workload,cases=cases: BENCH FAIL at 5853.300 ns: case workload:
    counter 0x28 rose by 216, expected 225

At eea1c53, which holds that fault, the release run on clip-4's database ended
``SIGNOFF PASS gusset_llr_clip: 32 passed; not applicable: antenna, levels``.

Weaknesses of the bench that the new runs leave: a count in one run stays at or below 455, so
a fault that holds bits 9 to 15 of the counter is caught only by the wrap proof, which reads
the RTL and not a netlist; the snapshot age that mid-traffic reads allow (300 ns) is the bench's
reading of "about every 100 ns"; the first read after a ring reset accepts zero as well as the
kept count. With other draws (seeds 1 to 3) every mutant in the new logic was caught; seed 3
left one survivor in the read decode of 0x24, which the new address sweep did not catch.

Route-10: both configurations from one clean checkout
-----------------------------------------------------

Route-9 built release 1.2 at 80c7c42, and the ECO stage and its sign-off then ran in route-9's
build folder at later commits, where make redid only what had changed. Route-10 is one
``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a fresh clone of main at a42f546, with an
empty build folder and an empty HOME, on a newly installed machine of the same kind (Debian
13, OpenROAD 26Q2, Yosys 0.69). It ran release 1.2's flow, its sign-off and scripts, then the
ECO stage, the ECO's sign-off and its scripts, in 127 minutes::

    SIGNOFF PASS gusset_llr: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS gusset_llr_clip: 31 passed; not applicable: antenna, levels, record
    signoff 0, scan-shift 0, layout-checks 1, reset-xcheck 0, handoff-readback 0, ECO 1
    ECO: signoff 0, proof 0, scan-shift 0, layout-checks 2, reset-xcheck 0, handoff-readback 0

The two non-zero exits are ``scripts/check_layout.py``, and each fails only on the
``clk_core`` skew goal, which stands in signoff/pending: 53.6 ps on release 1.2's database and
54.2 ps on the ECO's (insertion 264.8 and 265.5 ps). Every other item of both layout checks
passed, as did the scan shift on all 16 chains of each routed netlist, the four-state reset
simulation of each RTL, the wrap proof (and its failure on a saturating counter) and both
hand-off read-backs (within 0.80 ps of flat timing on the ECO's views). The LEF written from
the ECO's database equals ``views/1.3/gusset_llr.lef``, and ``rebuilt`` passed in both
configurations.

Every figure that either sign-off run reports equals the one in runs/signoff.csv from route-9
and clip-4 (setup, hold, power, cell area, wire length, timed and excepted endpoints, cell
count, bench figures). The ECO stage added the same 350 cells, routed the same 1,051 nets, and
its record gives the same slack at each step (setup +4.56 ps and hold +2.26 ps after routing).
The stage took 16.0 minutes at 12 threads from the start database to the final database and GDS
(12:08 to 12:24 by the files' times), with a three-thread bench run on the same machine.

.. list-table::
   :header-rows: 1

   * - Step of route-10
     - Minutes
   * - Release 1.2's flow, synthesis to the repair ECO's GDS
     - 67
   * - Hand-off views, sign-off of ``gusset_llr``, the project's scripts, read-back
     - 20
   * - Patched copy, its synthesis and ``clip_logic``
     - 2
   * - ECO stage to the final database and GDS
     - 16
   * - Hand-off views, sign-off of ``gusset_llr_clip``, the project's scripts, read-back
     - 22

So release 1.2's database and release 1.3's are rebuilt from committed files alone and pass
both configurations, the skew goal aside.

Another mutant draw on the patched bench
----------------------------------------

The sign-off draw catches 26 of 30 and 18 of 20 on the patched copy. A second draw,
``signoff run signoff/gusset_llr_clip.toml --only design,mutants --seed 3``, caught only 24 of 30
(the bar is 26) and 15 of 20, with eleven survivors. The bench gained three tests for them,
written from the interface document without reading the RTL, in ``eco/llr_clipped.patch``:

- The ``descriptors`` and ``contention`` cases write two ONUs that they never use (one word
  valid, one with the valid bit clear and other bits set) and read the two seeds back to back,
  alternating, while the traffic plays, then once more after it (6 and 12 reads in the two
  cases). The mutant whose seed command latches the response on the wrong condition returns
  zero instead of the stored word and is caught (ecab057).
- The ``config_reset`` run ends with a core reset that is released while the ring node stays in
  reset. The bench holds ``desc_ready`` low for that time, offers eight descriptors and sends
  ``rx_start`` pulses, then writes the configuration again after the ring reset. The mutant of
  the configuration crossing's load logic raises ``desc_ready`` 259 cycles after the reset and is
  caught (ecab057). doc/interface.rst now states this case in its section on the configuration
  transfer.
- In the same window the bench now sends 437 ``rx_start`` pulses, each with a low cycle on both
  sides, and reads ``RX_IGNORED`` at exactly 437 (0x1B5) and in a sweep of all 256 addresses
  (4abea03). The survivor in the read decode of 0x24 had stood because its mutated comparison
  serves only bit 7 of the read multiplexer (seen in the mutated netlist that sign-off writes,
  ``mutants/mutated.v``), and no run had read a counter of 128 or more. With the fault, bit 7 is
  lost at 0x24 and shows at 0x2C, and the sweep catches both.

.. list-table::
   :header-rows: 1

   * - Draw
     - a42f546
     - ecab057
     - 4abea03
   * - Sign-off draw, all modules (bar 26)
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - Sign-off draw, control logic (bar 14)
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - Seed 3, all modules (bar 26)
     - 24 of 30
     - 25 of 30
     - 26 of 30
   * - Seed 3, control logic (bar 14)
     - 15 of 20
     - 16 of 20
     - 16 of 20
   * - Simulated time of all bench runs
     - 220 us
     - 231 us
     - 232 us

Eight survivors of the seed 3 draw remain. For each, every output change and every ring read
response of the mutant was logged and compared with the design's in the bench's runs and in
extra stimulus that was not kept, and none differed:

- the coefficient store's enable held on during the seed invalidation, the histogram clock gate's
  test enable stuck at 1, and the histogram enable held on during the sweep: each only adds
  clock or macro activity that no output sees (power only);
- the lane 5 histogram macro's read flag stuck at 1: the macro model's output changes only on a
  read, so the extra captures take the same data;
- the estimator's clear-done flag early after a reset: the histogram clear (about 69 cycles)
  always ends before the 256-cycle seed invalidation, and ``desc_ready`` waits for both;
- the trainer's flush stuck at 0, and two estimator terms (the sweep-active term and the
  means-ready condition for previous bit 1): no difference with 80-cycle burst spacing, short
  payloads with write-back, one ONU back to back, write-back off and adaptation switched.

These survivors are in release 1.2's logic, which the ECO does not change; none is in the new
logic. Weaknesses that remain: the seed reads catch the response mutant in 3 of the 6 reads of
``descriptors``, and ``contention`` adds 12 more reads (how many of them catch it was not
counted), so a change of the bench's ring timing could lose some catches. Only ``RX_IGNORED`` is
read with bits 7 and 8 set. No run reads bit 7 or above of the other counters (0x21 to 0x23,
0x25 to 0x28), and bits 1, 3, 6 and 9 to 15 of ``RX_IGNORED`` stay zero in that read, so a
similar decode fault on another bit or counter could survive. ``rx_start`` held high for
several cycles in a row is not tested.

The full ``signoff run signoff/gusset_llr_clip.toml -j 12`` at ecab057 on route-10's ECO database,
with the new bench, took 15 minutes and ended::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  faults       1 of 1 items passed, 61 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gusset_llr_clip: 32 passed; not applicable: antenna, levels

At 4abea03, with the third test, the same run ended ``SIGNOFF PASS gusset_llr_clip: 32 passed;
not applicable: antenna, levels`` again, with bench 16 of 16, gate simulation 24 of 24, mutants
26 of 30 and 18 of 20, faults and record passing, and the seed 3 draw at 4abea03 passed its bars
(26 of 30, 16 of 20). Coverage went from 98.5% to 98.7% of branches (lines 99.6%) at ecab057 and
stayed there, and the power on the workload, whose run did not change, stayed at 176.71 mW.

