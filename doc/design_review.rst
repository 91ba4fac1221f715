Design review
=============

Each row is a fault found in the plan, worked through as a concrete case, with its severity, the fix that the specification now carries (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their plusargs. Rows 1 to 14 come from the review of the plan before design work, rows 15 to 19 from a second review of the plan, and row 20 from the first placement runs.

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
