eco-1: the ECO stage on route-1
===============================

eco-1 is ``make eco`` on the routed database of route-1: ``flow/eco.tcl`` of commit d7c931c,
then the stock final report and GDS merge as the flow variant ``eco``. The route-1 results were
copied into our build folder and the stamps of the earlier stages were set by hand, so that make
ran the ECO stage alone. Everything ran at 4 threads, on a machine that other jobs kept at a
load of about 14 on 15 cores. The stage fixed route-1's one slew miss with two buffers, and
sign-off's electrical, slack, routing and drc checks pass on its result.

Cause
-----

route-1's one electrical miss is the net ``_005665_``. The last flop of scan chain 1,
``u_coef.mem_wdata[61]$_SDFFE_PP0P_`` (SDFHx1, output QN), drives two gates beside it and the
port buffer ``scan_out_buffer_1`` at the north edge, about 100 um away, over 21.4 fF of wire.
At SS the slew at the buffer's input was 326.6 ps against the Liberty limit of 320 ps. The
flow's last repair ran on global-route estimates before detailed routing and left the net as it
was, and only the extracted wire is over the limit.

The stage
---------

The stage starts from ``6_1_fill.odb``, the database that the final report reads. The platform
adds no metal fill (``USE_FILL`` is off), so this is the routed database with its filler cells,
the same as ``5_route.odb``, and starting before fill would give the same result. The parasitics
of both corners come from ``6_final.spef``, the finish stage's extraction of that database, read
once for each corner.

In one OpenROAD session the stage

#. reads both corners' Liberty, the database, its SDC and the SPEF, and sets the estimate
   source to placement without estimating (``est::set_parasitics_src``), so that only the nets
   that repair touches lose their extracted parasitics,
#. removes the fillers and starts incremental global routing,
#. runs ``repair_design`` (slew, capacitance, fanout) and ``repair_timing -setup -hold`` with a
   hold margin of 5 ps, half the flow's 10 ps because the parasitics are now extracted,
#. locks every cell whose master and place are unchanged, legalizes the rest with
   ``detailed_placement``, and sets the locked cells back to PLACED,
#. destroys the wires of every net whose pins changed or moved (a net's pins are compared with
   the master, place and orientation of each cell), ends incremental global routing, and runs
   ``detailed_route``. If that stops with DRT-1231, the nets that the messages name lose their
   wires too and the router runs again, three times at most,
#. places the fillers again, checks the placement, runs ``global_connect`` and writes
   ``6_1_fill.odb`` of the variant ``eco``. A router result with violations is written as
   ``6_1_fill-failed.odb`` instead, and the stage fails,
#. extracts the result, reads it for each corner, and writes the record
   ``reports/asap7/gusset_llr/eco/6_eco.txt``.

``do-6_report`` and ``do-gds`` of the variant ``eco`` then make ``6_final.odb``, the SPEF, the
netlist and the GDS, with ``flow/final_rc.tcl`` as in the finish stage. ``FINAL`` in the
Makefile and ``[vars] results`` in ``signoff/gusset_llr.toml`` point at that folder.

What it changed
---------------

``repair_design`` split ``_005665_`` with two BUFx6f_ASAP7_75t_L: ``load_slew16866`` beside the
flop and ``wire16865`` at (71.1, 128.3) um, about halfway to the port buffer. Nothing was
resized or removed, and ``repair_timing`` found no setup or hold violation. Legalization moved
the two buffers by 4.4 um in all. The three nets ``_005665_``, ``net16864`` and ``net16865`` lost
their wires, and no DRT-1231 came up.

The router did not route the three nets alone. Pin access (17 minutes), track assignment and
four iterations of search and repair ran over the whole die as in a full route, keeping the
existing wires, and held 27.5 GB at their peak:

.. code-block:: text

   [INFO FLW-0960] before: setup 3.54 ps, hold 6.02 ps, worst slew 326.56 ps, 1 slew, 0 capacitance and 0 fanout pins over (152 s)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0961] 2 cells added, 0 resized, 0 removed, 3 nets to route (305 s)
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 110.
   [INFO DRT-0199]   Number of violations = 110.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:18:05, elapsed time = 01:38:19, memory = 26397.20 (MB), peak = 27475.85 (MB)
   [INFO DPL-0001] Placed 95733 filler instances.

The 110 violations of the second and third iterations were metal spacing, 55 on M1 and 55 on
M2. Compared shape by shape with route-1's ``6_1_fill.odb``, the router changed the wires of 34
nets besides the three, most of them clock nets (``clk_core_root_regs`` and ``clknet_*`` nets of
the gated clocks), and left the other 79,221 as they were.

