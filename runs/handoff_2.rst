handoff-2: route-2's views within 3 ps of flat timing
=====================================================

handoff-2 wrote the hand-off views from route-2's final database (``6_final.odb`` and ``6_final.spef`` of run route-2, the database that sign-off passed) with ``make handoff``, and read them back with ``make handoff-readback``, both at one thread. The make was pointed at route-2's results through ``FLOW_BUILD``, with the results folder linked into the build folder as the ECO variant. The last ``make handoff`` took 11.7 minutes and its read-back 6.0 minutes. Every figure rests on the typical-only SRAM views.

At the start, route-2's views read back with every ``clk_core`` port group 23 to 33 ps away from flat timing, as if the model's clock were 26 to 30 ps later than the netlist's, and the ``ring_`` groups 8 to 11 ps away (run handoff-1). Both came from the flat reference, not from the models.

Cause: the flat reference lost the port wires
---------------------------------------------

In route-2 the ``clk_core`` pin sits on the west edge at (0, 66) um and drives ``clk_core_trunk``, a ``BUFx24`` at (106, 66) um. That net has 15.3 fF of wire. In the block, which is how ``write_timing_model`` sees it, the edge takes 14.9 ps to reach the trunk buffer and arrives there with a 50 ps slew, so the buffer itself takes 35.2 ps. The early capture clock of ``u_ffe.start_q`` at SS, with the block's derates:

::

    17.023    0.000    0.000  964.500 ^ clk_core (in)
             49.876   14.948  979.448 ^ clk_core_trunk/A (BUFx24_ASAP7_75t_L)
    26.180   22.010   35.192 1014.640 ^ clk_core_trunk/Y (BUFx24_ASAP7_75t_L)
             16.359    0.736 1233.264 ^ u_ffe.start_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The flat read-back put the netlist under the small top and read the SPEF with ``read_spef -path u_block``. Read that way, OpenSTA does not attach the parasitics of a net that reaches a pin of the block to the top's net, which is the one it times, so every net from a pin to its first or last cell had no wire at all. The same clock path there:

::

     0.00  964.50 ^ clk_core (in)
    22.34  986.84 ^ u_block/clk_core_trunk/Y (BUFx24_ASAP7_75t_L)
     0.74 1205.05 ^ u_block/u_ffe.start_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

