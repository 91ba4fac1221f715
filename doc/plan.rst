Gusset-LLR design plan
======================

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. One instance serves one PON port, and the OLT chip carries 16 of them. The deserializer delivers 12.4416 Gbaud NRZ as 12 six-bit samples per cycle of the 1.0368 GHz core clock (964.5 ps). For each upstream burst we seed a feed-forward equalizer from the ONU's stored taps, train it on the preamble, histogram the equalized preamble, estimate the pattern-dependent means and the noise variance, and derive the burst's LLR offsets and scales. The payload waits in a symbol buffer until that estimate is ready and then leaves the east edge as 12 six-bit LLRs per cycle for the LDPC decoder. The block is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

What is seen at the ports and registers, and every rule of order and contention, is in the interface document. This plan gives the arithmetic, the units, the budgets and the physical design.

Units
-----

The twelve lanes are twelve consecutive symbols of one serial stream, so every lane uses the same channel estimate. Lane 0 is the earliest symbol of a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Feed-forward equalizer
     - ``ffe``
     - 12 lane filters of ``FFE_TAPS`` taps, the sign-sign LMS trainer with its DC term, coefficient broadcast registers
   * - Coefficient store
     - ``coef_store``
     - One ``fakeram_256x64``, seed staging, write-back, ring seed accesses and the post-reset invalidation
   * - Histogram unit
     - ``hist``
     - 12 lane histograms, each a read-modify-write pipeline with same-bin forwarding around its own macro
   * - Estimator
     - ``est``
     - Sweep sequencer, three registered levels of sweep tree, moment accumulators, dividers
   * - Symbol buffer
     - ``symbuf``
     - 256 words of 128 bits in four macros, payload words only
   * - LLR mapper
     - ``llr_map``
     - Parameter queue of four bursts, grant counter, offset subtract, scale multiply, round and saturate, east output registers
   * - Burst sequencer
     - ``burst_seq``
     - Descriptor register and window, burst timeline, post-reset clear, status counters
   * - Register ring node
     - ``ring_node``
     - Ring hop, ring-domain register file, configuration, command and status crossings
   * - Memory BIST
     - ``mbist_ctrl``, collars in ``rtl/mem``
     - March C- controller on the core clock, one collar in each macro wrapper

Arithmetic
----------

Every number below is an integer. ``>>>`` is an arithmetic shift right (a floor division by a power of two), ``trunc`` rounds a quotient toward zero, ``sat9``, ``sat6`` and ``sat17`` clamp to the two's complement range of that many bits, and ``g(v)`` is +1 for v >= 0 and -1 otherwise. The reference model implements exactly these formulas.

Symbols are numbered across cycles, so symbol ``n = 12t + i`` is lane i of cycle t, and ``x[n]`` is its six-bit sample. Within a burst that started at cycle ``t0`` we use the burst cycle ``j = t - t0`` and the burst symbol ``m = 12j + i``.

Equalizer
~~~~~~~~~

With T taps (``FFE_TAPS``, odd, 3 to 7) and centre ``C = (T-1)/2``, each symbol is filtered with the taps and DC term of its cycle::

    s[n] = sum over k = 0 .. T-1 of c_k(j) * x[n + C - k]
    y[n] = sat9(((s[n] + 4) >>> 3) + dc(j))

Tap 0 therefore weighs the symbol C places later, and tap ``T-1`` the one C places earlier. Lanes near the cycle edge take samples of the cycles before and after. Taps are 9-bit two's complement with 64 as unity, and y is the 9-bit equalized symbol, eight times the sample scale at unity gain. Its pattern bit is 1 when y >= 0.

Training
~~~~~~~~

The preamble's reference bits come from a 7-bit LFSR loaded with ``PRBS_SEED`` at ``rx_start``. For m = 0, 1, 2 and so on, ``b[m] = s[6] ^ s[5]`` and then ``s = {s[5:0], b[m]}``.

