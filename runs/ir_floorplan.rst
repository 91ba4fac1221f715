IR drop of the placed floorplan
===============================

Static IR drop was computed with OpenROAD's ``analyze_power_grid`` on placed databases
(``flow/ir_floorplan.tcl``, ``make ir-floorplan``), at SS and 0.63 V, to choose the M8 and M9
strap pitch over the histogram rows. Each SRAM draws 4 mW. The supplies are fed where the M9
straps pass under the bump pads (``scripts/power_sources.py``): VDD bumps at
(20 + 40i, 20 + 40j) um from the die origin and VSS bumps at (40i, 40j), each under a 16 um pad,
with a feed point every 4 um along each strap of the pad's own net. The bump grid's origin
against the block is our assumption until the chip's bump map exists. M8 and M9 take the
extraction rules' resistance (8.4e-3 and 8.9e-3 kohm/um), since the platform gives them none.

Note that once ``set_pdnsim_inst_power`` names the SRAMs, the solver's answer equals the
SRAM-only one to the last digit (3.70% and 4.22% on place-1, mean drop 4.94 mV in both), although
it reports the logic in its total power. We therefore run the SRAMs alone and the logic alone
(OpenSTA's default activity, no workload yet) and add the two solutions node by node, which
the resistive grid allows. ``make ir-floorplan`` does both and ``scripts/ir_combine.py`` adds
them. The pitch study below used run-time variants of the grid script under ``build/``
(``GUSSET_IR_REBUILD`` rebuilds the grid in the session).

Pitch study on place-1
----------------------

.. list-table:: Worst drop, SRAMs only (68 mW), place-1 database with each grid rebuilt
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 and M6 at 5.4 um, M7 at 10.8, M8 and M9 at 8 (first grid)
     - 3.70%
     - 4.22%
   * - M8 at 4 um
     - 3.48%
     - 3.69%
   * - M9 at 4 um
     - 3.55%
     - 3.78%
   * - M8 at 16 um
     - 4.02%
     - 5.35%
   * - every M9 strap fed (no bump model)
     - 3.40%
     - 3.46%
   * - plus M7 straps over each SRAM at 2.16 um
     - 3.72%
     - 4.16%
   * - M7 at 5.4 um
     - 3.34%
     - 4.08%
   * - M5 and M6 at 2.7 um, M7 at 5.4 (new grid)
     - 1.60%
     - 2.30%

The top mesh is not what limits the drop. Feeding every M9 strap as if the bumps were
everywhere still leaves 3.4%, halving the M8 or M9 pitch gains a quarter of a point, and denser
M7 alone gains little. The drop sits in the stacks below M7: a row rail reaches an M5 strap
through one cut on each of V1 to V3 (17 ohm each in the platform's RC), so the number of M5 and
M6 crossings sets the resistance, and doubling their density halves the drop.

Decision: M8 and M9 stay at 8 um, so every pad covers two straps of its net, and M5 and M6 go to
2.7 um with M7 at 5.4 um. Power then takes about 9% of M5, 21% of M6 and 20% of M7, which global
routing must confirm.

The new grid on place-4
-----------------------

.. list-table:: Worst drop on the place-4 database, flow grid
   :header-rows: 1

   * - Bump grid
     - Rail
     - SRAMs (68 mW)
     - Logic (97 mW, default activity)
     - Both, added
     - Worst place (um)
   * - VDD at (20, 20), as committed
     - VDD
     - 2.23%
     - 2.05%
     - 4.27%
     - (205, 59)
   * - VDD at (20, 20), as committed
     - VSS
     - 1.43%
     - 1.39%
     - 2.82%
     - (189, 60)
   * - VDD at (0, 0), rails swapped
     - VDD
     - 1.40%
     - 1.38%
     - 2.79%
     - (194, 60)
   * - VDD at (0, 0), rails swapped
     - VSS
     - 2.14%
     - 1.98%
     - 4.12%
     - (200, 67)

Over the histogram rows the worst drop is now 0.92% (VDD) and 1.05% (VSS) with the SRAMs alone,
and at most 1.8% with the logic added. The worst point has moved to the middle band of the east
region, between the buffer banks. The die is 211 um
wide, so with a 40 um bump pitch one rail has no bump column over the east 30 um in either
alignment, and that rail reads about 4% once the logic is added.

Open: the 2% limit is not met there. The chip's bump map (a column of each rail over the east
band) or more straps in the east region must close it, and the logic's share must be measured
again with the workload's activity. Current density was not checked.
