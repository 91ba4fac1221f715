IR study 2: the top mesh over the SRAM rows
===========================================

Route-1's sign-off ``ir`` check failed on both rails: 2.52% on VDD (15.9 mV at buffer bank 1,
north-east corner, (205.988, 115.104) um) and 2.42% on VSS (15.3 mV at histogram lane 2,
south row, (96.15, 15.024) um), against 2% per rail. Its power check put the workload at
179.5 mW, and each register-file SRAM alone at 5.71 mW and the coefficient RAM at 2.92 mW, where
the plan assumed 4 mW each. So the SRAMs are the hot spots, and both worst points sit at an SRAM
far from its rail's bumps: bank 1 is 26 um east of the last VDD pad column, and lane 2 lies
between the VSS pads at y = 0, of which only the north half is on the die, and the row at
y = 40.

Calibration
-----------

``flow/ir_floorplan.tcl`` now loads each SRAM with its workload figure from route-1's power
check (by master), with the logic at OpenSTA's default activity as before. Solved on route-1's
own databases with the committed grid, it reads at the SRAM nodes:

.. list-table:: Study against sign-off, route-1 (M8 and M9 at 8 um, 1.6 um straps)
   :header-rows: 1

   * - Database
     - VDD, worst SRAM
     - VSS, worst SRAM
   * - sign-off on the final database
     - 2.52% (bank 1)
     - 2.42% (lane 2)
   * - study, final database
     - 1.75% at bank 1 (1.77% worst, bank 3)
     - 1.48% at lane 2 (1.49% worst, lane 4)
   * - study, placed database
     - 1.75% (bank 3)
     - 1.33% (lane 2)

Sign-off reads 1.44 times the study on VDD and 1.82 times the placed study on VSS, where the
hold buffers of the final database add to the south row's current. We take these factors to
predict sign-off from a placed database. They hold only as long as the share of the drop in
the top mesh stays similar, and sign-off's own sheet resistance of M9 is higher than the
extraction rules' value that the study uses, so a finer top mesh should gain at least as much
at sign-off as in the study.

Grid variants
-------------

Each variant was built in the session on route-1's placed database (``GUSSET_IR_REBUILD``),
with the feed points moved to its own M9 straps under the same pads.

.. list-table:: Placed database of route-1, worst drop at the SRAMs and overall
   :header-rows: 1

   * - M8 and M9
     - VDD, SRAM
     - VSS, SRAM
     - VDD, any node
     - VSS, any node
     - Sign-off predicted
   * - 8 um pitch, 1.6 um (route-1)
     - 1.75%
     - 1.33%
     - 2.26%
     - 1.35%
     - 2.52% / 2.42%
   * - 8 um pitch, 2.0 um
     - 1.47%
     - 1.17%
     - 1.97%
     - 1.21%
     - 2.12% / 2.13%
   * - 4 um pitch, 1.6 um
     - 0.91%
     - 0.56%
     - 1.36%
     - 0.91%
     - 1.31% / 1.02%
   * - 4 um pitch, 1.8 um
     - 0.82%
     - 0.54%
     - 1.28%
     - 0.89%
     - 1.19% / 0.98%

Straps of 2.4 and 3.2 um stopped pdngen (``[ERROR PDN-0107] Width (3.2000 um) specified for
layer M8 is greater than maximum width (2.0000 um).``), so widening alone is capped at 2 um,
which gains a quarter. Halving the pitch doubles the metal and the number of V7 and V8 stacks
over every SRAM, and roughly halves the drop at the SRAMs. The "any node" column is set by the logic
at OpenSTA's default activity, not the workload's, and sign-off found its worst points at the
SRAMs, so the prediction uses the SRAM columns.

Decision: M8 and M9 at 4 um with 1.6 um straps, leaving 0.4 um between the straps of the two
nets, which is the same width and via arrays that route-1 passed DRC with. Each 16 um pad now
covers four straps of its net (240 VDD feed points in the study, against 120). M1 to M7 are
unchanged, so routing keeps its resources. The prediction for sign-off is 1.3% on VDD and 1.0%
on VSS, within the 1.8% aimed at. The routed run's sign-off figure is the test of this
prediction.
