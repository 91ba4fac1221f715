place-4: outline for three taps, new grid, port buffers at the pins
===================================================================

place-4 is the first run with everything the earlier runs decided: the histogram rows in lane
order, M5 and M6 straps at 2.7 um, port buffers moved to their pins after global placement,
supplies connected after detailed placement, and an outline re-derived for the three-tap
equalizer. The RTL was the working tree at the start of the run, in which the BIST start no
longer depends combinationally on ``desc_valid``.

Outline
-------

place-3 measured 10,183 um2 of cells at the floorplan (scan flops and taps included) with the
4,635 um2 of SRAMs, which came to 49.2% of the old 219.46 x 137.16 um core. At 54% that needs
27,440 um2, so the core is now 209.09 x 130.68 um (484 rows), and the regions, sized from
place-3's cells by unit, are 44.5 um west, 112.5 um middle and 52.1 um east.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Core (um)
     - 219.46 x 137.16
     - 209.09 x 130.68
   * - Cells synthesized
     - 73,794
     - 73,205
   * - Scan flops
     - 8,616
     - 8,614
   * - Starting utilization
     - 49.2%
     - 54.1%
   * - Placed utilization
     - 49.0%
     - 53.8%
   * - WNS func and mbist (ps)
     - -161.7
     - -28.8
   * - TNS func and mbist (ps)
     - -3,436
     - -159
   * - Failing endpoints
     - 37
     - 18
   * - Hold WNS, ideal clocks (ps)
     - +10.5
     - +10.5
   * - WNS shift (ps)
     - +1,751
     - +1,587

Of the 71,203 standard cells (taps aside), 70.2% are RVT, 18.3% LVT and 11.5% SLVT, against
the specification's ceiling of 35% SLVT. Run times on 4 threads, with other jobs on the machine:
floorplan 76 s, global placement 413 s, repair 137 s, detailed placement 134 s. The
post-placement hook reported::

    [INFO FLW-0925] stitched 16 chains: 543 544 544 543 544 544 543 544 544 543 544 544 543 544 544 459
    [INFO FLW-0930] moved 260 port buffers to their pins

The README's picture, ``layout_place.png`` beside this record, is drawn by
``scripts/layout_picture.py`` from the place-4 database.

Placed timing
-------------

func and mbist give the same failing set, all inside the estimator::

    worst slack max -28.80
    worst slack min 10.54
    tns max -159.18

.. list-table:: Failing endpoints
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Levels
     - Start
     - End
   * - -28.8
     - 13
     - 20 to 24
     - ``u_est.phase[1]``
     - ``u_est.g_previous[0].u_scale.remainder``, ``quotient`` (scale divider)
   * - -6.4
     - 5
     - 22 to 23
     - ``u_est.phase[3]``
     - ``u_est.g_pattern[0].u_mean.remainder`` (mean divider)

The estimator's phase register selects the dividers' operands and the same cycle runs a
radix-4 division step, so the phase decode, the operand mux and the step share one period. In
the RTL the operand load should be registered apart from the step, or the phase decoded a cycle
earlier. WNS is within the goal of about -48 ps; these paths still need that change or repair
after the clock tree.

Checks
------

``scripts/check_floorplan.py`` passed every item on place-4 (``0 failed``), among them no cell in
a 1.5 um halo, all 17 macros R0 with pin channels of 10.4 um or more, every pin on its edge and
layer, 16 chains from 459 to 544 flops, each of one clock and none ending on a first stage, and
every supply pin on VDD or VSS. ``scripts/check_constraints.py`` found no fault in any mode, and
failed as it should on ``tests/cases/constraints_broken``::

    Warning: There are 8827 unconstrained endpoints.
    FAIL func: [WARNING STA-0366] port 'rx_sampel*' not found.

``signoff run signoff/gusset_llr.toml --early`` on the place-4 database passed lock, the tap
rule (all 72,231 cells on a row), ``exceptions`` and ``constrained`` in every mode, with the
note that ``rst_core_n`` and ``rst_ring_n`` are timed by ``set_max_delay`` alone. It failed
``sdc`` only where the sign-off configuration states no budget: the scan ports in ``func`` and
``mbist`` (40% of each chain's clock period in the SDC) and every port in ``shift`` (2 ns)::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3858] ns as written at SS)
    fail input_delay/shift: dec_cw_strobe, desc_data[0], desc_data[10] and 138 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

With a run-time copy of the configuration that adds those two budgets (``scan_*`` at 0.3858 ns in
``func`` and ``mbist``, every port at 2 ns in ``shift``), the same early run passed all five of
its checks::

    PASS  sdc          30 of 30 items passed, 264 s
    SIGNOFF PARTIAL signoff_test (not signed off): 5 passed; ...

A clean ``make ci-place FLOW_BUILD=build/flow_dev/clean`` rebuilt every stage's database equal to
place-4's (the same hashes from synthesis to detailed placement) and passed in 28 min 39 s on 4 threads.
