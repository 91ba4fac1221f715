route-2: the closure run from a clean checkout
==============================================

route-2 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=13`` in a fresh clone of commit cbdd8c0,
with an empty build folder: the frozen RTL (c4a21bf) with the closure changes to synthesis,
the power grid, the scan stitcher, the clock tree and the ECO stage, taken from synthesis to
GDS, then the full ``signoff run --record`` and the project's own scripts. Every figure rests on
the typical-only SRAM views and is an estimate.

What changed against route-1
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in route-1
     - Record
   * - Unpacked register arrays mapped without widening, and every flop kept through synthesis
     - ``rtl``: 949 RTL registers without a partner, 2,185 differing in the random runs
     - rtl_check_1.rst
   * - M8 and M9 at 4 um instead of 8 um
     - ``ir``: 2.52% VDD and 2.42% VSS at the SRAMs farthest from their bumps
     - ir_2.rst
   * - A BUFx4 beside each chain's last flop drives the wire to the scan-out port buffer
     - ``electrical``: 326.6 ps on ``scan_out_buffer_1/A``, a flop driving 110 um
     - this record
   * - Clock gates hung on the ungated tree by arrival, SRAM leads set from their own slacks
     - 89.9 ps skew, 411.4 ps insertion, 4,717 hold buffers
     - cts_2.rst
   * - ECO stage on the routed database (``make eco``)
     - the last violations were to be fixed by a scripted step
     - eco_1.rst
   * - CI stops at global placement
     - 43 minutes of CI
     - this record

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS setup (ps)
     - TNS setup (ps)
     - Hold (ps)
     - Note
   * - Global placement, SS, ideal clocks
     - -5.3
     - -8.4
     - 
     - 77,220 instances
   * - Detailed placement, SS, ideal clocks
     - -23.9
     - -46.6
     - 
     - the mapper's multipliers (``sub_scale`` to ``mul_high``)
   * - Tree, before repair
     - -56.8
     - -1,049
     - 
     - 59 setup endpoints, the estimator's moments and scale dividers
   * - Tree, after repair at SS and FF
     - -1.1
     - 
     - +9.7
     - 85 buffers for setup, 3,370 for hold (route-1: 4,717)
   * - Global route, after repair
     - -6.0
     - -9.3
     - +10.0
     - 398 buffers for setup, 375 for hold; no overflow, M2 39%, M3 29%

The tree step put the clock gates' subtrees within 31 ps of the ungated flops' mean arrival
(``clock_gates.txt``: histograms and estimator 30 ps early, trainer 7 ps and BIST 2 ps late)
and each SRAM 44 to 160 ps ahead of the mean flop at SS, the histogram SRAMs farthest ahead
(``sram_clocks.txt``).

Detailed routing took 84 minutes at 12 threads (30.2 GB at its peak; 13,207 violations after the
first pass, 0 after the last of four optimization passes), and the finish step's report read setup +9.83 ps and no negative slack.

The ECO stage and how the run ended
-----------------------------------

The ECO stage read the finished database with its SPEF at SS and FF and found setup +9.83 ps,
hold +4.07 ps and the worst slew at 307.1 ps, with no pin over a limit::

    [INFO FLW-0960] before: setup 9.83 ps, hold 4.07 ps, worst slew 307.08 ps, 0 slew, 0 capacitance and 0 fanout pins over (73 s)
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffer.
    [INFO FLW-0961] 1 cells added, 0 resized, 0 removed, 2 nets to route (135 s)

Nothing violated a limit. The one endpoint was under the stage's 5 ps hold margin, and its
buffer needs a whole detailed route again, which eco-1 measured at nearly two hours at 4 threads
and would have taken about 50 minutes here. That did not fit the session, so ``make signoff``
was stopped in the ECO's routing, and the full sign-off ran on the finished database with the
same command that ``make signoff`` runs and the results folder pointed at it::

    signoff run signoff/gusset_llr.toml -j 14 --record -D results=build/flow/results/asap7/gusset_llr/base --out build/signoff/gusset_llr

