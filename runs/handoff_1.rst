handoff-1: route-1's views read back at a top level
===================================================

handoff-1 wrote the hand-off views again from route-1's final database (``6_final.odb`` with its SPEF, commit c4a21bf) with ``make handoff``, and read them back with ``make handoff-readback``. The read-back puts the LEF abstract in a small top, links it with the Liberty model of each corner, and compares the worst setup and hold slack of each port group with the same top timed flat from the netlist and SPEF, against the same port constraints. The views themselves are not committed, because the release database is not built yet. Every figure here rests on the typical-only SRAM views.

Driving cell on the clock pins
------------------------------

``write_timing_model`` counts an input's driving cell into every arc from that input, and the block constraints put a ``BUFx2`` on every input, clocks included. route-1's hand-off script had removed the clock pins' driver by calling OpenSTA's driving-cell setter with no cell. The models are now written from ``gusset_llr_func.sdc`` with the two ``set_driving_cell`` lines of ``clk_core`` and ``clk_ring`` taken out, which ``scripts/handoff.sh`` checks by count. The first model written this way equals route-1's slow model in every value but one, which differs by 0.06 fs, so route-1's models did not carry the driver, and no figure below moves for this.

Derates missing from the models
-------------------------------

Read back as route-1 wrote them, with the top's own 5% derate on the model instance as the integration notes then asked, the model showed 15 to 45 ps more slack than the netlist on every input check:

::

    slow    rx_    setup  300.89   327.44    +26.55         FAIL
    slow    dec_   hold   125.70   156.07    +30.37         FAIL
    slow    ring_  setup  5285.19  5330.66   +45.47         FAIL

On a two-flop netlist ``write_timing_model`` gave the same arcs with and without ``set_timing_derate``, and with and without clock uncertainty, so the models carry neither. A derate at the top scales a clock-to-output arc correctly, because the whole path is late or early together, but a setup arc takes its data late and its clock early, and no factor on the arc gives that. The model session now writes a second model from an SDF of the block in which each early delay is derated by 0.95 and each late one by 1.05 (0.90 and 1.10 on the SRAMs), and takes its 564 setup and hold values into the first:

::

    handoff: 564 setup and hold values with the block's derates

On the two-flop netlist this brought the input checks to within 0.5 ps of flat timing. On route-1 it brought every ``rx_``, ``desc_`` and ``dec_`` input within 2.7 ps at both corners. A first version of the script left out every ``COND`` entry of the SDF, so those arcs kept underated delays, and the ``desc_`` hold row then stayed at +7.5 ps at SS. With them read, as now, it is +2.6 ps.

Early clock-to-output
---------------------

With the checks mended, the ``llr_`` outputs still showed 17.4 ps more hold slack on the model than flat at SS, and 9.7 ps at FF. ``write_timing_model`` fills each clock-to-output table from the late path, and the early path is faster than 0.95 of it, because early and late slews differ along the clock tree. On the flat path to ``llr_valid`` at SS, ``clkbuf_1_1_0`` gives 46.5 ps early against 52.8 ps late, a ratio of 0.88 where the derates alone give 0.90, and the early arrival at the pin, 477.9 ps with derates, is about 503 ps without them, against 521.8 ps in the late table at 4 fF.

We first took the clock-to-output arcs from derated SDFs, with an early model beside the late one. Those arcs came out 9 to 14 ps too long (``llr_`` setup -9.2 ps, hold +12.7 ps at SS), although the same annotated delays timed ``llr_valid`` at 548.0 ps late in OpenROAD, against 548.9 ps flat. The excess arises inside ``write_timing_model`` when it times the output stage at each load of its table, and we did not find its cause. So each corner now has an early model (``gusset_llr_slow_early.lib``, ``gusset_llr_fast_early.lib``) that equals the late one except that each clock-to-output table is moved by a constant, so that at the port's 4 fF it gives the early arrival of the netlist without derates, measured in the same session. The top reads it with ``read_liberty -min``, and its own 0.95 derate applies to it.

Read-back figures
-----------------

