handoff-2: route-2's views within 3 ps of flat timing
=====================================================

handoff-2 wrote the hand-off views from route-2's final database (``6_final.odb`` and ``6_final.spef`` of run route-2, the database that sign-off passed) with ``make handoff``, and read them back with ``make handoff-readback``, both at one thread. The make was pointed at route-2's results through ``FLOW_BUILD``, with the results folder linked into the build folder as the ECO variant. ``make handoff`` took 12.0 minutes and the read-back 6.0 minutes. Every figure rests on the typical-only SRAM views.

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

The ``ring_`` groups have the same cause. The ``clk_ring`` pin on the north edge at (102.2, 132.7) um drives ``clkbuf_0_clk_ring`` at (51.2, 106.4) um over 6.9 fF of wire. With that wire counted, the mean clock arrival of the flat read-back at SS moves from 244.3 to 274.6 ps on ``clk_core`` and from 103.4 to 115.3 ps on ``clk_ring``. route-1's database was not read again, so we cannot say how long its port wires were. Its ``clk_core`` groups agreeing within 2.7 ps suggests a short one.

The models never carried a clock driver. The model SDC of route-2 has no ``set_driving_cell`` on either clock pin, and the clock tree paths of the models are the same before and after this run to the last digit.

Fixes
-----

``flow/readback.tcl`` now times the block's netlist with its SPEF as the top for the flat reference. The small top only passes each pin to a port of the same name, so nothing else changes, and every port net keeps its wire. The model side still uses the small top with the abstract.

With the reference mended, the inputs still showed the model about 2 ps pessimistic for setup and optimistic for hold (``rx_`` setup -1.88 ps, ``desc_`` hold +3.02 ps at SS, the one row over the bound). ``write_timing_model`` counts the delay of an input's driving cell into each setup and hold arc, and the top then counts its own driver into the model's pin again. ``flow/handoff.tcl`` now reads the slew that the ``BUFx2`` gives at each data input, removes the cell, and sets that slew as the pin's input transition before it writes the models:

::

    handoff: 143 inputs with their driving cell's slew and without its delay
    handoff: 564 setup and hold values with the block's derates
    handoff: 234 clock-to-output tables moved to the early arrival

The new models differ from route-2's first ones in exactly the 564 setup and hold values, in each of the four files. The ``rx_start`` setup arc at SS moved from -122.40 to -124.28 ps.

Read-back figures
-----------------

Slack in ps at the worst path of each group. Before is route-2's first views with the old read-back, the middle column is the same views against the mended flat reference, and after is the new views with the new read-back (``build/handoff/readback/report.txt``). A positive difference is slack that the model shows and the netlist does not.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Flat before
     - Model before
     - Difference before
     - Difference, mended flat only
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
     - 59.71
     - 60.89
     - +1.18
   * - SS
     - ``desc_``
     - setup
     - 45.57
     - 12.55
     - -33.02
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
     - 56.60
     - 58.36
     - +1.76
   * - SS
     - ``llr_``
     - setup
     - 97.85
     - 64.98
     - -32.87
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
     - 131.30
     - 132.03
     - +0.73
   * - SS
     - ``ring_``
     - setup
     - 5281.30
     - 5289.45
     - +8.15
     - -1.98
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
     - 60.16
     - 61.31
     - +1.15
   * - FF
     - ``rx_``
     - setup
     - 447.49
     - 470.57
     - +23.08
     - -1.11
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
     - 22.67
     - 23.18
     - +0.51
   * - FF
     - ``desc_``
     - setup
     - 241.96
     - 213.41
     - -28.55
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
     - 26.55
     - 26.95
     - +0.40
   * - FF
     - ``llr_``
     - setup
     - 198.65
     - 170.18
     - -28.47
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
     - 46.01
     - 46.38
     - +0.37
   * - FF
     - ``ring_``
     - setup
     - 5596.81
     - 5605.87
     - +9.06
     - -1.07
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
     - 23.02
     - 23.83
     - +0.81

``make handoff-readback`` ended with ``handoff: read-back within 3 ps``, and the pin order passed (``PASS build/handoff/gusset_llr.lef follows the pin tables of doc/integration.rst``). The largest difference is +1.76 ps, ``desc_`` hold at SS. Every input hold row is left 0.4 to 1.8 ps optimistic on the model. We have not separated the causes. The 1,001 conditional SDF entries that OpenSTA cannot read back (``STA-0191``) keep underated delays in the derated model, and the top's driver sees the pin's capacitance as one lump where the netlist has a wire. On the small test block, which has no such gates, the hold rows came out 0.2 to 0.9 ps optimistic.

Test
----

``tests/test_handoff.py`` builds a small block with route-2's port names, a 15 fF wire from ``clk_core`` to a ``BUFx24`` trunk and a 7 fF wire on ``clk_ring``, runs ``flow/handoff.tcl`` for its views and both models, and ``flow/readback.tcl`` at SS and FF. Its 20 rows read back within 0.86 ps. A model written with the clock pins' ``BUFx2`` kept fails 20 of 20 rows by 5.6 to 22.7 ps. Run once each against the previous scripts, the test failed: the old read-back gave the ``clk_core`` shift (``rx_`` setup +9.42 ps, ``desc_`` setup -16.00 ps at SS), and the old models, with the test's check of the new log line left out, gave ``rx_`` setup -3.45 ps.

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

The read-back compares the worst path of each port group, not each arc of the model. The flat reference is timed in OpenSTA (``sta``) on the block alone, not by sign-off. The FF corner of the clock pin slew, the models of modes ``shift`` and ``mbist`` (there are none), the GDS, and the LEF beyond its pin order were not checked. The mean clock arrivals of route-1 in the integration notes' Clocks section came from the old flat read-back, without the pin wires, and were not measured again. The run table in ``runs/`` does not list this run yet.
