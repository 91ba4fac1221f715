route-7 and route-8: the trimmed core tree and scan order by clock leaf
=======================================================================

Release 1.1 (route-6) left ``clk_core`` at 64.0 ps of skew and took 2,037 hold cells. This
record covers the second and third designs of the tree after release 1.0: a trim of route-6's
tree after the tree builder (route-7, and with the scan chains reordered, route-8), and the same
trim on a clock wire RC taken from route-7's extraction (judged at the tree step and not
routed). Every figure is at SS, late rise with derates off unless stated, and rests on the
typical-only SRAM views.

Where route-6's skew came from
------------------------------

Read leaf by leaf on route-6's final database, the quadrant trees alone spread from 228.6 to
274.1 ps. Twelve leaves in quadrant 2's north-west corner ended at 260 to 271 ps: the tree
builder had put their parent on its own H-tree point, 20 to 40 um from them, on one star net
with 57 to 60 ps of slew at the leaves' inputs (tree step). The gated groups came out at their
own means, 231.4 ps for the estimator against 249.6 ps for the histograms.

The check takes the latest register by its late arrival and the earliest by its early arrival.
With derates off at one corner the two still differ, by 15 to 20 ps at the registers, because
the kit's Liberty gives every input pin a capacitance range and the timer takes its low end for
the early arrival (``clk_core`` port to trunk buffer: 3.9 fF early, 5.1 fF late). The late
arrivals must therefore lie within about 22 ps of each other for 40 ps of skew.

The trim
--------

``flow/clock_balance.tcl`` runs after the SRAM leaves hang (doc/plan.rst, clock tree). It moves
the buffers above the leaves to their leaves' middle (21 of them), sizes each clock gate for
its registers' mean, and steps every leaf buffer towards one target. Two faults of the first
version are worth keeping in mind: a swap of cell drops the estimated parasitics of its nets,
so leaves read in the same round as a neighbour's swap looked 20 ps early and were shrunk; and
a leaf hung one level up to speed it loaded the upper net and made its whole branch late. Each
round now reads every leaf before swapping any, and no leaf is hung elsewhere.

On route-6's placement and tree, read with the same estimate as the tree step:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers, late (ps)
     - Skew by the check (ps)
   * - route-6 tree step
     - 235.9 to 282.1
     - 62.5
   * - Leaf sizes alone, target at the median
     - 243.2 to 273.3
     - 46.3
   * - Buffers above the leaves moved, then leaf sizes
     - 236.8 to 274.7
     - 53.2
   * - The same with gates in three Vts, target at the 85th percentile
     - 245.3 to 268.1
     - 39.1

These trials ran on route-6's tree database (``4_cts.odb``) in a session of their own, so the
hold cells of route-6's repair were in place. In its one controlled comparison the move of the
buffers above the leaves made the skew worse (46.3 against 53.2 ps): it took quadrant 2's corner
from 260 to 271 ps down to 254 to 269 ps, but the BIST controller's 19 flops, then on ICGx1 in
LVT, fell to 236.8 ps. A trial of the last row without the move was not made.

The gates came out as ICGx2 in RVT (estimator), ICGx3 in LVT (histograms), ICGx4 in SLVT
(trainer) and ICGx1 in RVT (BIST controller). Early leaves end on BUFx6f, the smallest size
that keeps their registers' clock slew within 60 ps at SS.

route-7
-------

route-7 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=13`` at commit 30c31ad in a clone whose
build folder held route-6's stages up to placement, so the flow ran again from the tree step.
The trim read 257.5 to 282.5 ps with the SDC's derates at the tree step, 244.7 to 271.6 ps
(42.8 ps by the check) without. The hold repair then found 2,008 endpoints failing and inserted
1,801 cells, and global route 164 more, against route-6's 1,750 and 287.

Global route had no overflow (M5 6.1%, M6 11.1%, M7 0.04%). The final database before the ECO
stage read setup +8.6 ps and hold -3.0 ps, and ``clk_core`` 229.8 to 263.8 ps late, 213.1 ps
early at the earliest register: 50.7 ps of skew, 263.8 ps of insertion.

