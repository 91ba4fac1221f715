route-3: the release run from a clean checkout
==============================================

route-3 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=13`` in a fresh clone of commit bdc0de9,
with an empty build folder, run once without a stop: synthesis to GDS, the ECO stage, the
hand-off views, the full ``signoff run --record``, and the project's own scripts. It is the
run that release 1.0 rests on. Every figure rests on the typical-only SRAM views and is an
estimate.

What changed against route-2
----------------------------

Nothing in the RTL, the constraints or the flow up to the ECO stage. Two things changed:

- The ECO stage repairs only what violates a limit (``repair_timing`` with setup and hold margin
  0, commit 1411d4c); the flow's own repair keeps its 10 ps hold margin. In route-2 the stage
  added one hold buffer for its old 5 ps margin, and the detailed route that needed was stopped.
- ``make signoff`` writes the hand-off views before the sign-off run and reads them back after
  the project's scripts (commit bdc0de9).

Times
-----

The run started at 08:24 UTC and ended 6,705 s later, on a machine with 15 cores, alone on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis (Yosys, canonicalize and map)
     - about 4 minutes
   * - Floorplan, macros, taps, power grid
     - 104 s
   * - Global placement (``3_3_place_gp``)
     - 315 s
   * - Resizing and detailed placement
     - 242 s
   * - Clock tree and its repair (``4_1_cts``)
     - 365 s
   * - Global route and its repair (``5_1_grt``)
     - 554 s
   * - Detailed route (``5_2_route``), 29.7 GB at its peak
     - 2,089 s
   * - Fill and report (``5_3``, ``6_1``, ``6_report``)
     - 334 s
   * - ECO stage, then its report and GDS
     - 160 s and about 6 minutes
   * - Hand-off views, one OpenROAD process per corner and mode
     - about 5 minutes
   * - ``signoff run`` at 13 threads
     - 901 s (its longest check, ``rtl``)
   * - Scan shift, layout checks, reset simulation, hand-off read-back
     - about 6 minutes

The detailed route's database begins with the sha1 digits bc812b44f2967918ce56, which route-2's
log also showed for ``5_2_route``, and the sign-off figures written by ``--record`` equal
route-2's in every column of ``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Tree, after repair at SS and FF
     - -1.14
     - +9.72
     - 85 buffers for setup, 3,370 for hold; SRAM leads 44.3 to 159.8 ps at SS
   * - Global route, after repair
     - -6.0
     - +10.0
     - 398 buffers for setup, 375 for hold; no overflow
   * - Detailed route
     - 
     - 
     - 0 violations
   * - ECO stage, extracted, SS and FF
     - +9.83
     - +4.07
     - worst slew 307.08 ps; 0 cells added or resized, routing skipped

ECO record (``6_eco.txt``), excerpt::

    Cells added: 0
    Cells resized: 0
    Cells removed: 0
    Nets routed again: 0 with new or moved pins, 0 after DRT-1231
    Other nets whose wiring the router changed: 78408
    Router violations: 0 after 0 attempts

The line ``Other nets whose wiring the router changed: 78408`` is wrong: the stage skipped
routing, and the count is every signal net. The signature that compared each net's wiring
before and after used the wire's length, which comes back from Tcl as a pointer string that
differs on every read. The release keeps that record as it was written. Commit b958466, after
the release, compares each net's encoded wire path instead; on route-3's filled database it
finds 0 nets changed between two reads and 1 after one net's wire is removed.

Sign-off
--------

``SIGNOFF PASS gusset_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
record``. The clone had no lock folder beside it, and commit bdc0de9 listed no ``[[rebuilt]]``
view yet, so those two were not applicable here. The release run below covers both.

.. list-table:: Sign-off figures of route-3 (equal to route-2's)
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup (every mode, SS, TT and FF)
     - +9.83 ps
   * - slack, hold
     - +4.07 ps
   * - ir
     - 1.59% VDD, 1.01% VSS
   * - electrical, worst slew at SS
     - 307.1 ps against 320 ps
   * - gatesim
     - 24 of 24 (BIST with a fault in each SRAM in turn, on the synthesized and the routed netlist)
   * - mutants
     - 26 of 30, 18 of 20 in control
   * - power (workload, SS)
     - 179.7 mW
   * - size, synthesized standard cells
     - 73,004 (73,021 with the 17 macros)
   * - cell area
     - 10,633.1 um2
   * - excepted endpoints
     - 20,304 of 68,128

Own scripts
-----------

The last line of ``make signoff`` was::

    signoff 0, scan-shift 0, layout-checks 2, reset-xcheck 0, handoff-readback 0

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.py`` on the final netlist
     - SCAN SHIFT PASS: 16 of 16 chains, 9,116 SDFH flops, 128 bits each, 103 s
   * - ``scripts/reset_xcheck.sh``
     - RESET XCHECK PASS: no unknown output over 1,000 core cycles; ``desc_ready`` rose at core cycle 260 after release
   * - ``scripts/check_layout.py``
     - SLVT 10.4%, utilization 56.5%, IR read-back 1.59% and 1.01%, ``clk_ring`` 31.9 ps skew and 167.4 ps insertion pass; ``clk_core`` 77.5 ps skew and 370.6 ps insertion against the plan's 40 and 300 ps fail
   * - SRAM clock leads (final database, SS)
     - coefficient store 49.7 ps, buffer banks 54.8 to 61.1 ps, histogram SRAMs 106.9 to 143.9 ps ahead of the mean register
   * - ``make handoff-readback``
     - pin order PASS; all 20 port-group rows within 0.37 ps of flat timing at SS and FF (bound 3 ps)

``make signoff`` therefore ended with exit 2: ``make layout-checks`` fails on the plan's two
clock goals for ``clk_core``, which stand in signoff/pending. The sign-off itself passed.

Release run
-----------

At the release commit e1fd8e8 (bdc0de9 with the committed views, their ``[[rebuilt]]`` entries
and documents; nothing in the flow changed), in a clone beside the locked limits and with
route-3's build folder::

    signoff run signoff/gusset_llr.toml --release -j 13 --out build/signoff/release

ended in 1,020 s with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gusset_llr: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` held the committed LEF and the four Liberty models equal to the ones that route-3's
``make handoff`` wrote, and ``record`` found every figure equal to ``runs/signoff.csv``.

Rehearsal
---------

A fresh clone of the release commit e1fd8e8 with an empty HOME ran ``.ci/run`` in 914 s (15.2
minutes, exit 0), under the 20-minute aim, while a 12-thread flow run (route-4 below) shared
the machine. ``make handoff`` and ``make handoff-readback`` of route-3 printed the figures in
the tables above (the read-back table and ``handoff: read-back within 3 ps``). They were not
repeated separately inside the rehearsal clone.

route-4: the third clock tree attempt, routed
---------------------------------------------

The third tree attempt (trunk buffer kept at the west pin, no SRAM leaf on the upper levels, the clock gates on the trunk through buffers of their own) was taken from route-3's placed database to GDS by
``make signoff NUM_CORES=12 SIGNOFF_CORES=12``, with the ECO record fix. ``make layout-checks``
read ``clk_core`` skew 68.9 ps and insertion 333.5 ps (route-3: 77.5 and 370.6 ps), and the tree
step needed 1,912 hold buffers and global routing 631 (route-3: 3,370 and 375). Its sign-off
passed every check but ``rebuilt``, which fails as it must, since its timing models differ from
the committed views of release 1.0. Both clock goals are still missed. Its worst paths, its
slack figures and its views were not read yet; it is not on main.
