route-1: the first pass to GDS
==============================

route-1 is the frozen RTL (commit c4a21bf, estimator dividers loaded a cycle ahead) taken
through every step: synthesis, floorplan, placement with the scan chains, our clock tree step,
repair at SS and FF, global and detailed routing, fill and the GDS. Synthesis to placement ran
at 6 threads through ``make place``; the tree, routing and finishing ran the same ORFS steps as
``make cts route finish`` at 12 threads. Every figure here rests on the typical-only SRAM views
and is an estimate.

Placement and clock tree
------------------------

With the dividers loaded apart, placement with ideal clocks met setup but for one output, and
the tree and its repair closed it:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS setup (ps)
     - TNS setup (ps)
     - Hold (ps)
     - Note
   * - Placement, SS, ideal clocks
     - -8.2
     - -8.2
     - +10.5
     - only ``desc_ready``, from ``u_mbist_ctrl.bist_busy``
   * - Tree, before repair
     - -8.1
     - -24.9
     - 
     - 42 setup endpoints in the estimator's scale dividend
   * - Tree, after repair at SS and FF
     - -0.7
     - 
     - +9.5
     - 47 buffers for setup, 4,717 for hold
   * - Global route, after repair
     - -1.4
     - -2.6
     - no violation
     - 341 buffers for setup, 2 for hold

The 4,717 hold buffers sit almost all on the SRAM inputs: 1,622 endpoints failed hold after the
tree, and the 17 SRAMs have about 1,400 inputs with a 50 ps hold (55 ps with the SRAM derate).
Global routing had no overflow, with 38% of M2 and 30% of M3 in use.

The clock tree measured by ``scripts/check_layout.py`` on the tree's database, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``clk_core`` skew
     - 107.3 ps (231.5 to 338.7 ps)
     - 40 ps
   * - ``clk_core`` insertion
     - 338.7 ps
     - 300 ps
   * - ``clk_ring`` skew and insertion
     - 8.0 ps, 93.8 ps
     - 40 ps, 300 ps
   * - SRAM clocks ahead of the mean flop
     - 16 to 72 ps
     - about 40 ps
   * - SLVT share
     - 9.7% of 78,090 cells
     - at most 35%

The latest flops are the BIST controller's, behind its clock gate, and the earliest the
trainer's. The tree builder balances the gated branches with 13 delay buffers in front of the
ungated flops, coarsely, so skew and insertion miss our goals. The slack figures above already
include that skew, so it costs no timing, but it does cost hold buffers.

Routing and finishing
---------------------

Detailed routing took 76 minutes at 12 threads, with a peak of 27.5 GB. Its violations fell
from 22,402 after the first pass to 2,363, 1,660, 3 and then 0 in the sixth iteration, and
the antenna check found no pin or net violation. Fill, the final report with extraction and
the GDS merge (with empty cells for the SRAMs, which ship no GDS) took 13 minutes more.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own final report, flow SDC, SS and FF)
     - route-1
   * - Setup WNS, TNS
     - +3.5 ps, 0
   * - Hold violations
     - 0
   * - Max slew violations
     - 1
   * - Router violations, antenna violations
     - 0, 0
   * - Area with the SRAMs, utilization
     - 15,372 um2 (10,737 um2 of cells), 56%
   * - Flow's own IR drop (all top straps as sources, default activity)
     - 0.95% VDD, 0.98% VSS

The flow's IR figures feed the grid over every M9 strap, so they are not the specification's
figure, which sign-off's ir check gives with the bump feed points.

``make scan-shift`` on the routed netlist: all 16 chains pass (172 s).

Sign-off
--------

``signoff run signoff/gusset_llr.toml -j 13 --record`` on route-1's final database and GDS took
28 minutes and ended ``SIGNOFF FAIL``: 25 checks passed, ``rtl``, ``ir`` and ``electrical``
failed, ``mutants`` was open, and ``frozen``, ``antenna`` (ASAP7 has no antenna rules),
``rebuilt``, ``levels`` and ``record`` had nothing to judge. Each miss is now a row in
``signoff/pending``; the run was not repeated with those rows. The run's figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, every mode at SS, TT and FF
     - pass: setup +3.5 ps, hold +4.7 ps worst
   * - clocks
     - pass: clock slew 22.6 ps (at most 60), port registers within 30.2 ps of the mean (at most 48.2)
   * - gatesim
     - pass: every bench run, BIST with a fault in each SRAM included, on the synthesized and the routed netlist
   * - equiv, structure, crossings, size
     - pass: 72,582 synthesized cells
   * - routing, drc, lvs
     - pass: 0 router violations, 0 opens, 0 shorts, 0 DRC markers in the 62 windows that the deck ran on
   * - power
     - pass: 179.5 mW on the workload at SS
   * - ir
     - fail: 2.52% on VDD, 2.42% on VSS (limit 2%)
   * - electrical
     - fail: ``scan_out_buffer_1/A`` slew 326.6 ps against 320 ps
   * - rtl
     - fail: 2,185 registers and 42 SRAM inputs differ in the random runs
   * - mutants
     - open: 25 of 30 (26 needed), 18 of 20 in control

