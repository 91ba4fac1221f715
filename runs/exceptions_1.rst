Timing exceptions by mode
=========================

Route-1's sign-off counted 12 exceptions and 19,460 excepted endpoints of 65,188. The 12 are
the eight path exceptions of the interface constraints, which every mode reads, and the four
case analyses of the func and mbist modes (``scan_en`` at 0 in both, the BIST select register
at 0 in func and at 1 in mbist). Case analysis sets a mode and removes no path inside it, so
the question is which endpoints the eight path exceptions cover.

.. list-table:: The path exceptions of constraints/interfaces.sdc
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay`` one core period from ``rst_core_n``, and ``set_false_path -hold``
     - asynchronous reset pin into its two-flop synchronizer
   * - the same from ``rst_ring_n`` with one ring period
     - the same for the ring domain
   * - ``set_max_delay`` one core period from ``clk_ring`` to ``clk_core``, and hold cut
     - asynchronous clocks; synchronizers and qualified held words
   * - ``set_max_delay`` one ring period from ``clk_core`` to ``clk_ring``, and hold cut
     - the same in the other direction

``make exceptions-report`` (``flow/report_exceptions.tcl``) counted the setup endpoints with
a path under each exception on route-1's final database, one OpenROAD session a mode:

.. list-table:: Endpoints under each exception, route-1 final database
   :header-rows: 1

   * - Mode
     - from ``rst_core_n``
     - from ``rst_ring_n``
     - ring to core
     - core to ring
     - all setup endpoints
   * - func
     - 1
     - 1
     - 152
     - 190
     - 18,834
   * - mbist
     - 1
     - 1
     - 152
     - 190
     - 18,821
   * - shift
     - 1
     - 1
     - 8,391
     - 649
     - 27,533

The sums per mode are 344, 344 and 9,042, together 9,730, and each excepted endpoint counts
once for the bound and once for the cut hold check, which gives sign-off's 19,460. Every
excepted path starts at an asynchronous reset pin or in the other clock's domain, so no
at-speed path inside one clock is excepted in any mode.

The shift mode's large ring-to-core count has a plain cause. ``scan_en`` is given an input
delay against both clocks, so that the SE pins of the ring chain get a hold check of their
own. Its arrival against ``clk_ring`` then reaches the SE pins of all 8,235 core flops through
a ring-to-core path, which the crossing bound covers. The same pins are timed against
``clk_core`` by the core-side input delay at the 5 ns shift period, which sign-off's slack
check judges, so every scan-enable path keeps a full setup and hold check at its own clock.

Correction, release 1.4
-----------------------

The sentence above that case analysis removes no path inside a mode does not hold for the BIST
select register. A constant on a register's output removes every path that the register
launches, so with 0 in func and 1 in mbist the select's own paths, into about 1,330 collar mux
selects, were timed in no sign-off mode at the core clock, although the select switches at the
start and end of every BIST run. From release 1.4 mode mbist leaves the select free, so those
paths are timed there together with the March and functional traffic through the collars. The
case analysis on ``scan_en`` stands, since shift timing covers its switch. The select's slack by
corner is in runs/release_1_4.rst.
