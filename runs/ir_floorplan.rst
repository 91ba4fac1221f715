IR drop of the placed floorplan
===============================

Static IR drop was computed with OpenROAD's ``analyze_power_grid`` on placed databases
(``flow/ir_floorplan.tcl``, ``make ir-floorplan``), at SS and 0.63 V, to choose the M8 and M9
strap pitch over the histogram rows. The supplies are fed where the M9 straps pass under the
bump pads (``scripts/power_sources.py``): VDD bumps at (20 + 40i, 20 + 40j) um from the die
origin and VSS bumps at (40i, 40j), each under a 16 um pad, with a feed point every 4 um along
each strap of the pad's own net. The bump grid's origin against the block is our assumption
until the chip's bump map exists. M8 and M9 take the extraction rules' resistance (8.4e-3 and
8.9e-3 kohm/um), since the platform gives them none.

The cells draw OpenSTA's power at its default activity, since no workload has been read yet
(141 mW on place-1, 97 mW on place-4), and each SRAM is set to 4 mW with
``set_pdnsim_inst_power``. Note that the solver always counts the cells at OpenSTA's power:
setting them to 0 or to 1e-12 W as well cut its reported total to the SRAMs' 68 mW
(``Total power : 6.80e-02 W``) but changed no figure of the solution, and the solution with the
SRAMs exceeds the one without them only near the SRAM rows. ``make ir-floorplan`` therefore solves the floorplan with and without the SRAMs'
4 mW, and ``scripts/ir_report.py`` gives both worst drops and the SRAMs' share, their difference
node by node.

Pitch study on place-1
----------------------

Each grid was rebuilt in the session on the place-1 database (``GUSSET_IR_REBUILD``, with
run-time variants of the grid script under ``build/`` for the lower layers).

.. list-table:: Worst drop, logic and SRAMs, place-1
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

The logic alone read 3.55% and 3.83% on the first grid, so most of the drop was the logic's.
The top mesh is not what limits it. Feeding every M9 strap as if the bumps were everywhere still
leaves 3.4%, halving the M8 or M9 pitch gains a quarter of a point, and denser M7 alone gains
little. The drop sits in the stacks below M7: a row rail reaches an M5 strap through one cut on
each of V1 to V3 (17 ohm each in the platform's RC), so the number of M5 and M6 crossings sets
the resistance, and doubling their density halves the drop.

Decision: M8 and M9 stay at 8 um, so every pad covers two straps of its net, and M5 and M6 go to
2.7 um with M7 at 5.4 um. Power then takes about 9% of M5, 21% of M6 and 20% of M7, which global
routing must confirm.

The new grid on place-4
-----------------------

.. list-table:: Worst drop on the place-4 database, flow grid
   :header-rows: 1

   * - Bump grid
     - Rail
     - Logic and SRAMs
     - Logic alone
     - SRAMs' share
     - Worst place (um)
   * - VDD at (20, 20), as committed
     - VDD
     - 2.23%
     - 2.05%
     - 0.82%
     - (205, 59)
   * - VDD at (20, 20), as committed
     - VSS
     - 1.43%
     - 1.39%
     - 0.84%
     - (189, 60)
   * - VDD at (0, 0), rails swapped
     - VDD
     - 1.40%
     - 1.38%
     - 0.62%
     - (194, 60)
   * - VDD at (0, 0), rails swapped
     - VSS
     - 2.14%
     - 1.98%
     - 0.81%
     - (200, 67)

The SRAMs' share peaks at 5.2 mV (VDD) and 5.3 mV (VSS) over the histogram rows, and the rows
read at most 0.92% and 1.05% with the logic included, so the M8 and M9 pitch of 8 um holds
there. The worst point is now in the middle band of the east region, among the mapper's cells
between the buffer banks, and it is the logic's. The die is 211 um wide, so with a 40 um bump
pitch one rail has no bump column over the east 30 um in either alignment, and that rail reads
2.1% to 2.2%.

Open: the 2% limit is missed there by about 0.2 points. A bump column of each rail over the east
band in the chip's bump map, or more straps in the east region, would close it, and the logic's
power must be measured again with the workload's activity. Current density was not checked.
