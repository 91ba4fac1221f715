Release 1.3: route-9 and the LLR_CLIPPED ECO
=============================================

Release 1.3 adds ``LLR_CLIPPED`` (0x28) as an ECO on release 1.2's final database. This record
covers the rebuild of release 1.2 from a clean checkout (route-9), which gives the ECO its start,
and each attempt of the ECO stage (clip-1 onwards). Every timing figure is at SS unless stated
and rests on the typical-only SRAM views.

Route-9: release 1.2 from a clean checkout
------------------------------------------

Route-8, the run of release 1.2, had started from route-6's stages up to placement. Route-9 is
one ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a fresh clone of main at 80c7c42 (the
release 1.2 flow, docs aside) with an empty build folder. Its databases were compared with
route-8's file by file:

.. list-table::
   :header-rows: 1

   * - File
     - Route-9 against route-8
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - byte for byte equal
   * - ``base/6_final.def``, ``base/6_final.v``
     - equal
   * - ``eco/6_final.def``, ``eco/6_final.v`` (the final database)
     - equal
   * - ``eco/6_final.spef``
     - equal but for the ``*DATE`` line
   * - ``eco/6_final.gds``
     - ``strmcmp`` finds no difference (the files differ in their time stamps)
   * - ``1_2_yosys.v``
     - equal once the clone's path in the source attributes is taken out
   * - ``eco/6_final.odb``
     - differs in bytes (first at byte 695,650); the DEF, netlist, SPEF and GDS written from it
       are equal, and the cause of the byte difference was not traced

The repair ECO of release 1.2 made the same single hold cell in both runs. So route-9's final
database is route-8's layout, and its figures are release 1.2's.

The ECO stage
-------------

``flow/eco_clip.tcl`` (doc/plan.rst, release 1.3) starts from ``eco/6_final.odb`` and writes
``6_1_fill.odb`` of the flow variant ``clip``; the stock final report and GDS steps follow. The
first three attempts ran by hand on route-8's database (equal to route-9's) at 3 and 6 threads
while route-9 ran; every later one is ``make clip`` in route-9's build folder.

clip-1: the resets inverted twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version took the QN of each reset synchronizer's last flop as the inverted reset.
That flop holds the pin's level, so its QN already is the active-high reset, and the added
counter would have stayed in reset while the core ran. The review of the plan's ECO section
found it (doc/design_review.rst, row 42) by simulating ``clip_logic`` as the script wires it;
the run was stopped in its detailed routing, at 1,888 router violations in the second pass.
Both resets now enter ``clip_logic`` unchanged, each from the branch of its buffer tree nearest
to the logic that reads it.

clip-2 and clip-3: new cells under start wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the review's fixes (families on few leaves, segments leaf by leaf, no leaf of an east
output flop), clip-2 added 350 cells and routed 506 nets again. The router's first pass ended
with 2,092 violations, and its second pass had only reached 1,668 halfway through when it was
stopped::

    [INFO DRT-0199]   Number of violations = 2092.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
    Short                0    463     11    227      3    264      5      7      2      0
    eolKeepOut           0    315      0    120      0    103      0      3      0      0

A query of the placed database showed 315 of the 350 new cells under M2 wires of 541 start
nets: the new cells sit in sites that only fill held, and start wires crossed them. clip-3
takes the wires of those 541 nets as well (1,047 nets routed again). Its first pass ended at
4,031 violations, but the next passes cleared them: 193, 118, 9 and 0 after the fourth, at 6
threads in 24 minutes for the whole stage::

    [INFO DRT-0199]   Number of violations = 4031.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

On its extraction clip-3 kept setup at +4.60 ps and hold at +3.71 ps (flow view, both corners),
but 19 scan enable pins went over the 320 ps slew limit, up to 325.8 ps. Both status segments
had taken the enable net of the start flop nearest their middles, the same net, with 32 new
loads; the estimate before routing had seen no violation. Each new flop now takes the enable
net of its nearest start flop with at most six new loads a net, and the stage stops, keeping
its database as ``6_1_fill-failed.odb``, when the extraction of its result shows negative slack
or any slew, capacitance or fanout violation.
