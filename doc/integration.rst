Gusset-LLR integration notes
============================

Gusset-LLR is delivered as one flat hard block, ``gusset_llr``, in ASAP7. The OLT receiver places 16 of them, one per PON port, each in the west-to-east datapath between the deserializer and the LDPC decoder. The die is 211.248 x 132.84 um, signals are routed on M2 to M7 inside it, and M8 and M9 carry its power mesh. Everything an integrator needs to place, connect and time the block is in the hand-off views below. What the block does at its ports is in the interface document, and the physical design is in the design plan.

Figures marked route-8 come from the run of release 1.2's flow on the frozen RTL to GDS (run route-8, in the record route-7 in ``runs/``), whose database the views of release 1.2 are written from.

Release 1.3 adds the read-only ring register ``LLR_CLIPPED`` at 0x28, the count of payload words sent with at least one clipped LLR (interface document, Ring registers). It is an ECO on release 1.2's routed database: ports, pin order, outline, macro places and every cell of release 1.2 stay where they were, and 350 cells are added. Its views are in ``views/1.3`` and those of release 1.2 in ``views/1.2``. For an integrator the changes are the new register, three longer scan chains (see Test) and the clock and port timing figures of the ECO's database, which the sections below give for both releases.

Release 1.4 holds ``desc_ready`` low at the edge at which a core reset takes effect (interface document, Resets). It is an ECO on release 1.3's routed database that adds three cells in front of the ``desc_ready`` port buffer and beside the reset synchronizer and moves nothing, so its LEF equals release 1.3's. Its views are in ``views/1.4``. The hand-off constraints of mode ``mbist`` no longer hold the BIST select register by case analysis, so a top that times the block flat in that mode sees the select's paths. For an integrator the only other change is in the timing models.

Views
-----

``make handoff`` builds the views from the finished flow into ``build/handoff``. It runs ``scripts/handoff.sh``, which loads the final database in one OpenROAD session per mode and per corner (``flow/handoff.tcl``), and writes ``manifest.txt`` with the SHA-256 of every file. The LEF and the Liberty files begin with a comment line that names ``make handoff`` as their source.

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
   * - ``gusset_llr_slow.lib``, ``gusset_llr_slow_early.lib``
     - Timing model in mode ``func`` at SS (0.63 V, 100 C), with the extracted parasitics, for late and for early paths.
   * - ``gusset_llr_fast.lib``, ``gusset_llr_fast_early.lib``
     - Timing model in mode ``func`` at FF, for late and for early paths.
   * - ``gusset_llr_func.sdc``, ``gusset_llr_shift.sdc``, ``gusset_llr_mbist.sdc``
     - Block constraints of each mode, as read on the final database.

The constraints count the port budgets from the mean clock arrival of the built tree, which is computed when the SDC is read. The hand-off SDC is written out after that step, so every port budget is a plain number, given against the register nearest the mean arrival as ``-reference_pin``, and it reads without the project's sign-off scripts.

Timing models
~~~~~~~~~~~~~

The models cover mode ``func`` only. Modes ``shift`` and ``mbist`` are timed on the netlist with the SPEF and the constraints of that mode.

Each model is written in an OpenROAD session with one corner loaded, because with several corners loaded the fast model would take the slow clock-to-output. The session reads ``gusset_llr_func.sdc`` without the driving cells of ``clk_core`` and ``clk_ring``. ``write_timing_model`` counts an input's driving cell into every arc from that input, so the ``BUFx2`` that the block constraints assume on a clock pin would otherwise add its delay to every check and clock-to-output arc, although the top-level tree drives that pin. For the same reason each data input loses its ``BUFx2`` in that session and gets, as its input transition, the slew that the ``BUFx2`` gives at the pin. The setup and hold arcs therefore assume that slew and start at the pin, and the top counts the delay of its own driver into the pin's capacitance.

