cts-1: the first clock tree, and the two faults it showed
=========================================================

cts-1 took the trial netlist (commit 4a1b665 with the flow of 5641bb6) through placement and
into our own clock tree step: the SRAM clock pins off the tree, a BUFx24 trunk buffer at the
west pin, the tree builder with BUFx12 and M5 clock wires, the SRAM leaves, the constraints read
again, and repair at SS and FF. Two faults showed before any routing, and the run was stopped
in its setup repair.

Enable of the scan chains
-------------------------

On a trial tree of the reference placement, the first repair found 7,186 endpoints failing:

::

    [INFO RSZ-0094] Found 7186 endpoints with setup violations.
    worst slack max -884.70
    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_symbuf.g_bank[3].u_mem.rdata[20]$_DFFE_PP_ (SE)

The flow's own SDC gave ``scan_en`` 40% of the core period, as if it switched at speed, so the
path from the pin to the 8,600 SE pins through 14 buffers (1.3 ns at SS) failed everywhere. The
enable only switches at the 5 ns shift period, so the flow SDC now gives it the 3 ns that it has
in mode ``shift`` (an input delay of the core period less 3 ns). Sign-off times ``scan_en`` in
mode ``shift`` from its own SDC, which did not change. With that, the same tree read WNS -77 ps,
TNS -5.9 ns and hold -78.7 ps before repair.

Estimator dividers
------------------

On cts-1 itself the repair started from WNS -138 ps and TNS -15.6 ns with propagated clocks and
stalled after about 2,000 moves:

.. list-table::
   :header-rows: 1

   * - Repair move
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - 0
     - -138.0
     - -15,553
     - ``u_est.g_previous[0].u_variance.remainder[12]``
   * - 300
     - -48.2
     - -6,047
     - ``u_est.g_pattern[1].u_mean.remainder[1]``
   * - 2,170
     - -40.7 to -68.1
     - -3,637 to -5,447
     - ``u_est.g_pattern[1].u_mean.remainder``

All 226 failing endpoints were remainders and quotients of the estimator's dividers. Their first
step took the dividend through the start mux, behind the phase decode, in the same cycle as
the three trial subtractions, which is where place-4 had already failed by 28.8 ps with ideal
clocks. Each divider now loads its operands in a cycle of its own (commit c4a21bf), so a step
starts from registers. The latency rises from 118 to 119 cycles. The run was stopped, and
route-1 carries the change.

SRAM clock leaves
-----------------

The first picker hung each SRAM on the tree net nearest its target and corrected it with the
delay that its leaf showed. The delay from a tap to the SRAM pins varies with the wire to the
tap, between 25 and 50 ps, so the corrections oscillated and the leads ranged from -38 to +102 ps
in five trials on the reference placement. The script now aims at the middle of a window, 40 to 100 ps ahead of the
mean flop arrival, with a wire term in its delay estimate, and corrects only SRAMs outside it.
In cts-1, 10 of the 17 SRAMs came out inside the window:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Lead (ps)
   * - Coefficient store, histogram lanes 0 to 3, 6, 8 to 11
     - 40.6 to 98.4
   * - Histogram lanes 4 and 5
     - 33.4 and 34.4
   * - Buffer banks 2 and 3
     - 17.9 and 16.1
   * - Histogram lane 7, buffer bank 0
     - 1.8 and 5.0
   * - Buffer bank 1
     - -29.7

The east SRAMs find no tap early enough within 80 um, because the tree's early levels stop
short of the east region, so their input hold rests on repair. What would move them is a tap
of the tree's second level at the east edge, which is left open.

Not run
-------

cts-1 reached no routing, so it has no hold figure after repair, no overflow and no DRC count.