The project's own scripts were then run on the same database by hand, as ``make signoff``
would have run them: ``scripts/scan_shift.py``, ``scripts/reset_xcheck.sh`` and
``scripts/check_layout.py`` with its tests. So route-2 is not one uninterrupted ``make
signoff``, and the ECO stage changed nothing in the signed database. The stage's hold margin
makes it route on a clean database. It should repair only what violates a limit, and keep the
margin in the flow's own repair.

Sign-off
--------

``SIGNOFF PASS gusset_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
record``, in 30 minutes at 14 threads. The clone holds no lock folder beside it, so ``lock`` was
not applicable there; the project's copy of the locked limits is the one the run read.

.. list-table:: Sign-off figures, route-1 and route-2
   :header-rows: 1

   * - Check
     - route-1
     - route-2
   * - slack, setup (all modes, SS to FF)
     - +3.5 ps
     - +9.8 ps, func and mbist at SS, ``samples_current`` into lane 5's products
   * - slack, hold
     - +4.7 ps
     - +4.1 ps, func and shift at FF, a scan path into histogram lane 0's write data
   * - ir, VDD
     - 2.52% (fail)
     - 1.59%, 10.0 mV at histogram lane 8 (north row)
   * - ir, VSS
     - 2.42% (fail)
     - 1.01%, 6.4 mV at histogram lane 2 (south row)
   * - electrical, worst slew at SS
     - 326.6 ps at ``scan_out_buffer_1/A`` (fail)
     - 307.1 ps at a placement buffer, limit 320 ps
   * - rtl
     - 2,185 registers differing (fail)
     - pass
   * - mutants
     - 25 of 30 (open)
     - 26 of 30, 18 of 20 in control
   * - gatesim
     - 22 of 22
     - 24 of 24, the cell_fault run included
   * - power (workload, SS)
     - 179.5 mW
     - 179.7 mW
   * - size, synthesized cells
     - 72,582
     - 73,004
   * - cell area
     - 10,575.6 um2
     - 10,633 um2
   * - excepted endpoints
     - 19,460
     - 20,304

IR maps of route-2, drawn by ``scripts/ir_map.py`` from sign-off's voltages: ``ir_vdd.png``
and ``ir_vss.png``. The VDD figure came out above the study's prediction of 1.31% and the
VSS figure on it (1.02%), both under the 1.8% aimed at. The worst VDD point moved from the
north-east buffer bank to the middle of the north SRAM row.

Scan outputs and port wires
---------------------------

Each scan chain's last flop now drives a BUFx4 beside it. On the final database the flops'
own nets are 0.3 to 7.4 um long but for chain 13, whose last flop has 69.5 um of functional
fanout, and the drivers take 8 to 127 um to the port buffers. Among all port wires the longest
are the ring inputs' (up to 135 um from the pin's BUFx2 to 8 to 13 loads) and ``desc_ready``,
where a NOR2x1 drives 112 um to its port buffer: the same kind of net as route-1's miss,
within the limit here but worth a driver of its own.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.py`` on the final netlist
     - pass, 16 of 16 chains, 9,116 SDFH flops
   * - ``scripts/reset_xcheck.sh``
     - pass
   * - ``scripts/check_layout.py``
     - SLVT 10.4%, utilization 56.5%, IR read-back 1.59% and 1.01% pass; ``clk_core`` skew 77.5 ps and insertion 370.6 ps against 40 and 300 (fail); ``clk_ring`` 31.9 and 167.4 ps pass
   * - SRAM clock leads (final database, SS)
     - 55 to 61 ps for the buffer banks, 109 to 144 ps for the histogram SRAMs

The clock tree's goals are still missed after routing, though less than in route-1 (89.9 and
411.4 ps). The tree step's own figures (53.4 ps, 235 ps in cts-2, read back on the placed
database) do not survive routing, and the gap between the flow's session and a fresh reading
of the same database, which cts-2 found, is not explained yet.

CI
--

A clean clone of 17b190b with an empty HOME ran ``.ci/run`` in 31.6 minutes (1,896 s, exit 0)
while route-2 and two other runs shared the machine: model tests and function checks beside
the flow through global placement, then the floorplan, scan, constraint and supply checks beside
``signoff run --early``. The first attempt at a7895c6 failed the supply check at global
placement (``[ERROR PSM-0069] Check connectivity failed on VDD.``), since cells off the rows
read as unconnected; the check now legalizes the database in its own session first.