``write_timing_model`` leaves out the derates of the constraints. For a clock-to-output arc the top can put them back, because the whole path is late in a setup check and early in a hold check, so the top's own 5% derate on the model instance scales it the way the block's derates do. A setup arc, however, takes its data path late and its clock path early, and a hold arc the reverse, so no derate on the arc can stand in for the block's. We therefore take the setup and hold arcs from a second model, written in the same session from delays that carry the block's derates: the session writes an SDF of the block, derates each early delay by 0.95 and each late one by 1.05 (0.90 and 1.10 on the SRAMs), reads it back and writes that model. The SDF's timing checks are left out of that copy, so that setup and hold times come from the Liberty tables with the block's own slews, because OpenSTA reads a hold check back from the SDF with the wrong field of its triple. The delay arcs and the clock tree paths stay those of the first model. Clock uncertainty is not in the models either, and the top applies its own.

A Liberty arc has one delay table, and ``write_timing_model`` fills each clock-to-output table from the late path. The early path inside the block is faster than that by more than the derates, because early and late slews differ along the clock tree. In route-1, 0.95 of the late table left the hold slack of the ``llr_`` outputs 17.4 ps better than flat timing at SS. Each corner therefore has an early model as well, equal to the late one except that every clock-to-output table is moved by a constant, so that at the port's 4 fF it gives the early arrival of the netlist without derates. The two are read as a pair, and the top's own derates must reach the instance:

.. code-block:: tcl

   read_liberty -max gusset_llr_slow.lib
   read_liberty -min gusset_llr_slow_early.lib
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

In route-8 every port group reads back within 0.80 ps of flat timing at SS and FF. Every input hold row shows 0.18 to 0.80 ps more slack on the model than on the netlist, because the top's driver sees the model's pin as one lump of capacitance where the netlist has a wire, and the ``BUFx2`` then takes longer on the early side (in route-3, 1.51 against 1.19 ps on ``rx_start`` at SS). OpenSTA also does not read back about a thousand of the 400,000 conditional (``COND``) entries of its own SDF, on ``MAJ``, ``AO32``, ``OA21`` and similar gates, so those arcs keep their underated delays in the second model. The read-back shows no effect of them on the port groups. The early tables are exact only at 4 fF, because the shift is one constant per table.

The wire from each clock pin to the first buffer of its tree lies inside the block and is in the model. In route-8 ``clk_core_trunk`` and ``clk_core_macro_trunk`` stand 4 um from the ``clk_core`` pin on 0.5 fF of wire (in release 1.0 the trunk buffer stood 106 um away, on 15.3 fF), and in route-2 ``clkbuf_0_clk_ring`` stands 51 um across and 26 um down from the ``clk_ring`` pin on 6.9 fF. The clock tree paths and every arc from a clock pin assume an ideal edge at the pin, however, and the arcs are scalar, so they do not follow the slew of the top's tree. At SS a slew of 40 ps at the pin delays the block's registers by about 8 ps on ``clk_core`` and 10 ps on ``clk_ring`` (run handoff-2 gives 20 and 60 ps as well). A top must add that delay to the block's clock latency for the slew it builds. A later clock in the block costs hold slack on its inputs and setup slack on its outputs.

A top that is timed flat in OpenSTA with the block's SPEF read by ``read_spef -path`` loses the wire of every net that joins a pin of the block to its first or last cell, because OpenSTA does not attach that part of the net to the top's net. For route-2 that took 28 ps from the ``clk_core`` latency at SS, and the port groups then differed from the model by 23 to 33 ps. Such a top must annotate those nets itself, or be timed with the model.

``make handoff-readback`` checks the views at a top level. It places the abstract in a small top (``flow/readback.tcl``), links it with the model, and reports the worst setup and hold slack of each port group (``rx_``, ``desc_``, ``llr_``, ``dec_``, ``ring_``) at SS and FF. It then times the block's netlist with its SPEF as the top, flat, against the same port constraints, and fails when the two differ by more than 3 ps. The small top only passes each pin to a port of the same name, so the timing is that of the same top, and with the netlist as the top every port net keeps its wire. It also checks the pin order of the LEF against the tables below (``scripts/check_pin_order.py``). The figures of route-2 are in the run record handoff-2 in ``runs/``. The flat timing of run handoff-1 still lacked the pin wires, so the mean arrivals of route-1 under Clocks are low by the delay of those wires. In route-2 counting them moved the mean at SS from 244.3 to 274.6 ps on ``clk_core`` and from 103.4 to 115.3 ps on ``clk_ring``.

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

