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
