place-2 and place-3: which histogram row takes which lanes
==========================================================

In place-1 the placer put the equalizer's lanes upside down: lane 0's flops sat at a mean
height of 87 um and lane 11's at 26 um, against pins that run from lane 0 at the south edge to
lane 11 at the north edge. The plan puts H0 to H5 along the north edge and H6 to H11 along the
south edge, so each lane's histogram pulled its half of the equalizer to the far side of its
own pins. place-2 and place-3 ran the same netlist (``FFE_TAPS`` at 3) and the same outline and
differed only in that assignment:

* place-2, as the plan states: H0 to H5 west to east along the north edge, H6 to H11 along
  the south edge (a run-time copy of the floorplan script under ``build/``);
* place-3, lane order: H0 to H5 west to east along the south edge, H11 to H6 west to east along
  the north edge, so the strips nearest an edge feed the slots nearest the equalizer. This is
  ``flow/floorplan.tcl`` now.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, placed)
     - place-2 (plan rows)
     - place-3 (lane rows)
   * - Mean height of lanes 0 to 5 (um)
     - 69 to 79
     - 44 to 54
   * - Mean height of lanes 6 to 11 (um)
     - 45 to 56
     - 67 to 82
   * - WNS (ps)
     - -141.9
     - -161.7
   * - TNS (ps)
     - -3,005
     - -3,436
   * - Worst path outside ``desc_valid`` to ``u_mbist_ctrl`` (ps)
     - -25.7 (``u_est``)
     - -17.6 (``u_est``)
   * - Failing equalizer endpoints
     - 1 (-16.0, ``u_ffe.samples_current`` to the products)
     - 0

Both runs are dominated by the ``desc_valid`` path into the BIST controller (27 and 28
endpoints, 12 levels), an RTL fault that place-1 already showed; the 20 ps between them there
come from where the BIST controller landed (x 78 to 100 um against 91 to 110 um). Outside it,
lane rows remove the equalizer's failing path and cut the estimator's worst by 8 ps, and they
put each half of the equalizer beside its own pins. We keep the lane rows. The lanes still do
not form twelve full-height strips: both runs packed the lane logic between 40 and 85 um and
ordered it only by half.