``clk_core`` (964.5 ps) enters at mid-height on the west edge and ``clk_ring`` (10 ns, 100 MHz) on the north edge. The two clocks are asynchronous to each other. In mode ``shift`` both run at 5 ns.

Each clock drives its own tree inside the block, built from the pin. The timing model gives the insertion of each tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin, without derates and without a driver on the pin:

.. list-table:: Clock insertion in the models of release 1.2 (route-8) and release 1.3 (clip-4) (rising edge, ps)
   :header-rows: 1

   * - Clock
     - Release
     - SS min
     - SS max
     - FF min
     - FF max
     - Mean arrival SS, FF
   * - ``clk_core``
     - 1.2
     - 151.3
     - 240.7
     - 102.1
     - 167.1
     - 216.5, 141.7
   * - ``clk_core``
     - 1.3
     - 151.4
     - 241.4
     - 102.1
     - 167.5
     - 216.8, 141.9
   * - ``clk_ring``
     - 1.2
     - 101.0
     - 119.4
     - 66.0
     - 81.5
     - 109.5, 73.6
   * - ``clk_ring``
     - 1.3
     - 101.0
     - 124.1
     - 66.0
     - 84.8
     - 110.3, 74.1

The last column is the mean arrival at the block's registers, from the flat timing of ``make handoff-readback`` on route-8, with no driver on the pin and with the wire from the pin to the first buffer. The port budgets below count from that mean, not from the pin. The top-level tree must therefore be balanced so that the registers outside see their edge when the block's registers do on average, which is the pin arrival plus the mean. For example, at SS the deserializer's registers must be clocked 216 ps after the edge reaches ``clk_core``, and at FF 142 ps after it. Release 1.1 needed 213 and 141 ps and release 1.0 275 and 175 ps, so a top built for an earlier release must be balanced again. The setup and hold arcs of the model include the latency of each register behind a port, so the spread between the minimum and the maximum needs no allowance of its own at the top. The minimum of ``clk_core`` is an SRAM clock pin: the tree sets each SRAM's clock 48 to 67 ps ahead of the mean register on purpose (see the plan, clock tree). The flat timing of route-1 lacked the pin wires, and its ``clk_ring`` mean then read below the model's minimum; with the wires it lies between minimum and maximum. The plan's goals for the insertion and the skew of ``clk_core`` are 300 ps and 40 ps at SS, as ``make layout-checks`` reads them on the extracted final database with the input's ``BUFx2`` on the pin and the OCV derates off, late rise for the latest register and early rise for the earliest. Route-8 meets the insertion at 264.8 ps and misses the skew at 53.6 ps (release 1.1: 274.1 and 64.0 ps, release 1.0: 370.6 and 77.5 ps). Release 1.3 moves the mean arrivals by under 1 ps, so a top balanced for release 1.2 needs no change. Its ``clk_core`` insertion and skew are 265.5 and 54.2 ps, and the ``clk_ring`` maximum grows by 4.6 ps at SS because the 16 new ring-side flops hang on the ring's leaves. In the flat timing of the read-back every port group of release 1.3 lies within 1.2 ps of release 1.2's slack, the ``ring_`` setup rows aside (13.7 ps less of more than 5 ns), and the models read back within 0.80 ps of it.

Port budgets
------------

