eco-1: the ECO stage on route-1
===============================

eco-1 is ``make eco`` (``flow/eco.tcl``, then the stock final report and GDS merge as the flow
variant ``eco``) on the routed database of route-1. The route-1 results were copied into our
build folder and the stamps of the earlier stages were set by hand, so that make ran the ECO
stage alone. Everything ran at 4 threads, on a machine that other jobs kept at a load of about
14 on 15 cores.

This record was written while the test run was still in detailed routing. Its results follow
in a later revision.

Cause
-----

route-1's one electrical miss is the net ``_005665_``. The last flop of scan chain 1,
``u_coef.mem_wdata[61]$_SDFFE_PP0P_`` (SDFHx1, output QN), drives two gates beside it and the
port buffer ``scan_out_buffer_1`` at the north edge, about 100 um away, over 21.4 fF of wire.
At SS the slew at the buffer's input is 326.6 ps against the Liberty limit of 320 ps. Repair at
global route saw the net under the limit, and the routed wire came out longer.

The stage
---------

The stage starts from ``6_1_fill.odb``, the database that the final report reads. The platform
adds no metal fill (``USE_FILL`` is off), so this is the routed database with its filler cells,
the same as ``5_route.odb``. Starting before fill would give the same result. The parasitics of
both corners come from ``6_final.spef``, the finish stage's extraction of that database, read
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

First results
-------------

The stage's log (``logs/asap7/gusset_llr/eco/6_0_eco.log``) up to detailed routing:

.. code-block:: text

   max slew
   scan_out_buffer_1/A                   320.00  326.56   -6.56 (VIOLATED)
   [INFO FLW-0960] before: setup 3.54 ps, hold 6.02 ps, worst slew 326.56 ps, 1 slew, 0 capacitance and 0 fanout pins over (152 s)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   total displacement          4.4 u
   [INFO FLW-0961] 2 cells added, 0 resized, 0 removed, 3 nets to route (305 s)

The stage's figures before repair equal route-1's final report and sign-off (setup +3.54 ps,
slew 326.56 ps). Its hold figure, +6.02 ps, is func at FF with the flow's SDC, which leaves
``scan_en`` free. Sign-off's worst hold, +4.7 ps, is a ``scan_en`` path in shift mode at FF.

The router does not route the three nets alone. Pin access, track assignment and the first
iteration run over the whole die as in a full route, keeping the existing wires: at 50% of the
first iteration it had 62 violations after 23 minutes, and 118 at 90% after 41 minutes (route-1
had 3,695 at 30% of its first iteration). It held 27 GB, as much as route-1's full route at 12
threads.

Not checked yet
---------------

The end of detailed routing, the extracted figures after the ECO, the final report, the GDS
and the sign-off run on the result.