Before and after
----------------

The stage's own figures are from the extraction of each database, read for each corner, with
the flow's SDC. Sign-off's are from ``signoff run signoff/gusset_llr.toml --only
electrical,slack,routing,drc -j 4`` on eco-1's final database and GDS, against route-1's full
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - eco-1
   * - Stage: setup WNS, both corners
     - +3.54 ps
     - +2.90 ps
   * - Stage: hold WNS, both corners
     - +6.02 ps
     - +5.56 ps
   * - Stage: worst slew, pins over 320 ps
     - 326.56 ps, 1
     - 291.77 ps, 0
   * - Sign-off electrical: worst slew at SS, every mode
     - ``scan_out_buffer_1/A`` 326.6 ps, fail
     - ``place10093/A`` 291.8 ps, pass
   * - Sign-off slack: setup (func and mbist, SS)
     - +3.5 ps
     - +2.9 ps
   * - Sign-off slack: hold (shift, FF)
     - +4.7 ps
     - +4.6 ps
   * - Sign-off slack: hold (func and mbist, FF)
     - +6.0 ps
     - +5.6 ps
   * - Sign-off routing: violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Sign-off drc: markers judged (62 windows)
     - 0
     - 0
   * - Wire length, vias
     - 380,057 um, 771,683
     - 380,060 um, 771,706

Sign-off passed slack (54 of 54 items), routing (6 of 6) and drc (3 of 3). Electrical passed
every slew, capacitance and port-buffer item, and failed the one item that says the pending row
``gusset_llr:electrical:slew/*/SS`` must go, since nothing fails under it now. The row was taken
out of ``signoff/pending`` after this run. Setup lost 0.6 ps and hold up to 0.5 ps, because
the router rewired clock nets. The worst paths are route-1's: setup from the coefficient
broadcast into lane 6's multiplier, hold from ``scan_en`` into the ring node in shift mode.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Libraries, database and SPEF of both corners
     - 2.5
   * - Repair, legalization and the changed nets
     - 2.6
   * - Detailed routing (pin access 17, search and repair 98)
     - 116
   * - Fill, writing, extraction and the record
     - 3.4
   * - Final report (``do-6_report``)
     - 9.4
   * - GDS merge (``do-gds``)
     - 3
   * - ``make eco`` in all
     - 137

The sign-off run took 39 minutes. ``flow/eco.tcl`` alone took 124 minutes (7,470 s).

Weaknesses found
----------------

- The tested script counted "other nets whose wiring the router changed" by each wire's length
  and entry count, and its record said 79,255. The router writes every wire anew, so that count
  is wrong. Commit 3d972a8 compares the shapes instead. Its procedure gave 34 on the two
  databases in a session of its own. The stage was not run again to the router with it.
- The stage in the flow (``flow/eco.tcl`` of the main line, which route-2 runs) has its own skip
  of detailed routing when repair changed no net, but not the shape comparison of 3d972a8, so
  its count of other rewired nets is still the length-and-count one when the router runs.
- Commit 3d972a8 also skips detailed routing when no net changed. With both changes the stage
  ran on eco-1's own result in 6.8 minutes, found nothing to repair, skipped the router and read
  back the figures above (+2.90 ps, +5.56 ps, 291.77 ps). The record's number format and one
  comment were mended after that run, in the same commit.
- The DRT-1231 retry has not run, since the router never stopped with it, and the parser that
  finds the nets in the messages has not seen a real DRT-1231 line.
- The stock final report reads its SPEF once. Its worst hold path at FF is +1.36 ps (route-1
  +1.70 ps), where the stage and sign-off, with a read for each corner, give +5.56 ps and
  +5.6 ps. The final report was left as it is.
- An ECO of a few nets costs nearly a full detailed route, and the router rewires clock nets
  that the ECO did not touch.

Not checked
-----------

Sign-off ran only its electrical, slack, routing and drc checks on eco-1. The other checks
(lvs, gatesim, equiv, parasitics, clocks, ir, power and the rest) have not run on the ECO's
result, nor have ``make scan-shift``, ``make layout-checks``, ``make handoff`` or ``--record``,
so ``runs/signoff.csv`` still holds route-1's figures.

With the pending row removed, ``signoff run signoff/gusset_llr.toml --only electrical -j 4`` on
the same result passed 19 of 19 items in 11 minutes.
