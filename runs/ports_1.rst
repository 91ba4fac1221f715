ports-1: drive buffers for weak output drivers
==============================================

ports-1 is ``make place NUM_CORES=4`` from synthesis in a clean build, with the flow of commit
7fe5f49. That commit adds output drive buffers to the placement hook (``flow/port_buffers.tcl``).
We compare it with a rebuild of release 1.0 (commit e978ab1, whose flow is the flow of route-3)
that ran beside it at 4 threads. The rebuild's final database reads the same ``clk_core`` skew
and insertion as route-3 (77.5 and 370.6 ps). After global placement all 77,252 cells of the
rebuild sit at the same place in ports-1, whose only extra cells are the hook's ten BUFx4. Clock
tree, routing and sign-off were not run on ports-1.

Cause
-----

Every output port has a BUFx2 at its pin, placed there by the placement hook. The cell that drives
that buffer stays wherever the placer put it among its own logic. For 100 of the 117 output ports
this driver is an INVx1 behind the QN of an SDFHx1 output register, and for ``desc_ready`` it is
a NOR2x1. The scan outputs already had a BUFx4 beside each chain's last flop. In the rebuild's
final database, the NOR2x1 ``_134123_``, swapped to SLVT by repair, drives 112.1 um of routed
wire to ``output1172``. At SS with the extracted parasitics the slew at the buffer's input is
206.6 ps, and the buffer then takes 90.7 ps:

.. code-block:: text

   16.2  182.1   78.5  653.8 ^ _134123_/Y (NOR2x1_ASAP7_75t_SL)
    4.1   34.8   90.7  744.5 ^ output1172/Y (BUFx2_ASAP7_75t_L)

The rebuild's placed database has the same fault, with 317.2 ps of slew at the port buffer and
9.6 ps of slack on ``desc_ready`` (placement parasitics, ideal clocks, func mode at SS). Four
more ports, ``llr_data[8]`` to ``llr_data[11]``, have an INVx1 driving 24 to 36 um. Their slew
and capacitance stayed within the limits, so repair left all five alone.

The rule
--------

A driver below x4 may reach its port buffer over at most 20 um of wire. We found the figure by
putting a BUFx4 beside every output driver below x4 in the rebuild's placed database, in memory,
and reading each port's slack again with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Driver to port buffer (um)
     - Ports
     - Slack change with a BUFx4 (ps)
   * - 0.2 to 11.2
     - 91 ports, INVx1
     - -12 to -34
   * - 15.6 to 18.4
     - ``ring_out_data[10]``, [11], [12], [14], [15]
     - -2.0 to -5.1
   * - 24.2
     - ``llr_data[11]``
     - +4.0
   * - 34.2 to 36.0
     - ``llr_data[8]`` to ``llr_data[10]``
     - +12.8 to +14.6
   * - 109.4
     - ``desc_ready``
     - +90.7

The buffer pays for its own delay at about 20 um. The placement hook acts from 15 um, measured
between cell centres after global placement, so that legalisation and routing cannot carry an
unbuffered pair over the 20 um. In the rebuild the INVx1 pairs moved by -2.7 to +1.8 um from
global to detailed placement, and on every output port the routed wire was -0.3 to +2.7 um
longer than the placed distance.
``scripts/check_layout.py`` holds the finished layout to the rule with the routed length, or with
the distance on a database without wires. A cell's strength is read from its name (x1, xp5).

Result
------

The hook gave ten ports a BUFx4 in ports-1:

.. code-block:: text

   [INFO FLW-0936] 10 output drivers given a BUFx4: desc_ready (NOR2x1_ASAP7_75t_R, 109.7 um), llr_data[10] (INVx1_ASAP7_75t_R, 37.8 um), ...