Every port budget is the part of the period that the other side may use, counted from the shared edge. The block's constraints give each input a maximum and a minimum input delay and each output a maximum and a minimum output delay against that edge, and in route-8 the block met its own part at every corner with 30 ps setup and 8 ps hold uncertainty. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to see 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Modes ``func`` and ``mbist``
     - Mode ``shift``
   * - ``rx_sample``, ``rx_start``
     - ``clk_core``
     - input delay 385 ps
     - input delay 2 ns
   * - ``desc_valid``, ``desc_data``
     - ``clk_core``
     - input delay 480 ps
     - input delay 2 ns
   * - ``desc_ready``
     - ``clk_core``
     - output delay 480 ps
     - output delay 2 ns
   * - ``llr_`` outputs
     - ``clk_core``
     - output delay 627 ps
     - output delay 2 ns
   * - ``dec_cw_strobe``
     - ``clk_core``
     - input delay 627 ps
     - input delay 2 ns
   * - ``ring_`` ports
     - ``clk_ring``
     - input and output delay 4 ns
     - input and output delay 2 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``clk_core``
     - input and output delay 385.8 ps
     - input and output delay 2 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_ring``
     - input and output delay 4 ns
     - input and output delay 2 ns
   * - ``scan_en``
     - both
     - held at 0 (case analysis)
     - input delay 2 ns against each clock
   * - ``rst_core_n``, ``rst_ring_n``
     - own domain
     - at most one period of its clock, no hold check
     - the same

The minimum delay of every port is 0. For an input this means that the sending register's clock-to-output and the wire must together take at most the budget after the edge, and that the data must not change before the edge. For an output it means that the wire and the receiving register's setup time must fit in the budget, and that the receiver needs no hold time after the edge. For example, the deserializer gets 385 ps for ``rx_sample``, and the block keeps 964.5 - 385 - 30 = 549.5 ps for its own input path. The LDPC decoder gets 627 ps for the ``llr_`` outputs, so the block must deliver them within 964.5 - 627 - 30 = 307.5 ps of the edge.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, one per clock domain. Each feeds a two-flop synchronizer in its own domain, and the domain is then reset synchronously, so its clock must run while the reset is low. A reset takes effect at the third rising edge at which the pin is sampled low and ends at the third rising edge at which it is sampled high. The constraints bound each reset pin to one period of its clock, with no hold check.

A core reset alone loses every burst, descriptor and counter of the core, but the ring keeps forwarding, because the 16 instances share one ring. After it the core clears its histograms and invalidates its seed words, loads the configuration from the ring node, and raises ``desc_ready`` no earlier than 256 core cycles later. ``rx_start`` is ignored until then. A ring reset alone stops forwarding for its duration, which cuts the ring for every node behind this one, and leaves the core running on its last configuration. After a ring reset every configuration register must be written again. The interface document gives the full behaviour of each reset in its section Resets.

At power-up we bring the block up in this order:

#. Start ``clk_core`` and ``clk_ring``, with ``scan_en`` low. ``scan_en`` is also the test enable of every clock gate.
#. Hold both resets low for at least three rising edges of their own clock.
#. Release ``rst_ring_n``. The ring forwards from the third ring edge on.
#. Release ``rst_core_n``. The core asks the ring node for its configuration, which is why the ring comes out of reset first.
#. Write those of the configuration registers 0x01 to 0x07 that need other than their reset values, and wait until ``STATUS[1]`` (core ready) reads 1 and ``STATUS[0]`` reads 0.

Power
-----

The block is fed at bumps over its M9 straps. VDD and VSS each sit on a 40 um grid, VSS at the die origin and VDD offset by 20 um in x and y, each under a 16 um pad. Over this die that gives 15 VDD pads (x = 20, 60, 100, 140 and 180 um, y = 20, 60 and 100 um) and 20 VSS pads (x = 40 to 200 um, y = 0, 40, 80 and 120 um), the row at y = 0 reaching only 8 um into the die. The power pins in the LEF are the M9 straps of each net, one 1.6 um strap of each net every 4 um, and the bumps land on them.

The static IR drop limit of the specification is 2% per rail, measured inside the block from its bump feed points. The sign-off figure takes as feed points the places where the M9 straps pass under each pad: four straps of the pad's net, with points 4 um apart on each. It runs the logic at the activity of the bench's workload and each SRAM at the power its typical-only Liberty gives on that workload (about 5.7 mW for each register file). In route-8 it gave 1.59% on VDD, at histogram lane 8 in the north row, and 1.01% on VSS. A top that feeds the block anywhere else, with fewer bumps or with smaller pads, will see a larger drop. In the chip the drops of the levels add, so the chip's own drop from its supply to these bumps must fit in the chip's budget less the block's share.