Worst paths by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns), worst path
     - Hold slack (ns), worst path
   * - func, SS
     - +0.0035, ``u_ffe.u_trainer.group_taps[55]$_DFF_P_/QN to u_ffe.g_lane[6].u_lane.products[0][11]$_DFF_P_/D``
     - +0.0163, ``u_ffe.samples_in[49]$_DFF_P_/QN to u_ffe.u_trainer.tap_step[0][11]$_DFF_P_/SI``
   * - func, TT
     - +0.1326, ``dec_cw_strobe to u_llr_map.strobe$_SDFF_PN0_/D``
     - +0.0087, ``u_hist.g_lane[11].u_lane.write_counted$_SDFF_PN0_/QN to u_mbist_ctrl.bist_addr[6]$_SDFFE_PP0P_/SI``
   * - func, FF
     - +0.1774, ``dec_cw_strobe to u_llr_map.strobe$_SDFF_PN0_/D``
     - +0.0060, ``u_hist.g_lane[11].u_lane.write_counted$_SDFF_PN0_/QN to u_mbist_ctrl.bist_addr[6]$_SDFFE_PP0P_/SI``
   * - shift, SS
     - +1.2134, ``scan_en to u_symbuf.g_bank[3].u_mem.rdata[60]$_DFFE_PP_/SE``
     - +0.0163, ``u_ffe.samples_in[49]$_DFF_P_/QN to u_ffe.u_trainer.tap_step[0][11]$_DFF_P_/SI``
   * - shift, TT
     - +1.5678, ``scan_en to u_symbuf.g_bank[3].u_mem.rdata[60]$_DFFE_PP_/SE``
     - +0.0087, ``u_hist.g_lane[11].u_lane.write_counted$_SDFF_PN0_/QN to u_mbist_ctrl.bist_addr[6]$_SDFFE_PP0P_/SI``
   * - shift, FF
     - +1.7725, ``scan_en to u_symbuf.g_bank[3].u_mem.rdata[60]$_DFFE_PP_/SE``
     - +0.0047, ``scan_en to u_ring_node.u_hop.ring_out_data[1]$_SDFF_PN0_/SE``
   * - mbist, SS
     - +0.0035, ``u_ffe.u_trainer.group_taps[55]$_DFF_P_/QN to u_ffe.g_lane[6].u_lane.products[0][11]$_DFF_P_/D``
     - +0.0163, ``u_ffe.samples_in[49]$_DFF_P_/QN to u_ffe.u_trainer.tap_step[0][11]$_DFF_P_/SI``
   * - mbist, TT
     - +0.1326, ``dec_cw_strobe to u_llr_map.strobe$_SDFF_PN0_/D``
     - +0.0087, ``u_hist.g_lane[11].u_lane.write_counted$_SDFF_PN0_/QN to u_mbist_ctrl.bist_addr[6]$_SDFFE_PP0P_/SI``
   * - mbist, FF
     - +0.1774, ``dec_cw_strobe to u_llr_map.strobe$_SDFF_PN0_/D``
     - +0.0060, ``u_hist.g_lane[11].u_lane.write_counted$_SDFF_PN0_/QN to u_mbist_ctrl.bist_addr[6]$_SDFFE_PP0P_/SI``

In func and mbist at SS the worst setup path is the coefficient broadcast into lane 6's
multiplier, and at TT and FF the decoder's strobe input. The worst hold paths are scan links
(``SI`` pins), which the flow repairs at FF with a 10 ps margin.

Misses
~~~~~~

The IR drop is worst along the north edge and in the north-east corner (``ir_vdd.png``, and
``ir_vss.png`` for VSS, drawn by ``scripts/ir_map.py`` from sign-off's voltages, white at no drop
and dark red at 2%). The VDD bumps lie on rows at y = 20, 60 and 100 um, so the north row of
histogram SRAMs and buffer banks 0 and 1, at 4 mW each, is fed over 26 um or more of M9 from
the last row of pads. The VSS peak is beside histogram lane 2 in the south row. Candidate
fixes are wider M9 straps or a finer M8 pitch over the two SRAM rows, judged by an IR run on
the placed floorplan before routing again.

The one slew miss is the wire from the last flop of scan chain 1 to its port buffer at the
north edge. The ``rtl`` check pairs registers by name; synthesis renames or merges 949 of the
RTL's registers, and the random runs then start those from states the RTL never reaches, so
their fan-out differs. ``equiv`` and ``gatesim`` both pass on the same netlist. The pending
rows in ``signoff/pending`` give each miss with its figure.

Our own scripts on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_layout.py`` with the final SPEF and the sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal or limit
   * - SLVT share
     - 9.8% of 78,813 cells
     - at most 35%
   * - Final utilization
     - 56.3%
     - 54% at the start
   * - ``clk_core`` skew, insertion
     - 89.9 ps (321.5 to 411.4 ps), 411.4 ps
     - 40 ps, 300 ps (plan goals, missed)
   * - ``clk_ring`` skew, insertion
     - 27.5 ps, 166.0 ps
     - 40 ps, 300 ps
   * - SRAM clocks ahead of the mean flop
     - 15.6 to 127.9 ps
     - about 40 ps
   * - IR read-back
     - sources are the 120 VDD and 140 VSS bump points, 2.52% and 2.42%
     - the plan's feed model

``make scan-shift`` passed on all 16 chains and ``make reset-xcheck`` passed. ``scripts/handoff.sh``
(the recipe of ``make handoff``) wrote all nine views from this database in 11 minutes: GDS,
LEF, netlist, SPEF, the Liberty model at SS and at FF (maximum clock tree path 398 ps at SS),
and the SDC of each mode. The models were not read back at a top level.