The ECO stage added one hold buffer and stopped. The router met DRT-1231 on two scan-enable
pins that the ECO had not touched; the flow then routed their nets again without their wires,
as it does for that error, and one of them, a scan-enable net of 53 pins, kept 16 shorts and
spacing violations over 60 passes::

   [INFO DRT-0199]   Number of violations = 16.
   [ERROR FLW-0964] detailed routing ended with 16 violations, see .../6_eco_drc.rpt

Since then ``flow/eco.tcl`` routes the nets named in the violation report again, twice at most,
before it gives up. A rerun of route-7's ECO stage with that change (4 threads, about 90 minutes)
met the same two DRT-1231 errors, and both cleanup rounds, routing the 9 nets of the report
again, ended at the same 16 violations (38, 17, 18, then 16 over the passes), so the fault stays
open. route-7 has no final database and no sign-off run.

Where the tree step and the routed tree part
--------------------------------------------

Leaf by leaf, route-7's registers came out 4.0 to 20.7 ps earlier on the final database than
at the tree step (median 11.9 ps). The leaf stage itself, from each leaf buffer's output to the
mean of its registers, moved by 0 to 6.4 ps (standard deviation 1.0 ps). The rest is above the
leaves and differs by branch: 20.5 ps for the BIST controller's gate, 14.6 ps for the
histograms' rows, 9.2 ps in quadrant 2. Extraction gave the clock nets above the leaves
0.125 fF/um and 23.4 ohm/um with their vias (5,237 um of wire), where the estimate takes the
average of M5 to M7, 0.165 fF/um and 14.6 ohm/um. The long upper nets carry the most of that
surplus capacitance, and the trim then evens out arrivals that the routed tree does not have.

Scan order by clock leaf
------------------------

Of the hold cells that route-7's tree step inserted, 1,127 pad a scan input from a flop on
another leaf net, and none pads one from a flop on the same leaf. A hop within one leaf keeps
about 17 ps of hold slack at FF (33 ps from clock to output against 8 ps of uncertainty and a
6 ps hold time), while across two leaves the derates on both leaves' own clock paths take that
and more. The chains, stitched in placement order, hopped between leaves 3,700 times.
``flow/scan_reorder.tcl`` orders each chain leaf by leaf after the trim, with the same flops,
ends and synchronizer pairs, and leaves 675 hops. On route-6's placement the tree step then
found 1,094 failing endpoints and inserted 1,091 hold cells.

route-8
-------

route-8 is commit 14c5834 run the same way, from the tree step, in a clone of its own; the ECO
change (commit 23da5f8) was pulled into it before the ECO stage, which then needed no cleanup.
Tree step to final database took about an hour.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
     - route-8
   * - Hold cells: tree step, global route, ECO
     - 1,750 + 287 + 0
     - 1,801 + 164 + (1)
     - 1,091 + 76 + 1 = 1,168
   * - Global route overflow, M5 / M6 / M7 use
     - none, 6.0 / 10.9 / 0.05%
     - none, 6.1 / 11.1 / 0.04%
     - none, 6.1 / 9.9 / 0.09%
   * - Setup, hold WNS before the ECO (flow, extracted)
     - 
     - +8.6, -3.0 ps
     - +4.8, -3.0 ps
   * - ``clk_core`` late arrivals, final database
     - 228.6 to 274.1 ps
     - 229.8 to 263.8 ps
     - 227.5 to 264.8 ps
   * - Skew by the check, insertion
     - 64.0, 274.1 ps
     - 50.7, 263.8 ps (before the ECO)
     - 53.6, 264.8 ps (before the ECO)

route-8's tree is route-7's: the same trim on the same placement, read on its tree database
(``4_cts.odb``, placement estimate, derates off) at 244.7 to 271.6 ps late, 42.8 ps by the check.
By group:

.. list-table::
   :header-rows: 1

   * - Group (flops)
     - Tree step (ps)
     - Final database (ps)
   * - Quadrants 0 to 3 (5,006)
     - 245.3 to 271.6
     - 227.5 to 264.8
   * - Estimator, ICGx2 RVT (1,950)
     - 252.4 to 265.0
     - 239.4 to 255.1
   * - Histograms, ICGx3 LVT (1,248)
     - 244.7 to 267.5
     - 232.3 to 255.2
   * - Trainer, ICGx4 SLVT (434)
     - 256.9 to 265.6
     - 245.4 to 255.5
   * - BIST controller, ICGx1 RVT (19)
     - 261.6 to 261.9
     - 242.3 to 243.2

Of the 1,091 hold cells of route-8's tree step, 722 sit in front of SRAM inputs (633 on the
histograms' write data, 38 on write addresses), 219 on scan hops between leaves, none on a hop
within a leaf, and 64 on other flops' data inputs. The SRAM leads (50 to 72 ps at SS) stay short
of what the histogram SRAMs' 50 ps hold asks at FF, because their earliest tap, the row buffer
at the end of the macro trunk, delivers the clock at 133 to 136 ps.

The ECO stage of route-8 added one hold buffer on the ``desc_data[0]`` input (-3.0 ps to
+3.7 ps) and routed its two nets with no violation.

route-8's ``signoff run`` ended with::

   SIGNOFF FAIL gusset_llr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   figures: ... cell_area_um2=10239 wire_length_um=3.7764e+05 power_mw=176.66 ... setup_slack_ns=0.00475 hold_slack_ns=0.003731

``rebuilt`` failed only because the committed views were release 1.1's. ``make scan-shift``
passed all 16 chains of the routed netlist (128 bits each, 0 mismatches), so the reordered
chains shift as the chain report says. ``make layout-checks`` failed only the skew goal::

   FAIL  clk_core skew        53.6 ps    <= 40 ps  8657 registers, earliest 211.2 ps, latest 264.8 ps
   PASS  clk_core insertion   264.8 ps   <= 300 ps
   PASS  clk_ring skew        20.2 ps    <= 40 ps

The clock network's power fell from 3.67 to 3.35 mW of 176.7 mW, most of it from smaller leaf
buffers. Sign-off's clock slew reads 59.8 ps at TT against its 60 ps limit, on
``u_hist.g_lane[4].u_lane.write_data[33]``, a histogram register behind a leaf that the trim
made smaller: the trim holds 60 ps at SS on the estimate, and the routed leaf nets carry more
resistance than the estimate (68 ohm/um with their vias on route-7), so the SS limit cannot be
relaxed as it stands.

The views were then committed (6badbfc, release 1.2), and the release run, ``signoff run
--release -j 12`` in route-8's clone at that commit, ended in 17 minutes with::

   SIGNOFF PASS gusset_llr: 31 passed; not applicable: frozen, antenna, levels

The third design: the trim on the extracted clock RC
----------------------------------------------------

With the clock wires estimated at route-7's extracted 0.125 fF/um and 23.4 ohm/um in place of
the layer average, the tree builder built a slower tree, and the trim, on the same placement,
left the registers at 249.6 to 285.5 ps late and 230.6 ps early at the earliest: 54.9 ps of
skew and 285.5 ps of insertion at the tree step, with estimator leaves already at BUFx24 and
still late. That misses the goal at the tree step by more than route-7's tree did, so it was
not routed, and the flow keeps the layer average.

What stays open
---------------

Three tree designs have now missed the 40 ps goal, and the best routed figure is route-7's
50.7 ps (route-8: 53.6 ps). The causes are the early/late capacitance range of the kit's
Liberty, which takes 15 to 20 ps of the 40 at the registers, the estimate's surplus on the long
upper clock nets, which differs by up to 17 ps between branches, and leaves held at BUFx6f by
the slew limit. The item stays in signoff/pending with route-8's figure, as the released
database.
