Design review
=============

Each row is a fault found in the plan, worked through as a concrete case, with its severity, the fix that the specification now carries (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their plusargs. Rows 1 to 14 come from the review of the plan before design work, rows 15 to 19 from a second review of the plan, row 20 from the first placement runs, and rows 21 to 30 from a review of the clock plan of release 1.1, made apart from its writing, from the plan, the interface and integration notes, the constraints and the limits, with OpenSTA on the kit's Liberty and on the synthesized netlist. Rows 31 to 41 come from a review of the tree trim and the scan order by leaf, made apart from their writing, from the plan, the scripts, the constraints, the limits and run route-7's record, with OpenSTA and odb queries on a tree database of the same scripts (the third design's, on the extracted clock RC) and a scan shift simulation of it. Rows 42 to 53 come from a review of the plan's section on the LLR_CLIPPED ECO of release 1.3, made apart from its writing, from that section, the interface, the RTL patch, ``eco/clip_logic.sv``, ``flow/eco_clip.tcl``, the constraints and the sign-off configurations, with OpenSTA and odb queries on route-8's database and an Icarus simulation of ``clip_logic`` wired as the script wires it. Rows 54 and 55 are faults of release 1.3 that were found by working cases through the interface document and the mode constraints, and are fixed in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Descriptors matched to bursts by order only. With D1 (ONU 3) and D2 (ONU 7) sent and ONU 3 silent, ONU 7's burst takes D1, gets the wrong seed, writes its taps into ONU 3's word and is framed with the wrong length, and every later burst shifts by one.
     - high
     - At most one descriptor is held, and it belongs to the next ``rx_start`` only if its age is 8 to ``DESC_WINDOW`` cycles. A stale or late one is dropped and counted. A burst without one sends nothing.
     - ``test=descriptors``
   * - 2
     - Fixed buffer read delay. If every cycle is buffered, each late grant adds lag that is never made up, and after about 15 such bursts unread words are overwritten silently.
     - high
     - Only payload words enter the buffer. The mapper reads once the burst's parameters are loaded and a grant is held. A full buffer cuts the rest of the burst, counted in ``OVERFLOW``.
     - ``test=contention``
   * - 3
     - A core reset in mid-preamble or mid-sweep leaves counts in the histograms, so the next estimate mixes two channels. At power-up the counts and the seed valid bits are random.
     - high
     - After every core reset the block clears all histograms and invalidates all seeds with ``desc_ready`` low, and ignores and counts ``rx_start`` meanwhile. Power-up is the same case.
     - ``test=core_reset``, four-state reset simulation
   * - 4
     - Regions cut in equal thirds leave 2.5 um for six pin channels in the middle region, which then reaches 88% density while the east sits at 30%.
     - high
     - Regions are sized by content: about 55 um west, 100 um middle and 33 um east, each histogram slot holding the macro, its halo and about 6 um of lane logic.
     - Placement run record with local density per region, CI floorplan check
   * - 5
     - Burst data taken from the sequencer at the mapper. Burst A's last words leave after the sequencer has moved to burst B, so they carry B's ONU ID.
     - medium
     - The mapper's parameter queue carries each burst's ONU ID and codeword length with its offsets and scales, and advances by the burst's buffered word count.
     - ``test=workload``, ``test=contention``
   * - 6
     - Seed read after ``rx_start`` reaches the multipliers three cycles into the preamble, and a seed read at descriptor acceptance stages the old seed when two bursts of one ONU follow each other.
     - medium
     - The seed is read into a staging register before ``rx_start``, always after a pending write-back, and loads at ``rx_start``.
     - ``test=seeds``
   * - 7
     - A burst with a DC offset is sliced at zero before its threshold exists, so about 2% of symbols take the wrong pattern bit.
     - medium
     - The trainer adapts a DC term, so the equalizer output is centred on zero and the zero slicer sits at the burst's midpoint.
     - ``test=dc_offset``
   * - 8
     - BIST started during traffic overwrites buffered words, and the mapper sends LLRs built from test data.
     - medium
     - A start is accepted only when the core is idle and is otherwise refused with ``STATUS[5]``. During BIST ``desc_ready`` and ``llr_valid`` are low and ``rx_start`` is ignored and counted. The post-reset clear follows.
     - ``test=bist``
   * - 9
     - ``scan_en`` held by case analysis in every mode leaves the shift-to-capture switch untimed, and sign-off rejects an enable with one value in every mode.
     - medium
     - In ``shift`` mode ``scan_en`` is timed as an input with 40% of the shift period.
     - Sign-off timing in ``shift``, ``signoff run --early`` in CI
   * - 10
     - 48 mW of histogram SRAMs near a single feed point reads about 7% of static drop.
     - medium
     - Each bump feeds the M9 straps under a 16 um pad, and the M8 and M9 pitch over the histogram rows comes from an IR run on the placed floorplan.
     - IR study 2 in runs/, calibrated against route-1's sign-off figure (2.52% VDD, 2.42% VSS), set the top mesh to 4 um; sign-off ``ir`` passes at 1.59% on VDD and 1.01% on VSS on route-3, the release run (runs/route_3.rst), as on route-2
   * - 11
     - With a toggle synchronizer, whether the core keeps its configuration after a ring reset depends on how many updates came before.
     - medium
     - The configuration crossing is a four-phase request and acknowledge with held data. A ring reset returns it to idle and the core keeps its last configuration.
     - ``test=ring_reset``
   * - 12
     - A ring seed write during that ONU's preamble is overwritten by the write-back after its done flag was reported.
     - medium
     - The ring write is held until the write-back, so the ring's value stays, and done rises only once it is written.
     - ``test=seeds``
   * - 13
     - With 300 ps of insertion at the east end, clock to output seemed to exceed the 307 ps left inside the block.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, and the east column's offset from the mean is held by sign-off's port-register skew check.
     - Sign-off ``clocks`` and ``slack`` on the ``llr_`` outputs, which pass in route-1 (port registers within 30.2 ps of the mean arrival)
   * - 14
     - With the macro clock about 40 ps early, about 21 ps of the 50 ps macro hold margin remain at FF.
     - low
     - Hold at the macro inputs is measured at FF after the clock tree and repaired there.
     - runs/route_1.rst: 1,622 endpoints, most of them SRAM inputs, failed hold at FF after the tree and took 4,717 buffers. With each SRAM's lead chosen from its own input slacks (44 to 160 ps at SS, runs/cts_2.rst), route-3, the release run, took 3,370 after the tree and 375 after global routing, its SRAMs sit 49.7 to 143.9 ps ahead of the mean register at SS, and sign-off hold passes at +4.07 ps (runs/route_3.rst)
   * - 15
     - Three short bursts waiting for grants: with a double-buffered parameter bank, C's parameters overwrite A's while A still waits, and A leaves with C's offsets, scale, ONU ID and length, unreported.
     - high
     - A queue of four parameter entries, each freed only when its burst's last word has left. A burst that finds four waiting is dropped whole and counted in ``QUEUE_FULL``.
     - ``test=contention``
   * - 16
     - A burst without a descriptor has no length, so nothing defines its end, and guard noise could reach the decoder as codewords.
     - medium
     - Such a burst ends after its preamble: nothing is buffered, written back or sent, and it is counted in ``NO_DESC``.
     - ``test=descriptors``
   * - 17
     - Configuration written over the ring while the core is in reset is dropped by the crossing, yet reads back as written, and the core runs on its old settings.
     - high
     - After each core reset the core asks for the whole configuration, and ``desc_ready`` stays low until it is loaded. A write made during the reset is loaded after it.
     - ``test=config_reset``
   * - 18
     - A ring seed write made after the descriptor was accepted but before ``rx_start`` is not held, reports done, and is then overwritten by the write-back.
     - medium
     - Ring writes to an ONU are held from the acceptance of its descriptor until its write-back, or until the descriptor is dropped.
     - ``test=seeds``
   * - 19
     - The first LLR of each burst takes its previous pattern bit from the last word of the previous burst.
     - medium
     - The pattern bit of the last preamble symbol travels in bit 122 of the burst's first buffer word, and the mapper uses it for lane 0 of that word.
     - ``test=workload``, ``test=dc_offset``
   * - 20
     - With H0 to H5 in the north row, as first planned, each lane's histogram pulls its half of the equalizer to the far side of its own pins, and lane 0's logic lands 60 um north of its pins.
     - medium
     - The rows follow the lanes: H0 to H5 in the south row and H11 to H6 in the north row, so the lanes nearest an edge feed the macros nearest the equalizer.
     - Placement runs place-2 and place-3 (runs/hist_rows.rst)
   * - 21
     - The clock rule of double width and double spacing on M5 to M7 draws 0.048 um on M5 and 0.064 um on M6 and M7. Both are even multiples of the minimum width, which the kit's deck forbids (M5.W.3, M6.W.3, M7.W.3), and neither is in the technology's width table (0.024, 0.12, 0.216 um on M5). The router's own checker reads only part of that table, so a clean route would not show it.
     - high
     - The upper clock nets keep the minimum width and take double spacing only. A wider wire would have to be five times the minimum, onto which a minimum via may not land.
     - Run route-5: sign-off drc and routing
   * - 22
     - SRAM input hold at FF. Histogram SRAM 0's ``wdata_in[5]`` gets its data 44 ps after its register's clock at FF, and the SRAM needs 50 ps of hold, so its clock must lead that register by at least 31 ps at FF for zero slack and 45 ps for the step's goal. The macro trunk (pin, row buffer, leaf) gives a lead of only 34 to 60 ps at SS, about 22 to 38 ps at FF, not the 75 to 110 ps that the plan asks.
     - medium
     - No change to the tree. The step hangs each leaf where its lead comes nearest the goal, and hold repair pads the inputs that stay short. The plan now says so and gives the leads that route-5 built.
     - Run route-5: ``sram_clocks.txt``, sign-off hold at FF
   * - 23
     - The BIST select case analysis sits on the select flop's only output, QN, which carries the inverse. With func's 0 on it, every timed path to histogram SRAM 0's ``wdata_in[5]`` starts at the BIST controller, and with mbist's 1 none does, so each mode timed the other's collar traffic.
     - medium
     - The case value on that pin is inverted where the pin is QN (constraints func and mbist). On release 1.0's final database func now times no path from the BIST controller to that pin, and mbist does.
     - Run route-5: sign-off slack, constrained and exceptions in func and mbist
   * - 24
     - No tap lies between the trunk at the centre (about 62 ps at SS) and the centre buffer's output (108 ps), so a gate whose subtree needs a start in between stays up to 20 ps early or lands up to 25 ps late. The two histogram rows' trees are never balanced against each other.
     - low
     - No change. Each gate's offset from the ungated mean is reported, and the skew goal is measured over all registers, both rows included.
     - Run route-5: ``clock_gates.txt``, ``make layout-checks``
   * - 25
     - The BIST controller's clock gate (19 flops) has no size, place or start tap in the plan.
     - low
     - The plan now gives them: the RTL's ICGx1, beside the centre buffer on the trunk, then moved to the tap that lines its flops up with the ungated mean.
     - Run route-5: ``clock_gates.txt``, sign-off in mbist
   * - 26
     - The gates of the estimator, histograms and trainer become ICGx4 in LVT in the layout. Equivalence proves a gate as an enable with ``scan_en`` at 0, so a miswired test enable would pass it. The enable's setup at the gate falls from 64 to 75 ps to 47 to 56 ps and leaves about 650 ps of slack.
     - none
     - No change. The scan shift simulation runs on the final netlist with the gates' own models.
     - Run route-5: ``make scan-shift``, sign-off equiv and rtl
   * - 27
     - A scan hop from a gated flop to an ungated one at FF has about -9 ps of hold slack before repair, and the ring chain about the same. No lockup is needed, because no chain mixes the two clocks and skew is far below half the shift period.
     - none
     - Hold repair pads such hops, with delay cells.
     - Run route-5: sign-off hold in shift at FF
   * - 28
     - The integration notes give the insertion only at SS, while the port budgets have a minimum of 0, so a top-level path that scales otherwise between corners has no margin.
     - low
     - The integration notes give the insertion at SS and FF from the same run.
     - Run route-5: ``make handoff``, ``make handoff-readback``
   * - 29
     - The plan measures the clock goals with derates off, and the integration notes quoted 370.6 and 77.5 ps without saying so.
     - low
     - Both say the conditions: SS, late rise, OCV derates off, the extracted final database, ``scripts/check_layout.py``.
     - ``make layout-checks``
   * - 30
     - ``clk_core`` and the 34 SRAM clock pins are M4 squares below the M5 to M7 clock layers, so each is reached by a V4 with an M4 patch.
     - low
     - No change.
     - Run route-5: routing with 0 markers
   * - 31
     - The scan order walks leaf groups by distance only, so the direction of each remaining hop between leaves is left to chance. On the reviewed tree database 87% of hops whose capturing leaf is 6 ps or more later at FF took a delay cell, against 12% of those 6 ps or more earlier. Preferring a next group that is not later cut the bad-direction hops from 105 to 8 for 5% more scan wire.
     - medium
     - No change in this release. The next step for the hold cells left on scan hops (219 at route-8's tree step).
     - Run route-8: tree-step hold cells by endpoint (runs/route_7.rst)
   * - 32
     - The walk ends far from the chain's fixed last flop: on the reviewed database 17 hops exceed 50 um, the longest 127 um (chain 6), whose QN net read 348 ps of slew at SS against the 320 ps limit before repair.
     - low
     - No change. Repair at global route buffers such nets, and route-8's ECO stage read no slew, capacitance or fanout pin over its limit.
     - Run route-8: sign-off electrical
   * - 33
     - The trim holds register clock pins to 60 ps at SS, which is about 43 ps at TT (SS is 1.42 times TT on these pins), against sign-off's 60 ps at TT. The limit keeps the earliest leaves at BUFx6f.
     - medium
     - No change. The ratio holds on the estimate but not after routing: route-8's worst clock pin, a histogram register behind a leaf that the trim made smaller, read 59.8 ps at TT on the extracted database, so the limit leaves no room as it stands.
     - Run route-8: sign-off clocks (clock slew at TT)
   * - 34
     - The gate sizing and the leaf trim never check the clock gates' own clock pins. The trainer's gate read 58.6 ps at TT on the reviewed database, 1.4 ps under sign-off's limit.
     - medium
     - No change. Sign-off checks every clock pin at TT, and route-8 passed it.
     - Run route-8: sign-off clocks
   * - 35
     - The trim stops after ten rounds with 18 to 27 leaves still changing size, and the last round's swaps are not read again for slew.
     - low
     - No change. The last round's estimate is read for the report, and sign-off judges the clock slew.
     - Run route-8: FLW-0984 in the tree step's log, sign-off clocks
   * - 36
     - Each gate is sized for the ungated mean while the leaves aim at the 85th percentile and cannot be sped up past BUFx24, so a gate that is slow for its latest leaves keeps them late. On the reviewed database (the third design) the estimator's latest leaves ended 11 ps past the target at BUFx24.
     - medium
     - No change. Route-8's gated groups end 244.7 to 267.5 ps at the tree step against 244.7 to 271.6 ps for all registers.
     - Run route-8: tree step by group (runs/route_7.rst)
   * - 37
     - The middle of a buffer's leaves can lie on a macro: 10 of 32 buffers on the reviewed database, later moved 2.7 to 6.0 um by legalization after the trim had read them. The step also moves the ring clock's buffers.
     - medium
     - No change in this release. The ring tree's skew is read on every final database.
     - Run route-8: make layout-checks (clk_ring)
   * - 38
     - The plan said nearly every hop between leaves fails hold, and that most hold repairs are on scan paths. Route-7 padded 1,127 of 3,700 such hops, and at route-8's tree step 722 of 1,091 hold cells sit in front of SRAM inputs.
     - low
     - The plan gives both figures.
     - Runs route-7 and route-8
   * - 39
     - The plan's tree table gave gated registers a range with no run behind it.
     - medium
     - The table now quotes route-8's tree step, 245 to 268 ps for the gated groups, read by group in the run record.
     - Run route-8
   * - 40
     - The trial table of the trim shows the move of the buffers above the leaves making skew worse in its one controlled comparison (46.3 against 53.2 ps).
     - medium
     - The record says so. The move is kept because it took quadrant 2's corner from 260 to 271 ps down to 254 to 269 ps; a trial of the final trim without it was not made.
     - runs/route_7.rst
   * - 41
     - The record did not name the database behind each figure, and gave no scan shift run on route-8's netlist.
     - low
     - The record names the database of each figure, and route-8's make signoff ran make scan-shift.
     - Run route-8: make scan-shift
   * - 42
     - The reset synchronizers hold the pin's level and the RTL inverts it after the flop, so the QN of ``u_reset_core.u_sync.q`` is the active-high core reset itself. ``clip_logic`` inverted it once more, and the same for the ring reset. With ten clipped words sent, the patched RTL answers 10 at 0x28 and the ECO logic 0, because its counter is held in reset while the core runs and the ring copy is cleared on every ring cycle.
     - high
     - Both resets enter ``clip_logic`` as they are. Each is taken from the branch of its buffer tree nearest to the logic that reads it, not from the tree's root flop 174 um away.
     - Sign-off ``equiv`` and ``gatesim`` on the ECO's database
   * - 43
     - The bench, model and case changes sat in the tree while the patch held only the RTL, so release 1.2's own bench failed 9 of 12 runs ("counter 0x28 rose by 0").
     - medium
     - The patch carries every change, and the tree keeps release 1.2's bench.
     - ``signoff run signoff/gusset_llr.toml --only design,bench``; ``make clip-bench``
   * - 44
     - The mapper's 17 new flops went onto five leaves of two quadrant trees and were chained by distance, so most hops crossed leaves whose FF arrivals span 169 to 193 ps, more than the 17 ps hold slack of an unpadded hop. Hold was repaired on estimates and not read again after extraction.
     - medium
     - Each family hangs on the fewest leaves nearest its middle (six new flops each at most) and its segment is walked leaf by leaf, ending on the anchor's leaf. The stage stops when setup or hold is negative on the extraction of its result. The repair keeps no margin, because a margin would also pad start paths, which the ECO must not touch.
     - Sign-off ``slack`` at FF in ``func`` and ``shift``; the ECO record
   * - 45
     - No data path to the ``llr_`` pins changed, but the leaves chosen for the mapper flops also clocked 25 of the 83 east output flops, so their clock wiring would be routed again. The count of nets to route also left out the leaf nets.
     - low
     - Leaves that clock ``u_llr_map.llr_*`` flops take no new flop. The plan counts the leaf nets among the nets routed again.
     - Sign-off ``clocks``; ``make clip-layout-checks``
   * - 46
     - The ring sees the core's reset through the synchronized configured flag, so for up to about 30 ns after a core reset takes effect a read of 0x21 to 0x28 still shows the last snapshot, while the interface said the counters read zero during the reset. Release 1.2 behaves the same.
     - low
     - The interface states the delay. No logic change.
     - ``test=core_reset``
   * - 47
     - The frozen check's start is release 1.2's database as make rebuilds it, so a rebuild that differs from route-8 would carry the ECO without notice.
     - low
     - Route-9, the rebuild from a clean checkout, is compared with route-8 file by file before the ECO runs on it.
     - Run route-9 (runs/release_1_3.rst)
   * - 48
     - The clip flag adds one or two gate loads (2.0 fF in all) to each ``sum_llr`` output that also feeds the saturation into ``llr_data``.
     - none
     - The worst ``sum_llr`` to ``llr_data`` path has 507.8 ps of setup slack at SS on route-8.
     - Sign-off ``slack``
   * - 49
     - The held crossing at 138 bits through a ring reset or a core reset in mid-transfer, and the count before the core has loaded its configuration.
     - none
     - The new bits share the request, acknowledge and load enable of the old ones, and ``held`` changes only while the request is low. After a ring reset, reads from the fourth ring edge on show the core's count. The ring copy stays zero until the configuration has loaded.
     - ``test=ring_reset``, ``test=core_reset``, ``test=config_reset``
   * - 50
     - The count during BIST and in the first cycles after a core reset.
     - none
     - A start is accepted only when the core is idle, so ``sum_valid`` stays low, and ``sum_valid`` is reset, so the unreset ``sum_llr`` cannot set the flag. The mapper's reset is the core reset alone, so BIST keeps the count.
     - ``test=bist``; four-state reset simulation of the patched RTL
   * - 51
     - The OR into the D inputs of ``ring_out_data``.
     - none
     - On the data word of a read addressed here the hop takes the register file's word, which is zero at 0x28 in release 1.2, and the OR's enable is exactly that condition.
     - Sign-off ``equiv``
   * - 52
     - Chains, scan enable and clock connections of the new flops.
     - none
     - The three chains grow by 17, 16 and 16 flops to at most 595, each of one clock, and no anchor or successor is a synchronizer stage. Only root-clock leaves are taken. The ring segment may share a core flop's scan enable net, since ``scan_en`` is one port timed against both clocks in ``shift``.
     - ``make clip-scan-shift``; sign-off ``shift`` mode
   * - 53
     - What the frozen check sees, and whether equiv can pair the new registers.
     - none
     - The ECO changes no port, pin, pin order or outline, and no start cell moves. Filler cells, decaps among them, are the only cells that go, and they are excepted. The new flops take the patched synthesis's register names.
     - Sign-off ``frozen``, ``equiv`` and ``rtl``
   * - 54
     - A core reset with ``rst_core_n`` sampled low at edges e1, e2 and e3, the core ready and idle, and ``desc_valid`` high at e3 only. ``desc_ready`` is still high at e3, because its two registers are cleared only at that edge, so the handshake completes and the descriptor is lost to the reset without being counted. The MAC does not offer it again.
     - high
     - ``desc_ready`` is also gated with the synchronized reset, which is high from the cycle before e3, so it is low at e3 (release 1.4). In the layout the gate takes the reset from the branch of its buffer tree nearest to the port buffer.
     - ``test=core_reset`` (a one-cycle ``desc_valid`` at e1, e2 and e3); the sign-off fault that removes the gate
   * - 55
     - Mode ``mbist`` held the BIST select at 1 by case analysis, which removes every path that the select launches, and ``func`` held it at 0. The select rises one cycle before the first March write and drives about 1,330 collar mux selects, so a late select at one macro writes the idle functional inputs, and a good macro fails its first read. No sign-off mode timed that path at the core clock.
     - medium
     - ``mbist`` leaves the select free, so its own paths, the March traffic and the functional traffic through the collars are timed at the core clock. ``func`` keeps it at 0, which it holds in functional use.
     - Sign-off ``slack`` in mode ``mbist``; the select's slack per corner in the record of release 1.4