Scan
----

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and all of them shift while ``scan_en`` is high, in mode ``shift`` at 5 ns on both clocks. Chains 0 to 14 hold ``clk_core`` registers and chain 15 holds the ``clk_ring`` registers, so both clocks must pulse during shift and capture.

.. list-table:: Scan chains of release 1.2 (route-8) and release 1.3 (clip-4)
   :header-rows: 1

   * - Chains
     - Clock
     - Length in release 1.2 (flops)
     - Length in release 1.3 (flops)
   * - 0, 7
     - ``clk_core``
     - 576
     - 576
   * - 1, 2, 4, 6, 8 to 12, 14
     - ``clk_core``
     - 577
     - 577
   * - 3
     - ``clk_core``
     - 579
     - 595
   * - 5
     - ``clk_core``
     - 579
     - 579
   * - 13
     - ``clk_core``
     - 577
     - 594
   * - 15
     - ``clk_ring``
     - 459
     - 475

In release 1.3 the 49 new flops join chain 13 (the mapper's counter and flag), chain 3 (the core side of the status crossing) and chain 15 (its ring side), each as one segment after a flop of the same clock, so the other chains keep their order.

Every scan flop is an ``SDFH`` with only an inverted output, so each chain inverts the data once per flop. A bit shifted into ``scan_in[i]`` appears at ``scan_out[i]`` after as many shift edges as the chain is long, inverted when the length is odd. The chains are stitched in placement order and then put in order by clock leaf after the tree, so their lengths, contents and order change with every layout, and the tester's patterns must come from the release run.

Memory BIST
-----------

The BIST runs March C- over all 17 SRAMs at the core clock. It is started and read over the ring, with register ``BIST_CMD`` (0x16) and ``STATUS`` (0x20) of the interface document. A ring header word holds ``cmd`` in bits 15:14, ``hop`` in bits 13:10 and the address in bits 7:0, where ``hop`` is the number of nodes between the ring's source and this one.

#. Wait until the core is idle: ``STATUS[1]`` core ready, no descriptor held and no burst in flight. A start at any other time is refused and sets ``STATUS[5]``.
#. Write 0x0001 to ``BIST_CMD``. For the node at hop 3 that is the header 0x0C16 followed by the data word 0x0001.
#. Read ``STATUS`` until bit 3 (done) is set. For hop 3 the read header is 0x4C20, and the response comes back as header 0xC020 with the register in the data word. The run takes about 2,600 core cycles, and the histograms are then cleared as after a core reset.
#. ``STATUS[4]`` is 1 when every macro passed. Otherwise ``STATUS[12:8]`` holds the index of the first macro that failed: 0 is the coefficient store, 1 to 12 are the histograms of lanes 0 to 11, and 13 to 16 are symbol buffer banks 0 to 3. With the core ready, a pass reads 0x001A (ready, done, pass), and a failure of lane 4's histogram reads 0x050A.

Writing ``BIST_CMD`` with bit 4 set and a macro index in bits 12:8 (0x0511 for lane 4) makes that macro fail on purpose, which tests the comparators and the reporting path. During a run ``desc_ready`` and ``llr_valid`` are low and ``rx_start`` is ignored.

Estimates
---------

The 17 SRAM macros (``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64``) have typical-only Liberty views and no GDS. The constraints derate their arcs by 10% instead of 5%. The figures that rest on these views are estimates:

* every timing figure of the block, both timing models, the clock insertion above and the read-back figures,
* the IR drop, which takes each SRAM at the power of its typical-only view on the workload,
* the GDS, which holds the macros as empty cells, so a chip-level DRC or LVS cannot check them,
* the abstract LEF, which blocks the macro areas like the rest of the block.