Taps and DC term live in 17-bit accumulators with 8 fraction bits, so ``c_k(j) = a_k(j) >>> 8`` and ``dc(j) = a_dc(j) >>> 8``. At ``rx_start`` (j = 0) each ``a_k`` is loaded with the seed tap times 256 and ``a_dc`` with 0. The update of preamble cycle u, for u = 0 to P-1 and only while ``TRAIN[8]`` is set, is::

    e[m]    = y[m] - (b[m] ? A : -A)
    d_k(u)  = -(2 ** MU)    * sum over i = 0 .. 11 of g(e[12u+i]) * g(x[12u+i + C - k])
    d_dc(u) = -(2 ** MU_DC) * sum over i = 0 .. 11 of g(e[12u+i])

where x is indexed by burst symbol here. The trainer is a delayed LMS with a loop delay of exactly ``D = 8`` cycles: for j >= 1 the accumulators are::

    a(j) = sat17(a(j-1) + d(j - D))   when 0 <= j - D <= P - 1
    a(j) = a(j-1)                     otherwise

so cycle j is filtered with the updates of preamble cycles up to ``j - D``, and the taps are final from cycle ``P - 1 + D`` on. The payload is filtered with the taps of its own cycle, which for its first ``D - 1`` cycles still lack the last updates. The write-back word holds the final taps, with the valid bit set. The DC term is not stored and starts at 0 in every burst.

Histograms
~~~~~~~~~~

Preamble symbols m = 1 to 12P-1 are counted. Symbol m goes into bin ``v + 32`` of its lane's histogram, where ``v = y[m] >>> 3`` (-32 to 31), and into the 16-bit count of pattern ``2*b[m-1] + b[m]``, which sits in bits ``16p+15:16p`` of the bin's word. Counts saturate at 65535, which P <= 1023 never reaches. A symbol that hits the bin of one of the three symbols before it in the same lane, whose counts are still in flight, is forwarded, so every count is exact.

Estimate
~~~~~~~~

The sweep adds the twelve lanes per pattern p and bin, and accumulates for each p the count, the first and the second moment::

    N[p]  = sum of count
    S1[p] = sum of count * v
    S2[p] = sum of count * v * v

Means are in units of 1/16 of a bin::

    mean[p] = trunc(16 * S1[p] / N[p]), or 0 when N[p] = 0

For each previous bit q, with ``p0 = 2q`` and ``p1 = 2q + 1``, the pooled sum of squares about the two means is exact and never negative::

    R[q]      = sum over p in {p0, p1} of (256 * S2[p] - 32 * mean[p] * S1[p] + mean[p]^2 * N[p])
    var[q]    = floor(R[q] / (N[p0] + N[p1])), or 0 when that count is 0
    offset[q] = (mean[p0] + mean[p1]) >>> 1
    delta[q]  = mean[p1] - mean[p0]
    scale[q]  = 0                                          when delta[q] <= 0
              = 4095                                       when var[q] = 0
              = min(4095, floor(delta[q] * G * 64 / var[q])) otherwise

where G is ``LLR_GAIN``. The widths follow from P <= 1023: N needs 14 bits, S1 20, S2 24, R 35, var 21 and scale 12.

Mapping
~~~~~~~

For payload symbol m with equalized value ``y[m]`` and previous pattern bit ``q = (y[m-1] >= 0)``::

    LLR[m] = sat6(((2 * y[m] - offset[q]) * scale[q] + 512) >>> 10)

``2y - offset`` is in the same 1/16-bin units as the means, and the product over 1024 is ``(delta / var) * (G / 16)`` times the distance from the midpoint, which is the Gaussian LLR scaled by the gain. For the first payload symbol, ``y[m-1]`` is the last preamble symbol. Its pattern bit travels in the framing of the burst's first buffer word, because only payload words enter the buffer.

Latency budget
--------------

From the last preamble cycle at the west pins to the first LLR word of that burst at the east pins, without contention, the limit is 128 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - West input register, two alignment registers, multiply, sum, saturate
     - 6
   * - Histogram update of the last preamble symbol
     - 5
   * - Sweep of 64 bins: read, read register, three tree levels, moments
     - 72
   * - Means, sums of squares, variances and scales (radix-4 division, each divider loaded a cycle before its steps)
     - 28
   * - Parameter load, buffer read and register, subtract, two multiply stages, saturate, east output register
     - 8
   * - Total
     - 119

