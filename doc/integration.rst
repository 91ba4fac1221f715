Gusset-LLR integration notes
============================

Gusset-LLR is delivered as one flat hard block, ``gusset_llr``, in ASAP7. The OLT receiver places 16 of them, one per PON port, each in the west-to-east datapath between the deserializer and the LDPC decoder. The die is 211.248 x 132.84 um, signals are routed on M2 to M7 inside it, and M8 and M9 carry its power mesh. Everything an integrator needs to place, connect and time the block is in the hand-off views below. What the block does at its ports is in the interface document, and the physical design is in the design plan.

Views
-----

``make handoff`` builds the views from the finished flow into ``build/handoff``. It runs ``scripts/handoff.sh``, which loads the final database in one OpenROAD session per corner and per mode (``flow/handoff.tcl``), and writes ``manifest.txt`` with the SHA-256 of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gusset_llr.gds``
     - Layout of the block, with empty SRAM cells (see Estimates).
   * - ``gusset_llr.lef``
     - Abstract with pins and obstructions. Every layer that the block uses, M1 to M9 included, is an obstruction over the whole outline, so the top level routes nothing across the block.
   * - ``gusset_llr.v``
     - Netlist after routing, without fill, tap and decap cells.
   * - ``gusset_llr.spef``
     - Parasitics extracted from the routed block.
   * - ``gusset_llr_slow.lib``
     - Timing model in mode ``func`` at SS (0.63 V, 100 C), with the extracted parasitics.
   * - ``gusset_llr_fast.lib``
     - Timing model in mode ``func`` at FF.
   * - ``gusset_llr_func.sdc``, ``gusset_llr_shift.sdc``, ``gusset_llr_mbist.sdc``
     - Block constraints of each mode, as read on the final database.

Each timing model is written in a session of its own corner, because with several corners loaded the fast model would take the slow clock-to-output. OpenROAD writes the models without the derates of the constraints, so the top level must apply its own OCV to the model cell. Inside the block, sign-off derates cells and nets by 5% and the SRAM arcs by 10%. The models cover mode ``func`` only. Modes ``shift`` and ``mbist`` are timed on the netlist with the SPEF and the constraints of that mode.

The project's constraints count the port budgets from the mean clock arrival of the built tree, which is computed when the SDC is read. The hand-off SDC is written out after that step, so every port budget is a plain number, given against the register nearest the mean arrival as ``-reference_pin``, and it reads without the project's sign-off scripts.

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the north and south edges. The tables list each edge in placement order, bus bits from bit 0 upwards. The west and east edges run from south to north, and the north and south edges from west to east. Exact positions are in the LEF.

.. list-table:: West edge (M4), south to north
   :header-rows: 1
   :widths: 10 40 50

   * - Order
     - Ports
     - Note
   * - 1
     - ``rx_sample[0]`` to ``rx_sample[35]``
     - Lanes 0 to 5
   * - 2
     - ``clk_core``
     - At mid-height
   * - 3
     - ``rx_start``
     -
   * - 4
     - ``rx_sample[36]`` to ``rx_sample[71]``
     - Lanes 6 to 11

.. list-table:: East edge (M4), south to north
   :header-rows: 1
   :widths: 10 40 50

   * - Order
     - Ports
     - Note
   * - 1
     - ``llr_data[0]`` to ``llr_data[71]``
     - Lanes 0 to 11, in the band between symbol buffer banks 3 and 1
   * - 2
     - ``llr_valid``, ``llr_first_burst``, ``llr_first_cw``
     -
   * - 3
     - ``llr_onu_id[0]`` to ``llr_onu_id[7]``
     -
   * - 4
     - ``dec_cw_strobe``
     -

.. list-table:: South edge (M5), west to east
   :header-rows: 1
   :widths: 10 40 50

   * - Order
     - Ports
     - Note
   * - 1
     - ``desc_valid``
     - Under the burst sequencer, in the west region
   * - 2
     - ``desc_data[0]`` to ``desc_data[31]``
     -
   * - 3
     - ``desc_ready``
     -

