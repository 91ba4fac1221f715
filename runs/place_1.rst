place-1: first placement of the full-size RTL
=============================================

The first synthesis of the full RTL (working tree with ``FFE_TAPS`` at 5, before the tap
count was cut to 3) was taken through detailed placement with ``make place``. It set the
outline, and its placed timing showed which RTL paths are long.

Outline
-------

Synthesis gave 86,006 cells and 8,694 flops. After the scan swap (each DFFHQNx1 grows from
0.292 to 0.365 um2) the standard cells take 11,475 um2, against the plan's estimate of 7,000.
With the 4,635 um2 of SRAMs at 54% the core needs 29,830 um2, so at 1.6:1 it is
219.46 x 137.16 um (508 rows, with the top edge on the 48 nm M4 track grid the macros snap to).
Crediting each combinational cell to the unit of the first register or macro it feeds gave
the region widths at the same density:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Cells (um2)
     - Macros (um2)
     - Width (um)
   * - West
     - equalizer, coefficient store, burst sequencer
     - 4,010
     - 702
     - 64
   * - Middle
     - histograms, estimator, ring node, BIST controller
     - 5,085
     - 2,809
     - 107
   * - East
     - mapper, symbol buffer
     - 2,371
     - 1,124
     - 48.5

The flow reported 55% utilization at the floorplan, and the floorplan check measured 55.3%
(12,022 um2 of cells, taps and scan flops, 4,635 um2 of macros, 30,101 um2 of core).

Run times (4 threads, other jobs on the machine): synthesis about 6 minutes, floorplan 105 s,
global placement 613 s, repair 184 s, detailed placement 214 s. Global placement spent most of
its time in nine routability passes that stayed at a weighted congestion of 1.03 to 1.04 and
were reverted each time.

Placed timing
-------------

``flow/report_timing.tcl`` on ``3_place.odb``, func and mbist alike (the BIST select case
analysis moves the histogram read address path from 248 to 123 ps of arrival, but no failing
path runs through a collar)::

    worst slack max -147.00
    worst slack min 10.52
    tns max -3407.31

.. list-table:: Failing endpoints, grouped by start and unit
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Levels
     - Start
     - End
   * - -147.0
     - 26
     - 8 to 10
     - port ``desc_valid``
     - ``u_mbist_ctrl`` (``bist_inject``, ``bist_done``, ``bist_pass``, ``fail_seen``, ``bist_fail_index``, ``start_refused``)
   * - -37.0
     - 8
     - 20 to 25
     - ``u_ffe.u_trainer.group_taps``
     - ``u_ffe.g_lane[*].u_lane.products``
   * - -22.8
     - 16
     - 5
     - port ``desc_valid``
     - ``u_burst_seq.held_age``
   * - -0.6
     - 2
     - 22 to 24
     - ``u_est.computing``, ``u_est.phase``
     - ``u_est``

The worst path starts at the south pin with its 480 ps budget, crosses to the BIST controller
under the north edge, and passes through ``idle`` in ``burst_seq`` (which contains
``~desc_valid``) and ``accept`` in ``mbist_ctrl``::

    480.00  480.00 v input external delay
     79.22  559.22 v desc_valid (in)
     60.38  619.61 v input1080/Y (BUFx2_ASAP7_75t_L)
    ...
     41.59 1052.09 ^ _154125_/Y (AO32x1_ASAP7_75t_R)
                1052.11 ^ u_mbist_ctrl.bist_inject[12]$_SDFFE_PN0P_/D
    -147.0 slack (VIOLATED)

Note that 79 ps of it is the wire from the pin to its port buffer, which the placer put near
the loads. The fixes belong in the RTL: ``idle`` should come from registered state (or the
BIST start should sample a registered ``idle``), and ``desc_valid`` and ``desc_data`` should
be registered at the south edge before the sequencer's age counter uses them. The tap
products take the group tap registers through a full 9 x 6 multiply in one cycle. At 3 taps
the design was resynthesized before these could be changed, so the next run (place-2) gives
the figures that count.

Checks
------

``scripts/check_floorplan.py`` passed every floorplan and scan target except one: 10,012 supply
pins of cells added after the grid (port, scan and repair buffers) were on no net, because
nothing ran ``global_connect`` after placement. ``flow/place_supplies.tcl`` now does, after
detailed placement. The scan enable was also connected at the swap, so the placer saw a
9,000-pin net; the SE pins are now connected at stitching instead. The 16 chains held 565 or
566 core flops each and 459 ring flops.