The RTL's figure is measured by the testbench's workload run.

A burst's payload and the guard after it must last at least 80 cycles, because the sweep reads and clears the histograms in 64 cycles plus its pipeline, and the next burst's preamble must find them clear. The buffer's 256 words cover the 119 cycles of calibration and leave 137 words for grant waits, which are made up during the next preamble and guard.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
     - Use
   * - Coefficient store
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - Single port, one word per ONU
   * - Histogram
     - ``fakeregfile_64x64``
     - 12
     - 8.36 x 28.0
     - One per lane, write mask tied high
   * - Symbol buffer
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - Two wide by two deep, write mask tied high

All have a 218 ps read access, 50 ps setup and hold on every input, signal pins on the west edge in M4 and obstructions on M1 to M4. Their Liberty is typical only, so timing derates them by 10% and every figure that rests on them is an estimate. Each macro sits behind a wrapper in ``rtl/mem`` that holds its BIST collar. Read data is registered straight out of the macro in functional and BIST mode alike, and the collar compares that register, so the collar's input muxes, which are fed by registers, are the only BIST logic on a macro path.

A buffer word is one payload cycle: 12 symbols of 9 bits with their pattern bits in bits 119:0, then the first-of-burst bit (120), the first-of-codeword bit (121) and the pattern bit of the last preamble symbol (122). Bits 127:123 are zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 964.5 ps
     - West edge, mid-height, beside the samples
   * - ``clk_ring``
     - 10 ns
     - North edge, asynchronous to ``clk_core``

Every crossing goes through a synchronizer wrapper (``sync_cell``, two flops). Configuration, ring commands and status each cross as held data under a four-phase request and acknowledge, so the data is stable whenever the synchronized request is seen. The constraints bound each crossing and each reset input by ``set_max_delay -ignore_clock_latency`` of one destination period, with ``set_false_path -hold``.