All ten survived repair and legalisation as BUFx4, and each weak cell now drives 0.3 to 2.3 um
to its BUFx4. Distances are between cell centres in the placed databases, and the release column
also gives the routed wire of the rebuild's final database. Slew is at the port buffer's input
and slack at the port, both placed (func mode at SS).

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.0 driver
     - Distance, routed (um)
     - ports-1 driver
     - Distance (um)
     - Slew (ps)
     - Slack (ps)
   * - ``desc_ready``
     - NOR2x1
     - 109.4, 112.1
     - BUFx4
     - 109.1
     - 317.2 to 112.5
     - 9.6 to 99.5
   * - ``llr_data[10]``
     - INVx1
     - 36.0, 36.4
     - BUFx4
     - 36.2
     - 106.3 to 31.5
     - 136.4 to 151.4
   * - ``llr_data[8]``
     - INVx1
     - 34.5, 35.2
     - BUFx4
     - 33.0
     - 102.6 to 29.3
     - 134.6 to 146.2
   * - ``llr_data[9]``
     - INVx1
     - 34.2, 34.7
     - BUFx4
     - 33.4
     - 101.4 to 29.5
     - 140.4 to 153.1
   * - ``llr_data[11]``
     - INVx1
     - 24.2, 24.3
     - BUFx4
     - 23.8
     - 78.0 to 23.7
     - 137.4 to 139.1
   * - ``ring_out_data[11]``
     - INVx1
     - 18.4, 19.2
     - BUFx4
     - 18.2
     - 65.8 to 20.2
     - 5,800.4 to 5,798.8
   * - ``ring_out_data[14]``
     - INVx1
     - 18.1, 19.0
     - BUFx4
     - 18.7
     - 60.2 to 20.4
     - 5,824.4 to 5,821.9
   * - ``ring_out_data[15]``
     - INVx1
     - 17.8, 18.2
     - BUFx4
     - 18.6
     - 59.0 to 20.3
     - 5,827.1 to 5,823.1
   * - ``ring_out_data[10]``
     - INVx1
     - 17.3, 18.0
     - BUFx4
     - 15.8
     - 58.1 to 18.7
     - 5,827.1 to 5,820.3
   * - ``ring_out_data[12]``
     - INVx1
     - 15.6, 16.0
     - BUFx4
     - 15.1
     - 60.4 to 18.5
     - 5,799.0 to 5,793.0
   * - 16 ``scan_out`` ports
     - BUFx4
     - 20.1 to 124.5, 20.3 to 126.6
     - BUFx4
     - 21.3 to 124.5
     - within 1.9 ps
     - within 1.4 ps
   * - 91 other ports
     - INVx1
     - 0.2 to 11.2, at most 11.6
     - INVx1
     - 0.2 to 11.0
     - within 4.4 ps
     - within 4.1 ps

The five ring outputs between 15 and 20 um lose 1.6 to 6.8 ps, which is the price of the margin
on ports with more than 5.7 ns of slack.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``scripts/check_layout.py`` with its SPEF, no sign-off report
     - rebuild of release 1.0, final
     - fails, 8 rows: ``desc_ready``, ``llr_data[8]`` to [11], the two ``clk_core`` goals, and the IR read-back, which needs a sign-off report
   * - ``scripts/check_layout.py``
     - rebuild of release 1.0, placed
     - fails on the same five ports (the clock rows mean nothing before the tree)
   * - ``scripts/check_layout.py``
     - ports-1, placed
     - 117 of 117 output ports pass
   * - ``make check-floorplan``
     - ports-1
     - 0 failed: pins, macros, all 16 chains, supplies
   * - ``make scan-shift-place``
     - ports-1
     - pass, 16 of 16 chains
   * - ``check_placement``
     - ports-1, placed
     - no violation, as in the flow's own detailed placement step
   * - ``make timing-place``
     - ports-1 and the rebuild
     - func setup -26.9 ps (TNS -51.0) against -23.9 ps (TNS -46.6), hold +10.6 against +10.6, no slew, capacitance or fanout violator in either

The check's failing rows on the rebuild's final database:

.. code-block:: text

   FAIL  desc_ready last driver    NOR2x1_ASAP7_75t_SL 112.1 um  x4 or <= 20 um  _134123_ to output1172, 109.4 um apart, 112.1 um routed
   FAIL  llr_data[10] last driver  INVx1_ASAP7_75t_R 36.4 um     x4 or <= 20 um  _070678_ to output1174, 36.0 um apart, 36.4 um routed
   FAIL  llr_data[11] last driver  INVx1_ASAP7_75t_R 24.3 um     x4 or <= 20 um  _070645_ to output1175, 24.2 um apart, 24.3 um routed
   FAIL  llr_data[8] last driver   INVx1_ASAP7_75t_R 35.2 um     x4 or <= 20 um  _070676_ to output1243, 34.5 um apart, 35.2 um routed
   FAIL  llr_data[9] last driver   INVx1_ASAP7_75t_R 34.7 um     x4 or <= 20 um  _070677_ to output1244, 34.5 um apart, 34.7 um routed

The placed setup misses are the same four ``u_llr_map`` multiplier paths in both databases, 1 to
3 ps apart, and no output port is among them. We read that as the legaliser's small changes
around the ten new cells. route-3 closes them in the tree step's repair and signs off at +9.8 ps.

Not run
-------

The clock tree, routing, the ECO stage and sign-off were not run on ports-1, so the rule has not
yet been seen to hold on a routed database of the new flow. The hand-off views in ``views/`` are
route-3's. The next final database will time ``desc_ready`` and the other nine ports through
their BUFx4, so sign-off's ``rebuilt`` comparison is expected to fail until ``make handoff``
writes the views again from that database. The sign-off slacks of the rebuild's final database
were not read.