Slack in ps, model against flat (``build/handoff/readback/report.txt``). Before is route-1's views as they were written, after is handoff-1. A positive difference is slack that the model shows and the netlist does not. The bound of ``make handoff-readback`` is 3 ps, a third of the flow's 10 ps hold margin, so that a top that closes hold on the model keeps most of that margin on the netlist.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Flat
     - Model before
     - Difference before
     - Model after
     - Difference after
   * - SS
     - ``rx_``
     - setup
     - 300.89
     - 327.44
     - +26.55
     - 299.16
     - -1.73
   * - SS
     - ``rx_``
     - hold
     - 107.61
     - 135.66
     - +28.05
     - 109.46
     - +1.85
   * - SS
     - ``desc_``
     - setup
     - 37.33
     - 36.55
     - -0.78
     - 36.55
     - -0.78
   * - SS
     - ``desc_``
     - hold
     - 78.26
     - 105.51
     - +27.25
     - 80.90
     - +2.64
   * - SS
     - ``llr_``
     - setup
     - 85.03
     - 84.15
     - -0.88
     - 84.15
     - -0.88
   * - SS
     - ``llr_``
     - hold
     - 82.24
     - 99.68
     - +17.44
     - 82.79
     - +0.55
   * - SS
     - ``dec_``
     - setup
     - 74.71
     - 101.69
     - +26.98
     - 73.01
     - -1.70
   * - SS
     - ``dec_``
     - hold
     - 125.70
     - 156.07
     - +30.37
     - 127.48
     - +1.78
   * - SS
     - ``ring_``
     - setup
     - 5285.19
     - 5330.66
     - +45.47
     - 5293.40
     - +8.21
   * - SS
     - ``ring_``
     - hold
     - 59.76
     - 59.05
     - -0.71
     - 49.69
     - -10.07
   * - FF
     - ``rx_``
     - setup
     - 437.04
     - 452.41
     - +15.37
     - 436.19
     - -0.85
   * - FF
     - ``rx_``
     - hold
     - 34.99
     - 51.63
     - +16.64
     - 35.87
     - +0.88
   * - FF
     - ``desc_``
     - setup
     - 237.12
     - 236.46
     - -0.66
     - 236.46
     - -0.66
   * - FF
     - ``desc_``
     - hold
     - 27.99
     - 43.97
     - +15.98
     - 29.00
     - +1.01
   * - FF
     - ``llr_``
     - setup
     - 189.01
     - 188.27
     - -0.74
     - 188.27
     - -0.74
   * - FF
     - ``llr_``
     - hold
     - 41.03
     - 50.74
     - +9.71
     - 41.53
     - +0.50
   * - FF
     - ``dec_``
     - setup
     - 196.21
     - 211.85
     - +15.64
     - 195.34
     - -0.87
   * - FF
     - ``dec_``
     - hold
     - 43.20
     - 60.58
     - +17.38
     - 43.98
     - +0.78
   * - FF
     - ``ring_``
     - setup
     - 5608.47
     - 5638.29
     - +29.82
     - 5617.70
     - +9.23
   * - FF
     - ``ring_``
     - hold
     - 26.53
     - 21.73
     - -4.80
     - 15.57
     - -10.96

``make handoff`` wrote the eleven views in 10 min 22 s on 2 threads, and the read-back took 4 min 47 s. The ``desc_`` and ``llr_`` setup rows and the ``llr_`` hold rows are the outputs ``desc_ready`` and ``llr_data``, and the ``ring_`` rows and the ``desc_`` hold row are inputs. The flat mean clock arrival that the port budgets count from was 352.4 ps on ``clk_core`` and 102.4 ps on ``clk_ring`` at SS, and 218.3 ps and 64.4 ps at FF.

What is still open
------------------

``make handoff-readback`` fails on 4 of its 20 rows, and these stay listed until they are mended:

* ``ring_`` setup, +8.2 ps and +9.2 ps, and ``ring_`` hold, -10.1 ps and -11.0 ps. Before the derated arcs the hold row was within 0.7 ps at SS although the model then carried no derates, so the model's own hold arc for ``ring_in_data`` looks pessimistic already. Not yet traced.
* OpenSTA cannot read back 1,001 of the 399,554 conditional (``COND``) entries of its own SDF at SS (``STA-0191``, mostly ``OA222``, ``OA21``, ``MAJ`` and ``OA211``), so those arcs keep underated delays in the setup and hold arcs. We have not measured how much of the remaining differences they cause.

Not checked here: the models of modes ``shift`` and ``mbist`` (there are none), the GDS, the SDC of modes ``shift`` and ``mbist`` at a top, and the LEF beyond its pin order and its use in linking the top. The flat reference is timed in OpenSTA (``sta``) with the netlist under the top and its SPEF read with ``-path``, and it is not the sign-off's own timing. The pin order of the LEF passed against the integration notes.

Read-back on route-2
--------------------

``scripts/handoff.sh`` (3 threads) wrote the views from route-2's finished database, the one
sign-off passed, and ``make handoff-readback``'s two steps then ran on them. The LEF follows the
pin tables (``PASS build/handoff/gusset_llr.lef follows the pin tables of doc/integration.rst``),
but the models no longer agree with flat timing:

.. list-table:: route-2, model slack minus flat slack (ps)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``rx_``
     - +25.6
     - -29.9
     - +23.1
     - -26.9
   * - ``desc_``
     - -33.0
     - -29.1
     - -28.6
     - -27.1
   * - ``llr_``
     - -32.9
     - +28.5
     - -28.5
     - +24.9
   * - ``dec_``
     - +26.2
     - -30.4
     - +23.4
     - -27.1
   * - ``ring_``
     - +8.2
     - -10.3
     - +9.1
     - -10.7

On ``clk_core`` every input gains about 25 ps of setup and loses as much hold on the model,
and every output the reverse, which is what a shift of the whole clock of 25 to 33 ps between
the model and the flat netlist gives. On route-1's views these groups agreed within 2.7 ps.
The likely place is the clock latency that the models count from: route-2's tree hangs the
histogram and estimator gates 30 ps ahead of the ungated flops, and the port budgets count
from the mean arrival at all registers. This was not traced before the end of the session, so
the views of route-2 are not fit for a top yet, and ``make handoff-readback`` fails on them as
it should.