.. list-table:: North edge (M5), west to east
   :header-rows: 1
   :widths: 10 40 50

   * - Order
     - Ports
     - Note
   * - 1
     - ``scan_in[0]`` to ``scan_in[15]``
     - Over the middle region, in the gaps between the north histogram macros
   * - 2
     - ``scan_en``, ``rst_core_n``
     -
   * - 3
     - ``ring_in_valid``
     -
   * - 4
     - ``ring_in_data[0]`` to ``ring_in_data[15]``
     -
   * - 5
     - ``clk_ring``, ``rst_ring_n``
     -
   * - 6
     - ``ring_out_data[0]`` to ``ring_out_data[15]``
     -
   * - 7
     - ``ring_out_valid``
     -
   * - 8
     - ``scan_out[0]`` to ``scan_out[15]``
     -

Clocks
------

``clk_core`` (964.5 ps) enters at mid-height on the west edge and ``clk_ring`` (10 ns) on the north edge. The two clocks are asynchronous to each other. In mode ``shift`` both run at 5 ns.

Each clock drives its own tree inside the block, built from the pin. The timing model gives the insertion delay of each tree as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the top-level tree must be balanced against that insertion. The deserializer and the decoder see the block's registers at the pin arrival plus this insertion. The measured insertion and skew are recorded with the final run in the run table in ``runs/``. Our goals for them are 300 ps and 40 ps at SS.

Every port budget counts from the mean clock arrival at the block's registers, not from the pin. Once the top-level tree is balanced against the insertion, those registers see the same edge as the registers outside, and the budgets count from that edge. They are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``rx_sample``, ``rx_start``
     - ``clk_core``
     - input delay 385 ps
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk_core``
     - input and output delay 480 ps
   * - ``llr_`` outputs
     - ``clk_core``
     - output delay 627 ps
   * - ``dec_cw_strobe``
     - ``clk_core``
     - input delay 627 ps
   * - ``ring_`` ports
     - ``clk_ring``
     - input and output delay 4 ns
   * - ``scan_in``, ``scan_out``
     - chains 0 to 14 ``clk_core``, chain 15 ``clk_ring``
     - 40% of the period of the mode

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to see 4 fF. The minimum delay on every port is 0.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, one per clock domain. Each feeds a two-flop synchronizer in its own domain, and the domain is then reset synchronously, so its clock must run while the reset is low. A reset takes effect at the third rising edge at which the pin is sampled low and ends at the third rising edge at which it is sampled high. The constraints bound each reset pin to one period of its clock, with no hold check.

At power-up both resets must be applied once. After a core reset the block clears its histograms and invalidates its seed words before ``desc_ready`` rises, which takes at least 256 core cycles, and it ignores ``rx_start`` until then. A core reset alone leaves the ring forwarding, because the 16 instances share one ring, and a ring reset alone leaves traffic running on the last configuration. The interface document gives the full behaviour of each reset in its section Resets.

``scan_en`` must be held low in functional use. It is also the test enable of every clock gate.

Power
-----

The block is fed at bumps over its M9 straps. VDD and VSS each sit on a 40 um grid, VSS at the die origin and VDD offset by 20 um in x and y, each under a 16 um pad. The power pins in the LEF are the M9 straps of each net, at an 8 um pitch, and the bumps land on them.

The static IR drop limit of the specification is 2% per rail, measured inside the block from its bump feed points with each SRAM at 4 mW. In the chip the drops of the levels add, so the limit is shared out between them. The chip's own drop, from its supply to the block's bumps, must fit in the chip's budget less the block's 2%.

Estimates
---------

The 17 SRAM macros (``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64``) have typical-only Liberty views and no GDS. The constraints derate their arcs by 10% instead of 5%, and every timing figure and both timing models rest on these views, so they are estimates. The kit has no layout of the macros, so the GDS holds them as empty cells and a chip-level DRC or LVS cannot check them, and the abstract LEF blocks their area like the rest of the block.