ASAP7 scan flops have no asynchronous reset, so every register has a synchronous reset or none. Clock gates (``clock_gate``, around the kit's ICG with its test enable on ``scan_en``) stop the trainer, the histogram unit, the estimator and the BIST controller outside their windows.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk_core`` 964.5 ps, ``clk_ring`` 10 ns
     - ``scan_en`` 0, BIST select 0
   * - ``shift``
     - both 5 ns
     - none on ``scan_en``, which is timed as an input so shift and capture paths are both timed
   * - ``mbist``
     - as ``func``
     - ``scan_en`` 0, and none on the BIST select, so the select's switch, the March traffic and the functional traffic through the collars are all timed

Floorplan
---------

The outline is wide, at 1.6:1, because the block sits in the receiver's west-to-east datapath. The samples enter on the west edge beside the deserializer, the decoder interface leaves on the east edge, the descriptor comes from the south and the ring and test pins sit on the north edge.

The first synthesis at three taps gave 10,183 um2 of standard cells after the scan swap (each scan flop is 0.365 um2 against 0.292 for the plain flop), with taps. The plan's estimate was 7,000 um2. With the 4,635 um2 of SRAMs at a starting utilization of 54% the core needs 27,440 um2, which at 1.6:1 is 209.09 x 130.68 um (484 rows), in a die of 211.25 x 132.84 um. The outline is frozen at RTL freeze.

The requirements estimated the block at about 50,000 standard cells before any synthesis. At ``FFE_TAPS`` 3 synthesis gives 73,004 standard cells beside the 17 macros, of which 8,460 are registers, and the finished layout holds 77,988 cells with the tree, repair and port buffers, taps and fill aside (run route-3). That is the planned size from here on. No function was cut to approach the estimate: every unit of the requirements is built at its full width, and the tap count is the smallest that the requirements accept.

Regions are sized by the cells of their units at the same density rather than in equal thirds:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - West
     - 44.5
     - Equalizer lanes beside their ``rx_`` pins, coefficient store at the north edge, burst sequencer above the ``desc_`` pins
   * - Middle
     - 112.5
     - Histogram macros in two rows, estimator and sweep tree between them, ring node and BIST controller under the north edge
   * - East
     - 52.1
     - Symbol buffer banks 0 and 1 at the north edge and 2 and 3 at the south edge, mapper and the east output column beside the ``llr_`` pins

The histogram rows follow the lanes: H0 to H5 run west to east along the south edge and H11 to H6 west to east along the north edge, so the lanes nearest an edge feed the macros nearest the equalizer. The first placement with H0 to H5 in the north row put each half of the equalizer on the far side of its own pins. The two rows halve the span of the sweep tree against one row along the long axis. Macros are placed R0, on the M4 track grid, with a 1.5 um halo and a pin channel on their west side. The equalizer-to-buffer bus of 128 bits crosses the middle region with one register stage at mid-die.

The floorplan step places the macros by query, and route-3 has them here (lower-left corner in the die, all R0):

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - x (um)
     - y (um)
   * - Coefficient store
     - ``fakeram_256x64``
     - 27.36
     - 89.76
   * - Histograms H0 to H5, south row
     - ``fakeregfile_64x64``
     - 54.47, 73.22, 91.97, 110.72, 129.47, 148.22
     - 1.104
   * - Histograms H11 to H6, north row
     - ``fakeregfile_64x64``
     - 54.47, 73.22, 91.97, 110.72, 129.47, 148.22
     - 103.728
   * - Symbol buffer banks 0 and 1
     - ``fakeregfile_128x64``
     - 174.264, 201.808
     - 98.16
   * - Symbol buffer banks 2 and 3
     - ``fakeregfile_128x64``
     - 174.264, 201.808
     - 1.104

Signal pins sit on M4 on the west and east edges and on M5 on the north and south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - 73 ``rx_`` pins and ``clk_core``
   * - East
     - M4
     - 83 ``llr_`` pins and ``dec_cw_strobe``
   * - South
     - M5
     - 34 ``desc_`` pins
   * - North
     - M5
     - 34 ``ring_`` pins, ``scan_en`` with 16 ``scan_in`` and 16 ``scan_out`` pins, ``rst_core_n``, ``rst_ring_n`` and ``clk_ring``

The integration notes give the order of the pins along each edge.

After global placement every signal port's BUFx2 is moved to its pin, so the wire to the pin hangs behind a buffer that repair can size and split. The cell that drives an output's port buffer stays among its own logic, though, and in route-3 a NOR2x1 drove the 112 um to ``desc_ready``'s buffer. A driver below x4 must therefore reach its port buffer over at most 20 um of wire, which is about where a BUFx4 beside it pays for its own delay (run record ports-1). The placement hook gives a BUFx4 to every such driver more than 15 um away, leaving 5 um for legalisation and routing detours, and ``scripts/check_layout.py`` holds the finished layout to the 20 um.

RTL freeze
----------

The RTL is frozen from commit c4a21bf on, with ``FFE_TAPS`` at 3 and this outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 211.248
     - 132.84
     - 28,062.2
   * - Core
     - 209.088
     - 130.68
     - 27,323.6

After freeze an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason. The last change before freeze loaded the estimator's dividers a cycle ahead of their steps, because the first clock tree run stalled at -41 ps in them.

Power grid
----------

M1 and M2 carry the followpin rails, M5 and M6 straps at a 2.7 um pitch and M7 straps at 5.4 um, and M8 and M9 form the top mesh with one 1.6 um strap of each net every 4 um. Signals stay on M2 to M7. The chip feeds each rail at bumps on a 40 um grid, VDD and VSS offset by 20 um, each bump landing on the M9 straps under a 16 um pad (four straps of its net), and the points where those straps pass under the pad are the supply sources. Each SRAM has its own M5 straps at 1.08 um across its M4 rails, tied to the core's M6.

The first IR run on the placed floorplan, with each SRAM at 4 mW, showed that the drop then sat in the via stacks from the rails to M5, so the M5 and M6 pitch was halved. Route-1's sign-off then put the workload's SRAMs at 5.7 mW each and found its worst drop at the SRAMs farthest from their rail's bumps, 2.52% on VDD and 2.42% on VSS. Calibrated against that figure, the floorplan study predicted 1.3% and 1.0% with the top mesh at 4 um instead of 8 um, which is what was built (run record IR study 2). M8 takes at most 2 um straps, so halving the pitch was the only way to double the top metal.

Clock tree
----------

``clk_core`` enters at mid-height on the west edge, and every register, gate and SRAM of the core is clocked through one trunk and an H. A BUFx24 at the pin drives the trunk along the centre line, 104 um on M6, to a BUFx24 at the core's centre. That buffer drives an H on M6 and M7 to the four quadrants, and in each quadrant the tree builder builds a local tree over that quadrant's ungated flops from a root at their centroid. So the samples' registers beside the pin and the mapper's column at the east edge see the same trunk and the same H, and only the local trees differ. The tree builder moves the driver of each net that it builds to the middle of that net's sinks. In release 1.0 it moved the trunk buffer itself from the pin to the centre, which left the input's driving cell (BUFx2 in the SDC) on 106 um of trunk wire, 58 ps of wire delay and a 117 ps slew at the trunk buffer. Now the trunk buffer drives no net that the builder builds, so it stays at the pin, and each quadrant buffer that the builder would duplicate is taken out after the tree is built.

The figures of the plan, at SS with derates off on the tree step's estimate after the trim (run route-8), are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ps)
   * - Trunk buffer output, at the pin
     - 49
   * - Centre buffer output
     - 108
   * - Quadrant roots (after the H)
     - 124
   * - Ungated registers
     - 245 to 272
   * - Gated registers (estimator, histograms, trainer, BIST controller)
     - 245 to 268

Clock nets are routed on M5 to M7 (``set_routing_layers -clock``), and the tree step and its repair estimate them with those layers' RC (M6 across, M5 and M7 up and down, 12 to 19 ohm/um), where the platform assumes 51 ohm/um. The trunk, the H and every other clock net that drives only buffers or gates take a non-default rule of double spacing on M5 to M7, which cuts their coupling to signals. Their width stays at the minimum, because the kit's deck forbids a width that is an even multiple of it (M5.W.3, M6.W.3, M7.W.3) and the technology's width table allows only five times the minimum and more, onto which a via of the minimum width may not land (V4.M5.AUX.2). Leaf nets keep the default rule.

The four clock gates come off the port before the tree is built, and the builder builds each gate's subtree. The gates of the estimator (1,950 flops) and the histograms (1,248) start as the kit's ICGx2 in LVT, and the trainer's (434) as ICGx4 in LVT, in place of the RTL's ICGx1 in RVT. The cell is the same gate with more drive. No tap lies between the trunk at the centre and the centre buffer's output, so the size of the gate is the trim, and the trim below sets it. The gates of the estimator, the histograms and the BIST controller sit beside the centre buffer on the trunk, since their flops lie about the centre. The trainer's flops lie in the west half, so its gate sits where the H turns north and south on that side, and starts on the H. After the tree each gate is moved, if it is more than 5 ps off, to the tap of the ungated tree that lines its flops up with the ungated mean. The histogram flops lie in two rows, north and south of the estimator, and each row gets a local tree of its own under the one gate, so that the builder does not balance the two rows through the middle. A register that the builder leaves on an upper level of its tree is moved down to the nearest net below that drives registers.

The SRAM clock pins are taken off before the tree is built, because the builder would put the 17 macros on a tree of their own. Each SRAM gets a BUFx24 leaf of its own. The histogram SRAMs' inputs come straight from registers beside them, and the SRAMs need 50 ps of hold at every corner, so at FF their clock must lead the registers by about 50 ps, and a picosecond of lead at SS gives only about 0.55 ps at FF because the tree runs faster there. They need 75 to 110 ps of lead at SS, more than any tap of the register tree gives. A second BUFx24 at the pin therefore drives a macro trunk to one BUFx24 under the middle of each histogram row. The row buffers' outputs are taps for the histogram and coefficient SRAMs, and every SRAM may also hang on a pin of a row net within reach, which is where the symbol buffers' leaves end up. Each SRAM's leaf first hangs at a tap about 40 ps ahead of the mean flop arrival. The step then reads that SRAM's worst hold slack at FF and setup slack at SS, at its inputs and outputs, and moves the leaf to the tap whose lead gives the worst input 10 ps of hold margin plus 5 ps, while inputs and outputs keep 50 ps of setup. Where no tap gives that much lead, hold repair pads the SRAM's inputs. The trunk and the H take no SRAM hook-up wire. ``make cts`` reports each SRAM's lead and slacks in ``sram_clocks.txt``, and each gate's offset in ``clock_gates.txt``.

The tree builder balances its levels by wire length and leaves the mean arrival of one leaf net's registers up to 45 ps from another's, so the tree is trimmed once the SRAM leaves hang (``flow/clock_balance.tcl``). First, each buffer of the level above the leaves moves to the middle of its leaves' bounding box. The builder puts it on a point of its own H-tree, which in quadrant 2 left twelve leaves on one star net up to 40 um long with 60 ps of slew at their inputs. Next, each clock gate takes the size that brings the mean of its registers nearest the ungated mean, out of ICGx1 and ICGx2 in RVT, ICGx1 to ICGx5 in LVT and ICGx3 to ICGx5 in SLVT. A gate is one cell above hundreds of registers, so its Vt costs nothing in leakage. Last, every leaf buffer is stepped one size a round, in drive order from BUFx2 to BUFx24, towards one target, for up to ten rounds. The target is the 85th percentile of the registers' leaf means, because a leaf is slowed further than it is sped up: a larger buffer loads its parent net and slows its siblings. No leaf may give a register clock pin more than 60 ps of slew at SS. A swap of cell drops the estimated parasitics of the nets on that cell, so every round reads all leaves first, swaps, and estimates the design again.

Scan chains are stitched after global placement, before the leaves exist, and in placement order they hop from one leaf net to another at about every third flop. A hop between two leaves carries the OCV derates on both leaves' own clock paths and any skew between them, so about a third of such hops fail hold at FF with the repair's margin and take a delay cell (route-7: 1,127 of 3,700), while no hop between two flops of one leaf does (about 17 ps of slack at FF, from a 33 ps clock-to-output against 8 ps of uncertainty and a 6 ps hold time). Once the tree is trimmed, ``flow/scan_reorder.tcl`` orders each chain leaf by leaf. A chain keeps its flops, its first and last flop and its synchronizer pairs, so the chain report and the ports stay as stitched. The leaf groups follow each other nearest first from the chain's first flop, and the flops within a group likewise.

After the tree the constraints are read again, so the port budgets count from the mean arrival of the built tree, and timing is repaired at the slow and the fast corner together, hold with a 10 ps margin. Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the flow's wildcard for weak cells otherwise bars. With the scan order by leaf, most hold repairs pad SRAM inputs: at route-8's tree step 722 of the 1,091 cells sit in front of SRAM inputs (633 on the histograms' write data), whose 50 ps hold the leads do not cover, and 219 on scan hops between leaves. One delay cell there replaces two or three buffers.

``clk_ring`` enters on the north edge and has its own tree, built by the tree builder from the pin, over the ring node's 459 flops.

Our goals for the tree are 40 ps of skew and 300 ps of insertion delay at SS, measured by ``scripts/check_layout.py`` on the final database with derates off. Release 1.0 missed both on ``clk_core`` (77.5 ps and 370.6 ps, run route-3). Sign-off's own clock checks, the clock slew and the port registers' distance from the mean arrival, apply as well.

Test
----

Synthesis leaves ``DFFHQx4`` out, and an odb script swaps each ``DFFHQN`` flop for ``SDFH`` and stitches chains in placement order after global placement. After the clock tree each chain is put in order leaf by leaf (see the clock tree section). Chains never mix the two clocks and hold at most 800 flops: 15 core chains and one ring chain of 459 flops. Each chain's last flop drives a BUFx4 placed beside it, which drives the wire to the port buffer at the north pin, so the flop's own net stays short wherever the chain ends. A synchronizer's second stage follows its first stage directly, so no first stage feeds another flop's scan input and no chain ends on one. ``scripts/scan_shift.py`` shifts a random pattern through every chain of the netlist in Icarus, with the chain inverting at each SDFH, which has only QN. The BIST controller runs March C- over all 17 macros in parallel at the core clock, as the interface document describes.

Release 1.3: the LLR_CLIPPED ECO
--------------------------------

Release 1.3 adds one read-only ring register, ``LLR_CLIPPED`` at 0x28, which counts the payload words sent at the east pins in which at least one LLR was clipped by ``sat6``. It is made as an ECO on release 1.2's final database. The RTL, bench, model and case changes are the patch ``eco/llr_clipped.patch``, which make applies to a copy under ``build/clip``. The frozen sources and release 1.2's flow scripts stay as they are, so make still rebuilds release 1.2's database and its own configuration still signs it off.

Where the flag is taken
~~~~~~~~~~~~~~~~~~~~~~~

The mapper's last arithmetic stage registers ``sum_llr``, the rounded 14-bit LLR of each lane, one cycle before the east output flops saturate it. A lane is clipped when its value lies outside -32 to 31, that is, when bits 13 to 5 of ``sum_llr`` are not all equal. The OR of the 12 lane flags, gated by ``sum_valid``, is registered as ``word_clipped``, level with ``llr_valid``, and the 16-bit ``count_clipped`` adds it one cycle later. Both are reset by the core reset alone. Every word that reaches the output flops with ``sum_valid`` leaves the pins, because nothing between them can drop a word, so the count sees exactly the words sent. During BIST ``sum_valid`` stays low. The flag logic reads the ``sum_llr`` flops and nothing else of the datapath, so the east output flops and their 627 ps port budget are untouched. Each of the 108 ``sum_llr`` bits that the flag reads gains one or two gate loads beside the saturation logic that it already drives.

The count joins the status snapshot as bits 137 to 122, so the held word grows from 122 to 138 bits. The new bits are loaded, cleared and qualified exactly as the others: the core side loads them while the request is idle, the ring side takes them while the synchronized request is seen and not yet acknowledged, and clears them while the core is in reset or unconfigured. A read of 0x28 returns bits 137 to 122 of the ring's copy. In release 1.2's read mux 0x28 is an unused address that returns zero, so the ECO ORs the new word, gated by a decode of 0x28 in a read data word, into the D inputs of the 16 ``ring_out_data`` flops instead of rebuilding the mux.

Cells, nets and places
~~~~~~~~~~~~~~~~~~~~~~

The new logic is written once more as the small module ``eco/clip_logic.sv``, whose inputs are the QN outputs of release 1.2's registers and the old D nets of the ring output flops. It is synthesized with the design's own settings, and ``flow/eco_clip.tcl`` creates its cells in the database and connects them by the registers' names. Equiv and rtl compare the result with the patched RTL register by register, so the new flops take the patched RTL's names.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Registers
     - Clock
     - Place
   * - ``u_llr_map.word_clipped``, ``u_llr_map.count_clipped[15:0]``
     - ``clk_core``
     - middle of the ``sum_llr`` registers, east region
   * - ``u_ring_node.u_status.held[137:122]``
     - ``clk_core``
     - middle of the other ``held`` bits
   * - ``u_ring_node.u_status.destination_data[137:122]``
     - ``clk_ring``
     - middle of the other ``destination_data`` bits

The synthesis gives about 340 cells: the 49 flops, about 130 gates of clip detection and the rest for the counter, the load enables and the read OR. The reset synchronizers hold the pin's level, so the QN of each synchronizer's last flop already is the active-high reset, and each reset is taken from the branch of its buffer tree nearest to the logic that reads it. The gates are placed at the mean of the pins that they connect to. Filler cells are removed, the new cells are legalized into the free sites with every start cell locked, and fill is put back after routing.

Each register family hangs on the fewest leaf buffers of its own root clock nearest its middle, never behind a clock gate, with at most six new flops on a leaf, so that no leaf's load grows by more than about 4 fF. Leaves that clock the east output flops take none, so the ``llr_`` ports keep their clock wiring. Each family is one scan segment, inserted after the nearest start flop of its clock that is not a synchronizer stage and whose successor follows it directly, preferably on one of the family's own leaves. The segment is walked leaf by leaf and ends on the anchor's leaf, so its hops see little skew. The three chains that take them grow by 17, 16 and 16 flops, well under 800, and the chain report of the ECO gives the new lengths. The segment's flops share the scan enable net of the start flop nearest to them.

Setup and hold are repaired with the start cells marked dont-touch and no margin, so only the new paths and the nets that gained loads can change. A margin would pad start paths too. The nets that must be routed again are the new ones and every start net that gained a pin: about 320 new nets, the 108 ``sum_llr`` outputs, the status and ring hop register outputs that the logic reads, the two reset branches, the 16 old D nets, about ten clock leaves, the scan enable nets and the scan hops at the three insertion points, about 520 in all. The new cells also stand in sites that start wires on M2 cross, so every start net with an M1 or M2 wire over a new cell is routed again as well, about 540 more. The router would otherwise have to rip those wires up pass by pass, and run clip-2 stalled at 2,092 violations that way. All these nets lose their wires, the global router routes them incrementally and the detailed router draws them. Each new flop takes the scan enable net of its nearest start flop, with at most six new loads on a net, because one enable net with 32 new loads reached 326 ps of slew against the 320 ps limit (clip-3). The stage stops if the extraction of its result shows negative slack or any slew, capacitance or fanout violation.

In clip-4, the run of release 1.3, the ECO added 350 cells (the 338 of ``clip_logic`` and 12 buffers that repair put on six long nets), moved none and routed 1,051 nets again, 536 of them for start wires over new cells. The router needed six passes to reach no violation.

Release 1.4: desc_ready in a core reset's edge
----------------------------------------------

Release 1.4 fixes ``desc_ready`` at the edge at which a core reset takes effect. The port was the AND of ``desc_ready_q`` and ``core_ready``, two registers that the synchronous reset clears only at that edge, so a descriptor offered there completed its handshake and was then lost to the reset. The synchronized reset is already high in the cycle before, so the RTL now ANDs its inverse into the port as well, and ``desc_ready`` is low at the third edge that samples ``rst_core_n`` low. ``desc_ready`` is the block's only ready output. The fix is made as an ECO on release 1.3's final database. The RTL and bench changes are the patch ``eco/desc_ready_reset.patch``, which make applies to a copy of release 1.3's patched sources under ``build/ready``, and ``flow/eco_ready.tcl`` makes the change in the database. Releases 1.2 and 1.3 are rebuilt and signed off as before.

In the layout ``desc_ready`` leaves through its port buffer at the south edge, fed over about 110 um from a ``BUFx4`` beside the logic. The ECO puts an inverter and a ``NOR2x2`` in front of the port buffer, so ``desc_ready = NOR2(~ready, rst)``, where ``ready`` is the old port buffer input and ``rst`` is the QN of the reset synchronizer's last flop, which carries the active-high reset. The synchronizer sits under the north edge, and its buffer tree reaches the south edge through several levels, too late for the port's 480 ps output budget: the branch nearest to the port buffer missed it by 88 ps at placement. So the reset gets a branch of its own, a ``BUFx4`` beside the synchronizer on its QN net, whose new net runs to the gate and which repair may buffer. During repair every start cell and start net is marked dont-touch, so only the new nets and cells can change. The new cells are legalized into free sites with every start cell locked, and every net with a new pin or with a wire on M1 or M2 over a new cell is routed again.

The mode constraints change with this release as well. Mode ``mbist`` used to hold the BIST select register at 1 by case analysis, which removed every path that the select launches, so the select's switch into about 1,330 collar mux selects one cycle before the first March write was timed only in ``shift`` at 5 ns. ``mbist`` now leaves the select free, which times the select's own paths together with the March and the functional traffic through the collars. ``make select-slack`` reports the select's worst setup and hold slack in ``mbist`` at SS, TT and FF on a final database.
