route-5: the core clock tree built for the outline (release 1.1)
================================================================

Release 1.0 (commit e1fd8e8, run route-3) met sign-off but missed the plan's clock goals on
``clk_core``: 77.5 ps of skew and 370.6 ps of insertion on the final database, with 3,370 hold
buffers from the tree step and 375 from global route. This record measures where release 1.0's
insertion came from, describes the tree that replaced it (cts-4, judged at the tree step and at
global route on release 1.0's placement), and gives route-5, one ``make signoff`` of the new flow
from a clean clone.

Release 1.0's tree, stage by stage
----------------------------------

We rebuilt release 1.0 from commit e978ab1 (its flow unchanged from e1fd8e8) with ``make eco
NUM_CORES=12``. Its routed database equals route-3's (``5_2_route`` sha1 bc812b44f2967918ce56),
and ``make clock-levels`` (``scripts/clock_levels.py``) read it at SS with derates off:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Insertion (ps)
     - Skew (ps)
     - Mean (ps)
   * - Tree step (4_cts), clock wires estimated as M5
     - 412.4
     - 98.1
     - 366.2
   * - Tree step, the platform's clock wire RC (51 ohm/um)
     - 467.1
     - 142.1
     - 388.8
   * - Final (eco/6_final), extracted
     - 370.6
     - 77.5
     - 337.3

So release 1.0's own tree did not grow between the tree step and the final database. It shrank,
because the extracted wire capacitance is about 0.12 fF/um where the M5 estimate takes 0.17, and
every cell then drives a lighter load. The figures of 53.4 ps and 235.0 ps that run cts-2 gave
came from another placement (route-1's) and are no measure of release 1.0's tree.

The latest register, ``u_ffe.samples_in[66]`` beside the west pin, shows where the time went
(late rise at SS, derates off, tree step on the M5 estimate against the final database):

.. list-table::
   :header-rows: 1

   * - Stage
     - Place (um)
     - Cell, tree / final (ps)
     - Wire, tree / final (ps)
   * - Port, the SDC's BUFx2, to the trunk buffer
     - 0, 66
     - 
     - 68.0 / 58.3
   * - ``clk_core_trunk`` BUFx24
     - 106, 66
     - 53.5 / 50.7
     - 2.8 / 2.2
   * - ``clkbuf_0_clk_core_root`` BUFx24
     - 106, 66
     - 38.5 / 35.5
     - 6.6 / 3.9
   * - Four BUFx12 levels
     - 70 to 45, 65 to 110
     - 153.0 / 144.0
     - 38.3 / 33.7
   * - ``clkbuf_leaf_156`` BUFx12
     - 5, 118
     - 42.9 / 41.1
     - 0.7 / 1.3
   * - Arrival at the register
     - 
     - 
     - 404.2 / 370.6

The trunk buffer, which ``cts_pre.tcl`` puts at the west pin, sits at the core's centre in both
databases. The tree builder moves the driver of every net that it builds to the middle of that
net's sinks, and ``clk_core_root`` was such a net. The input's driving cell then drives 106 um of
trunk wire (58.3 ps of wire and a 117 ps slew at the trunk buffer, which then takes 50.7 ps), so
109 ps pass before the tree's root. Below it come six buffer levels of 34 to 43 ps each. A
register beside the pin is clocked through the centre and back, and the last level's net runs 42
um to it.

Clock wire length by layer in release 1.0, all 1,053 ``clk_core`` nets, in um (global-route
guides, and routed wires of the final database):

.. list-table::
   :header-rows: 1

   * - 
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - Guides, all nets
     - 6,024
     - 4,829
     - 3,825
     - 3,588
     - 837
     - 9
     - 19,112
   * - Routed, all nets
     - 5,726
     - 5,603
     - 3,939
     - 3,411
     - 840
     - 11
     - 19,529
   * - Routed, the 157 nets above the leaves
     - 34
     - 185
     - 3,494
     - 3,379
     - 598
     - 10
     - 7,700

The platform gives clock nets M4 to M7 already, and the nets above the leaves were routed there.
The leaf nets ran on M2 and M3, but they are short, and their wire delay was 1.3 ps or less on the
traced paths. Routed clock wire is 25% over its half-perimeter on the upper nets, and routing
followed the guides.

The new tree, judged at the tree step (cts-4)
---------------------------------------------

Each trial below ran on release 1.0's placed database, either through the tree builder alone in a
scratch session (ungated registers only) or through ``make cts`` with its repair. Arrivals are
late rise at SS with derates off and clock wires estimated on M5 to M7, as the tree step now
estimates them. The design is in the plan's clock tree section.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers (ps)
     - What it decided
   * - Trunk buffer at the pin, centre buffer, H to four quadrant buffers, a local tree under each
     - 262.8 to 299.5 (ungated)
     - The builder put its own root buffer 0.5 um from each quadrant buffer, a stage of 27 to 36 ps
       for nothing. The quadrant buffers come out after the tree.
   * - Quadrant buffers taken out
     - 238.2 to 274.9 (ungated)
     - 
   * - Sink clusters of at most 30 um and buffers every 40 um in the local trees
     - 223.5 to 251.9 (ungated)
     - The builder's settings. Its level balancing and a BUFx24 for the tree levels changed less
       than 8 ps.
   * - Full tree step: gates and SRAM leaves hung by the old rules
     - mean 336.6
     - Leaves and gates hooked onto the trunk and the H from up to 80 um away and slowed all of
       it; 5,060 hold buffers. The trunk and the H now take no SRAM leaf, and the gates sit at
       the centre or at the H's west arm.
   * - Gates at the centre on the trunk, ICGx1 against ICGx4
     - estimator 262.8 against 238.8
     - The three large gated trees use ICGx4.
   * - One macro trunk net to all 13 SRAM leaves
     - SRAM leaves at 181 ps slew
     - One BUFx24 under each histogram row.
   * - Histogram rows in one tree, then split
     - histogram flops 171.3 to 271.6, then 210.1 to 260.9
     - One tree per row, and the one register that the builder left on an upper level moved down:
       236.2 to 253.3.
   * - Hold repair with the HB delay cells
     - 
     - 3,362 hold cells fell to 1,763 at the same hold slack.

The last tree step before route-5 read 233.9 to 272.1 ps (38.2 ps of skew), with 1,757 hold
cells. Global route on it, still with the double-width rule, had no overflow, used M5 to 5.9%,
M6 to 10.7% and M7 to 0.1%, and added 127 hold buffers.

Most hold repairs are on scan paths. Of the 1,094 launch and capture pairs joined by a hold
buffer after the tree step, half have the capture clock less than 6.6 ps later than the launch
clock at SS, and 252 have it earlier. These paths fail hold with no skew at all, since a flop's
output reaches its neighbour's scan input over a few microns at FF, so a better tree removes few
of them and a delay cell does the work of two or three buffers there.

The double-width rule was dropped before route-5. The kit's deck forbids a width that is an even
multiple of the minimum on M5 to M7 (M5.W.3, M6.W.3, M7.W.3, which sign-off does not count among
the stock rules), and the technology's width table allows only five times the minimum and more.
The upper clock nets take double spacing only.

route-5
-------

route-5 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=13`` in a clean clone of commit 784709f,
started at 20:37 and stopped at 21:38 during ``make handoff``, before the sign-off run. Synthesis
to the final database took 60 minutes (detailed routing 16.6 minutes at 14.9 GB). The ten port
drive buffers of run ports-1 were in its placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-3)
     - route-5
   * - Tree step, ``clk_core`` (SS, derates off, M5 to M7 estimate)
     - 412.4 ps insertion, 98.1 ps skew (M5 estimate)
     - 271.9 ps, 53.3 ps
   * - Global route overflow
     - 0
     - 0 (M5 6.0%, M6 10.9%, M7 0.05% used)
   * - Hold cells from the tree step, global route and ECO
     - 3,370 + 375 + 0 = 3,745
     - 1,759 (all HB4xp67) + 282 + 0 = 2,041
   * - ``clk_core`` on the final database (``scripts/check_layout.py``)
     - 370.6 ps insertion, 77.5 ps skew
     - 271.8 ps insertion, 66.2 ps skew
   * - ``clk_ring``
     - 167.4 ps, 31.9 ps
     - 168.1 ps, 27.7 ps
   * - Output ports' last drivers
     - 5 ports break the rule
     - all 117 pass

Insertion met its goal with 28 ps to spare, and the final database read the same latest
arrival as the tree step. Skew did not. The arrivals of the final database by group, late rise
at SS with derates off, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Tree step, min to max (mean)
     - Final, min to max (mean)
   * - Ungated, four quadrants
     - 243.2 to 271.9 (250.7 to 257.1)
     - 228.8 to 271.8 (238.5 to 248.1)
   * - Estimator (ICGx4 at the centre)
     - 233.9 to 245.7 (239.0)
     - 224.3 to 239.0 (229.9)
   * - Histograms (ICGx4 at the centre)
     - 236.1 to 258.4 (244.5)
     - 220.3 to 243.0 (229.3)
   * - Trainer (ICGx4 at the H's west arm)
     - 259.5 to 270.7 (264.7)
     - 246.7 to 257.8 (253.0)

The estimator's and the histograms' flops came out 12 to 19 ps ahead of the ungated ones, and
the gate balancing left them there, because no tap lies between the trunk at the centre
(61 ps) and the centre buffer's output (about 105 ps). The skew also counts the earliest
register by its early arrival, which at one corner lies 14.8 ps ahead of its late arrival
(205.5 against 220.3 ps at histogram lane 7's ``done_bin[0][1]``). The latest registers are the
samples' registers at the west edge, at the end of quadrant 2's longest leaf net.

``make handoff`` then printed STA-1652 for the SPEF of the final database: the row nets of the
macro trunk had the names of the buffers that drive them, so a node of such a net read as a
pin of the buffer. No other clock net shares its driver's name.

route-6
-------

route-6 is commit b32bf53 in route-5's clone: ``git pull`` and ``make signoff NUM_CORES=12
SIGNOFF_CORES=13`` again, so the content stamps kept synthesis and placement, which had not
changed, and the flow ran again from the tree step. It renamed the macro trunk's row buffers
apart from their nets, and made the estimator's and the histograms' gates ICGx2 in place of
ICGx4 to bring their flops later. The tree step to the final database took 44 minutes, and its
SPEF read without a warning.

.. list-table::
   :header-rows: 1

   * - Group, late rise at SS, derates off (ps)
     - route-5 final
     - route-6 final
   * - Ungated, four quadrants
     - 228.8 to 271.8
     - 228.6 to 274.1
   * - Estimator
     - 224.3 to 239.0 (ICGx4)
     - 225.5 to 240.4 (ICGx2)
   * - Histograms
     - 220.3 to 243.0 (ICGx4)
     - 239.5 to 268.2 (ICGx2)
   * - Trainer
     - 246.7 to 257.8
     - 250.0 to 260.6
   * - SRAM clock pins, lead on the mean register
     - 
     - histograms 48.3 to 61.2, coefficients 55.3, symbol buffers 43.5 to 46.3

``make layout-checks`` reads ``clk_core`` insertion 274.1 ps, inside the goal, and skew 64.0 ps
(earliest 210.1 ps, early arrival, in the estimator), outside it. The smaller gate brought the
histogram rows 19 ps later, but moved the estimator's flops by only 1 ps, because that gate drives
a short net to one root beside it while the histograms' gate drives 82 um to two. ``clk_ring``
reads 25.5 ps and 169.5 ps. Hold cells: 1,750 from the tree step (all HB4xp67), 287 from global
route and none from the ECO stage, 2,037 in all against release 1.0's 3,745.

The skew left has three parts, and none of them was tried in a third run. The estimator's flops
are 10 to 15 ps ahead of the ungated mean and need a trim that the taps do not offer (a delay
cell in front of the gate, or a tap between the trunk and the centre buffer's output). The
check takes the earliest register by its early arrival, and on the earliest registers of
release 1.0, route-5 and route-6, all behind a clock gate, that read 14.8 to 15.4 ps below their
late arrival at the same corner, while the latest register is judged by its late arrival. The
same gap on ungated registers was not measured. And
quadrant 2's leaf net to the samples' registers at the west edge ends 274 ps, 22 ps after its
quadrant's mean.

Sign-off of route-6:

.. code-block:: text

   SIGNOFF FAIL gusset_llr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   figures: ... cell_area_um2=10340 wire_length_um=3.7953e+05 power_mw=176.92 ... setup_slack_ns=0.003485 hold_slack_ns=0.002708
   signoff 1, scan-shift 2, layout-checks 2, reset-xcheck 0, handoff-readback 0

``rebuilt`` failed because the committed views were release 1.0's. The views of route-6's
``make handoff`` are now committed, and the release run below compares them. The scan shift
stopped before simulating (``no model for cell ICGx2_ASAP7_75t_L``), because its cell models knew
only the RTL's ICGx1. It now gives every size and Vt of that gate the same model and was run
again on route-6's netlist. ``make layout-checks`` failed on the skew alone. The read-back put
every port group within 0.80 ps of flat timing, bound 3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-3)
     - route-6
   * - Power on the workload, SS
     - 179.7 mW
     - 176.9 mW
   * - Clock network power (sign-off's ``clock_power_mw``)
     - 6.46 mW (3.6%)
     - 3.67 mW (2.1%)
   * - Sequential, combinational, macros, leakage
     - 6.83, 4.11, 162.3, 3.18 mW
     - 6.89, 4.05, 162.3, 3.12 mW
   * - Setup and hold WNS, every mode and corner
     - +9.8 ps, +4.1 ps
     - +3.5 ps, +2.7 ps
   * - Cell area, wire length
     - 10,633 um2, 380,619 um
     - 10,340 um2, 379,530 um
   * - Mean clock arrival at the registers, SS and FF (read-back, no driver)
     - 274.6 ps, 175.4 ps
     - 212.6 ps, 140.9 ps

Release 1.0's power figures come from ``signoff run --only power,ir`` on the rebuild of its
flow described above.

After the views were committed, ``make scan-shift`` on route-6's netlist passed all 16 chains
(128 bits each, 0 mismatches, 113 s), and the release run, ``signoff run --release -j 13`` in a
clone of the release commit 4e254ce with route-6's build, ended in about 18 minutes with:

.. code-block:: text

   SIGNOFF PASS gusset_llr: 31 passed; not applicable: frozen, antenna, levels