That is 28.2 ps less clock latency than the block has. The model's setup arc from ``rx_start`` at SS (rise) is -142.36 ps in the model without derates and -122.40 ps in the derated one, which the hand-off model carries. The derated value equals the block's own path exactly: 121.95 ps of data (1.96 ps of it in the pin's driving cell), less 268.76 ps of early clock, plus 24.41 ps of setup time. The flat read-back, with 119.8 ps of data behind the pin and a 240.55 ps clock, expected about -96.3 ps.

A small netlist shows the loss directly. With a 15 fF port wire in front of a ``BUFx24``, ``report_net`` gives 15.000 fF of wire when the block is linked as the top and 0.000 fF when it is linked under a top with ``read_spef -path``.

The ``ring_`` groups have the same cause. The ``clk_ring`` pin on the north edge at (102.2, 132.7) um drives ``clkbuf_0_clk_ring`` at (51.2, 106.4) um over 6.9 fF of wire, and with the flat reference mended alone the ``ring_`` rows fell from +8.15 and -10.28 ps to -1.98 and +2.37 ps at SS. With that wire counted, the mean clock arrival of the flat read-back at SS moves from 244.3 to 274.6 ps on ``clk_core`` and from 103.4 to 115.3 ps on ``clk_ring``. route-1's database was not read again, so we cannot say how long its port wires were. Its ``clk_core`` groups agreeing within 2.7 ps suggests a short one.

The models never carried a clock driver. The model SDC of route-2 has no ``set_driving_cell`` on either clock pin, and the clock tree paths of the models are the same before and after this run to the last digit.

Fixes
-----

``flow/readback.tcl`` now times the block's netlist with its SPEF as the top for the flat reference. The small top only passes each pin to a port of the same name, so nothing else changes, and every port net keeps its wire. The model side still uses the small top with the abstract.

With the reference mended, the inputs still showed the model 1 to 2 ps pessimistic for setup and 1 to 3 ps optimistic for hold (``rx_`` setup -1.88 ps, ``desc_`` hold +3.02 ps at SS, the one row over the bound). ``write_timing_model`` counts the delay of an input's driving cell into each setup and hold arc, and the top then counts its own driver into the model's pin again. ``flow/handoff.tcl`` now reads the slew that the ``BUFx2`` gives at each data input, removes the cell, and sets that slew as the pin's input transition before it writes the models:

::

    handoff: 143 inputs with their driving cell's slew and without its delay

That brought every row within 1.8 ps, and left the input hold rows 0.4 to 1.8 ps optimistic. On the ``rx_start`` hold path at SS the block needs a hold arc of 310.97 ps of late clock, less 107.27 ps of early data, plus 4.41 ps of hold time, which is 208.11 ps, and the model gave 207.25 ps. Most of the difference, 0.81 ps, lay in the hold time. ``write_sdf`` writes the hold check of ``u_ffe.start_q`` as ``(HOLD (negedge D) (posedge CLK) (4.4124::3.6025))``, and the session that reads the derated SDF back timed the check with 3.60 ps, the max field. ``flow/handoff.tcl`` now leaves the SDF's timing checks out of the derated copy, so that they come from the Liberty tables with the session's own slews, as in the block:

::

    handoff: 9137 cells' timing checks left to the Liberty tables

The final models differ from route-2's first ones in exactly the 564 setup and hold values, in each of the four files. At SS the ``rx_start`` setup arc (rise) moved from -122.40 to -124.28 ps and the hold arc (fall) from 206.11 to 208.06 ps.

Read-back figures
-----------------

Slack in ps at the worst path of each group. Before is route-2's first views with the old read-back. The three differences after it are the first views against the mended flat reference, the views with the driver fix, and the final views, whose slack is given in the last three columns (``build/handoff/readback/report.txt``). A positive difference is slack that the model shows and the netlist does not.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Flat before
     - Model before
     - Difference before
     - Difference, flat mended
     - Difference, driver fix
     - Flat after
     - Model after
     - Difference after
   * - SS
     - ``rx_``
     - setup
     - 319.92
     - 345.48
     - +25.56
     - -1.88
     - -0.04
     - 317.03
     - 316.99
     - -0.04
   * - SS
     - ``rx_``
     - hold
     - 61.56
     - 31.69
     - -29.87
     - +2.32
     - +1.18
     - 59.71
     - 60.08
     - +0.37
   * - SS
     - ``desc_``
     - setup
     - 45.57
     - 12.55
     - -33.02
     - +0.27
     - +0.27
     - 42.61
     - 42.88
     - +0.27
   * - SS
     - ``desc_``
     - hold
     - 58.35
     - 29.29
     - -29.06
     - +3.02
     - +1.76
     - 56.60
     - 56.95
     - +0.35
   * - SS
     - ``llr_``
     - setup
     - 97.85
     - 64.98
     - -32.87
     - +0.17
     - +0.17
     - 95.14
     - 95.31
     - +0.17
   * - SS
     - ``llr_``
     - hold
     - 84.77
     - 113.24
     - +28.47
     - -0.16
     - -0.16
     - 83.07
     - 82.91
     - -0.16
   * - SS
     - ``dec_``
     - setup
     - 81.39
     - 107.56
     - +26.17
     - -1.64
     - -0.02
     - 78.87
     - 78.85
     - -0.02
   * - SS
     - ``dec_``
     - hold
     - 133.20
     - 102.81
     - -30.39
     - +1.84
     - +0.73
     - 131.30
     - 131.67
     - +0.37
   * - SS
     - ``ring_``
     - setup
     - 5281.30
     - 5289.45
     - +8.15
     - -1.98
     - -0.02
     - 5279.57
     - 5279.55
     - -0.02
   * - SS
     - ``ring_``
     - hold
     - 60.94
     - 50.66
     - -10.28
     - +2.37
     - +1.15
     - 60.16
     - 60.52
     - +0.36
   * - FF
     - ``rx_``
     - setup
     - 447.49
     - 470.57
     - +23.08
     - -1.11
     - -0.05
     - 445.26
     - 445.21
     - -0.05
   * - FF
     - ``rx_``
     - hold
     - 24.37
     - -2.54
     - -26.91
     - +1.21
     - +0.51
     - 22.67
     - 22.87
     - +0.20
   * - FF
     - ``desc_``
     - setup
     - 241.96
     - 213.41
     - -28.55
     - +0.26
     - +0.26
     - 239.58
     - 239.84
     - +0.26
   * - FF
     - ``desc_``
     - hold
     - 28.26
     - 1.21
     - -27.05
     - +1.08
     - +0.40
     - 26.55
     - 26.76
     - +0.21
   * - FF
     - ``llr_``
     - setup
     - 198.65
     - 170.18
     - -28.47
     - +0.17
     - +0.17
     - 196.43
     - 196.60
     - +0.17
   * - FF
     - ``llr_``
     - hold
     - 42.75
     - 67.60
     - +24.85
     - -0.19
     - -0.19
     - 41.37
     - 41.18
     - -0.19
   * - FF
     - ``dec_``
     - setup
     - 200.67
     - 224.05
     - +23.38
     - -1.01
     - -0.03
     - 198.64
     - 198.61
     - -0.03
   * - FF
     - ``dec_``
     - hold
     - 47.73
     - 20.65
     - -27.08
     - +1.06
     - +0.37
     - 46.01
     - 46.21
     - +0.20
   * - FF
     - ``ring_``
     - setup
     - 5596.81
     - 5605.87
     - +9.06
     - -1.07
     - -0.02
     - 5595.50
     - 5595.48
     - -0.02
   * - FF
     - ``ring_``
     - hold
     - 23.81
     - 13.11
     - -10.70
     - +1.54
     - +0.81
     - 23.02
     - 23.22
     - +0.20

``make handoff-readback`` ended with ``handoff: read-back within 3 ps``, and the pin order passed (``PASS build/handoff/gusset_llr.lef follows the pin tables of doc/integration.rst``). The largest difference is +0.37 ps, on the input hold rows at SS. What remains matches the top's own driver. At the small top, the ``BUFx2`` on ``rx_start`` drives the model's pin as one lump of capacitance and takes 1.51 ps early and 1.91 ps late, where in the netlist it drives the pin's wire and takes 1.19 ps and 1.95 ps. That is +0.32 ps of hold and -0.04 ps of setup. With the hold arc 0.05 ps short of the block's (208.06 against 208.11 ps), it gives the +0.37 ps and -0.04 ps of the ``rx_`` rows at SS.

OpenSTA still does not read back 1,001 conditional entries of its own SDF at SS (``STA-0191``), mostly on ``MAJx2``, ``AO32x1``, ``OA21x2`` and ``AO21x1``. A single ``AO221x1_ASAP7_75t_R`` shows it. ``write_sdf`` writes nine conditional ``C`` to ``Y`` paths, and ``read_sdf`` does not find three of them, each with ``~B1 & B2`` in its condition, although the Liberty file has each of these conditions as an ``sdf_cond``. We did not trace the cause. Those arcs keep delays without derates in the second model, but the read-back shows no effect on the port groups beyond the 0.37 ps above.

Test
----

``tests/test_handoff.py`` builds a small block with route-2's port names, a 15 fF wire from ``clk_core`` to a ``BUFx24`` trunk and a 7 fF wire on ``clk_ring``, runs ``flow/handoff.tcl`` for its views and both models, and ``flow/readback.tcl`` at SS and FF. Its 20 rows read back within 0.37 ps. A model written with the clock pins' ``BUFx2`` kept fails 20 of 20 rows by 5.6 to 22.7 ps. Run once each against the previous scripts, the test failed: the old read-back gave the ``clk_core`` shift (``rx_`` setup +9.42 ps, ``desc_`` setup -16.00 ps at SS), and the models of route-2's first script, with the test's check of the new log lines left out, gave ``rx_`` setup -3.45 ps. The test was not run against the script between the driver fix and the timing check fix.

Clock pin slew
--------------

The models assume an ideal edge at ``clk_core`` and ``clk_ring``, and their arcs are scalar, so they cannot follow the slew with which a top's tree reaches the pins. We timed route-2's block at SS, with the derates set to 1, with an input transition on both clock pins, and read the clock arrival at one register of each tree, the early one of a setup check on ``clk_core`` and the late one of a hold check on ``clk_ring``:

.. list-table::
   :header-rows: 1

   * - Slew at the pin (ps)
     - ``u_ffe.start_q`` on ``clk_core`` (ps)
     - ``u_ring_node.u_hop.expect_data`` on ``clk_ring`` (ps)
   * - 0
     - 282.91
     - 113.29
   * - 20
     - 287.34
     - 119.10
   * - 40
     - 291.00
     - 123.38
   * - 60
     - 293.99
     - 127.60

So a top whose edge reaches ``clk_core`` with a 40 ps slew sees the block's registers about 8 ps later than the model gives, and 10 ps on ``clk_ring``. The integration notes state this allowance.

Not checked
-----------

The read-back compares the worst path of each port group, not each arc of the model. The flat reference is timed in OpenSTA (``sta``) on the block alone, not by sign-off. The cause of the unread conditional SDF entries was not traced. The FF corner of the clock pin slew, the models of modes ``shift`` and ``mbist`` (there are none), the GDS, and the LEF beyond its pin order were not checked. route-1's views were not written or read back again with the new scripts, and the mean clock arrivals of route-1 in the integration notes' Clocks section, which came from the old flat read-back without the pin wires, were not measured again. The views are not committed, and the run table in ``runs/`` does not list this run yet.
