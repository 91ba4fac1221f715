Gusset-LLR interface
====================

Gusset-LLR takes 12 six-bit samples per core cycle from the deserializer on its west edge, equalizes them, calibrates each burst and sends 12 six-bit LLRs per cycle to the LDPC decoder on its east edge. The MAC announces each burst with a descriptor on the south edge. Configuration, seed access, status and memory BIST go over a register ring on the north edge. This document gives everything that is seen at the ports and registers. The datapath arithmetic and the unit structure are in the plan.

A cycle means a rising edge of ``clk_core`` unless a ring cycle is named. Every input is sampled and every output changes at the rising edge of its clock. Edges are counted as a receiver samples them, so an output that is low at edge E is seen low by a register clocked by edge E.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 8 54

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - West
     - ``clk_core``
     - in
     -
     - Core clock, 1.0368 GHz (964.5 ps).
   * - West
     - ``rx_sample[71:0]``
     - in
     - core
     - Lane ``i`` in bits ``6i+5:6i``, two's complement. Lane 0 is the earliest symbol of the cycle.
   * - West
     - ``rx_start``
     - in
     - core
     - High in the first preamble cycle of a burst. The samples of that cycle are the first preamble symbols.
   * - East
     - ``llr_data[71:0]``
     - out
     - core
     - 12 LLRs, lane order as ``rx_sample``, two's complement. Zero while ``llr_valid`` is low.
   * - East
     - ``llr_valid``
     - out
     - core
     - One payload word of 12 LLRs.
   * - East
     - ``llr_first_burst``
     - out
     - core
     - First word of a burst. Zero while ``llr_valid`` is low.
   * - East
     - ``llr_first_cw``
     - out
     - core
     - First word of a codeword, including the first of the burst. Zero while ``llr_valid`` is low.
   * - East
     - ``llr_onu_id[7:0]``
     - out
     - core
     - ONU ID of the burst that the word belongs to. Zero while ``llr_valid`` is low.
   * - East
     - ``dec_cw_strobe``
     - in
     - core
     - One cycle high grants one codeword.
   * - South
     - ``desc_valid``, ``desc_data[31:0]``
     - in
     - core
     - Burst descriptor, ``desc_data[7:0]`` ONU ID, ``desc_data[31:8]`` payload length in cycles.
   * - South
     - ``desc_ready``
     - out
     - core
     - The block accepts a descriptor in a cycle with ``desc_valid`` and ``desc_ready`` both high.
   * - North
     - ``clk_ring``
     - in
     -
     - Ring clock, 100 MHz, asynchronous to ``clk_core``.
   * - North
     - ``rst_core_n``
     - in
     - async
     - Core reset, active low.
   * - North
     - ``rst_ring_n``
     - in
     - async
     - Ring reset, active low.
   * - North
     - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - ring
     - Ring words from the previous node.
   * - North
     - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - ring
     - Ring words to the next node. ``ring_out_data`` is zero while ``ring_out_valid`` is low.
   * - North
     - ``scan_en``
     - in
     - core
     - Scan shift enable. Also the test enable of every clock gate. Held low in functional use.
   * - North
     - ``scan_in[15:0]``
     - in
     - core, ring
     - Scan chain inputs. Chains 0 to 14 hold ``clk_core`` registers, chain 15 holds ``clk_ring`` registers.
   * - North
     - ``scan_out[15:0]``
     - out
     - core, ring
     - Scan chain outputs. Low in the RTL, driven by the chains once they are stitched.

Resets
------

Each reset pin feeds a two-flop synchronizer in its own domain, and every register of the domain is reset synchronously from it. Reset takes effect at the third rising edge at which the pin is sampled low, and ends the same way: the first edge at which the domain runs is the third rising edge at which the pin is sampled high. We call that edge the first cycle after the reset.

A core reset alone does the following:

* Every core register returns to its reset value. Held descriptors, bursts in flight, buffered words, held grants, BIST state and the core's status counters are lost.
* ``desc_ready`` is low from the third edge on, so no descriptor is accepted there. ``llr_valid`` and the other east outputs are low from the fourth. Releases before 1.4 still show ``desc_ready`` high at the third edge.
* The ring keeps forwarding and answers reads from ring-domain registers. Ring writes are stored, and configuration writes are sent to the core once it is out of reset (see Configuration transfer).
* After the reset the block clears all 12 histograms and invalidates all 256 seed words, and loads the whole configuration from the ring node. ``desc_ready`` stays low until both are done, which takes at least 256 cycles.
* ``rx_start`` in that time is ignored and counted in ``RX_IGNORED``. ``dec_cw_strobe`` is counted as a grant from the first cycle after the reset.

Power-up is the same case: both resets must be applied once.

A ring reset alone does the following:

* The ring node stops forwarding. ``ring_out_valid`` is low from the fourth edge on, and ring words received from the third edge on are dropped.
* Every ring register returns to its reset value. The core keeps running on the configuration that it last loaded, and traffic is not disturbed.
* The first configuration write after the reset sends the whole ring-side configuration, reset values included, to the core. Software must therefore write all configuration registers again after a ring reset.
* A seed access or BIST start in flight may or may not be carried out, and its result is lost.
* A ring word in the first ring cycle after the reset is accepted and is taken as a header.

Ring
----

The ring is a daisy chain of up to 16 nodes on ``clk_ring``. Each word that a node receives leaves it one ring cycle later, changed as described below. A packet is two words on consecutive ring cycles, a header and a data word. A word with ``ring_in_valid`` high after a ring cycle with it low is a header. While valid stays high, headers and data words alternate, so packets may follow back to back.

.. list-table:: Ring header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - ``cmd``
     - 0 write, 1 read, 2 write acknowledge, 3 read response
   * - 13:10
     - ``hop``
     - Nodes still to pass before the target
   * - 9:8
     - reserved
     - Forwarded as received
   * - 7:0
     - ``addr``
     - Register address

A node forwards a write or read header whose ``hop`` is not zero with ``hop`` decreased by one, and the data word unchanged. A header with ``hop`` zero addresses this node. For a write, the node writes the data word into the register, forwards the header with ``cmd`` 2 and forwards the data word unchanged. For a read, it forwards the header with ``cmd`` 3 and replaces the data word with the register's value. Acknowledges and responses pass every node unchanged. A write to a read-only or unused address is acknowledged and has no effect, and a read of an unused address returns zero.

Ring registers
--------------

All registers are 16 bits and live in the ring domain, so a read always answers at once. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 10 60

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C52
     - Block identifier.
   * - 0x01
     - ``PREAMBLE``
     - RW
     - 64
     - ``[9:0]`` preamble length P in cycles, 16 to 1023.
   * - 0x02
     - ``CW_LEN``
     - RW
     - 1440
     - ``[11:0]`` codeword length in cycles, 1 to 4095.
   * - 0x03
     - ``TRAIN``
     - RW
     - 0x0342
     - ``[2:0]`` tap step ``MU``, ``[6:4]`` DC step ``MU_DC``, ``[8]`` adapt enable, ``[9]`` write-back enable.
   * - 0x04
     - ``REF_LEVEL``
     - RW
     - 128
     - ``[7:0]`` target amplitude A of the equalized symbol.
   * - 0x05
     - ``PRBS_SEED``
     - RW
     - 0x7F
     - ``[6:0]`` seed of the preamble reference sequence.
   * - 0x06
     - ``LLR_GAIN``
     - RW
     - 32
     - ``[7:0]`` LLR gain G in units of 1/16.
   * - 0x07
     - ``DESC_WINDOW``
     - RW
     - 4096
     - ``[15:0]`` oldest descriptor age W, in cycles, that still matches a burst.
   * - 0x10
     - ``SEED_ONU``
     - RW
     - 0
     - ``[7:0]`` ONU ID of a seed access.
   * - 0x11 to 0x14
     - ``SEED_DATA0`` to ``SEED_DATA3``
     - RW
     - 0
     - Seed word bits 15:0, 31:16, 47:32 and 63:48. Written before a seed write, loaded by a seed read.
   * - 0x15
     - ``SEED_CMD``
     - RW
     - 0
     - Write ``[0]`` seed write, ``[1]`` seed read. Read ``[0]`` busy, ``[1]`` done.
   * - 0x16
     - ``BIST_CMD``
     - W
     - 0
     - ``[0]`` start, ``[4]`` inject a fault, ``[12:8]`` index of the macro that gets the fault. Reads as zero.
   * - 0x20
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` configuration update pending, ``[1]`` core ready, ``[2]`` BIST busy, ``[3]`` BIST done, ``[4]`` BIST pass, ``[5]`` BIST refused, ``[12:8]`` first failing macro.
   * - 0x21
     - ``DESC_STALE``
     - RO
     - 0
     - Descriptors dropped because no burst came within ``DESC_WINDOW``.
   * - 0x22
     - ``DESC_LATE``
     - RO
     - 0
     - Descriptors dropped because they came fewer than 8 cycles before their burst.
   * - 0x23
     - ``NO_DESC``
     - RO
     - 0
     - Bursts without a matching descriptor, or with a length of zero.
   * - 0x24
     - ``RX_IGNORED``
     - RO
     - 0
     - ``rx_start`` pulses that started no burst (see Bursts).
   * - 0x25
     - ``QUEUE_FULL``
     - RO
     - 0
     - Bursts dropped whole because four bursts were waiting for the decoder.
   * - 0x26
     - ``OVERFLOW``
     - RO
     - 0
     - Bursts cut short because the symbol buffer was full.
   * - 0x27
     - ``BURSTS``
     - RO
     - 0
     - Bursts accepted with a descriptor.
   * - 0x28
     - ``LLR_CLIPPED``
     - RO
     - 0
     - Payload words sent with ``llr_valid`` high in which at least one of the 12 LLRs was clipped by ``sat6``, that is, its value before saturation lay outside -32 to 31. Present from release 1.3 on. In earlier releases 0x28 is unused and reads as zero.

The counters at 0x21 to 0x28 count in the core, wrap at 65536 and are cleared only by a core reset. They and the ``STATUS`` bits 1 to 12 reach the ring as a snapshot that is renewed about every 100 ns, so a read shows the core's state of a little earlier. While the core is in reset or has not yet loaded its configuration, the snapshot shows ``STATUS[1]`` to ``[12]`` and the counters as zero, so a stale core ready is never seen. The ring learns of a core reset through a synchronizer, so for up to three ring cycles after the reset takes effect a read still shows the last snapshot. ``STATUS[5]`` is set when a BIST start is refused and cleared when one is accepted. ``STATUS[3]``, ``[4]`` and ``[12:8]`` keep the result of the last BIST run until the next start or a core reset.

``LLR_CLIPPED`` counts a word in the cycle in which it leaves the east pins with ``llr_valid`` high, once however many of its 12 LLRs were clipped. An LLR is clipped when its value before saturation is above 31 or below -32, so a sent LLR of 31 or -32 may or may not have been clipped. Words that never leave the block, such as those of a burst dropped whole or cut short by the buffer, are not counted, and nothing is counted during BIST, since ``llr_valid`` is low. The count follows the rules of the other counters. A core reset clears it, and after a ring reset alone the core keeps its count and the next snapshot shows it.

Configuration transfer
----------------------

Registers 0x01 to 0x07 form the configuration. The ring node sends all of them to the core together as held data under a four-phase request and acknowledge. A transfer starts when a configuration register has been written since the last transfer began (even with an unchanged value), or when the core asks for a configuration after its reset. ``STATUS[0]`` is high from a configuration write until a transfer that includes it has been loaded by the core. A burst takes the configuration in force at its ``rx_start`` and keeps it to its end.

A reset of either side returns the handshake to idle. A write that has not been loaded when the core is reset is loaded after the reset, with the rest of the configuration. A transfer in flight at a ring reset is dropped. The core keeps asking until it has loaded a configuration, so when its reset ends while the ring node is still in reset, the transfer starts once the ring reset ends and carries the ring side's reset values. Until then the core is not ready and ``desc_ready`` stays low.

Descriptors
-----------

The block holds at most one descriptor, and ``desc_ready`` is high whenever it holds none and the core is ready (out of reset, cleared, configured and not in BIST). A held descriptor is dropped and counted in ``DESC_STALE`` when its age reaches ``DESC_WINDOW + 1`` cycles without a burst. The age is counted from the cycle in which it was accepted. The ``DESC_WINDOW`` in force in each cycle applies, so a window lowered below the age of the held descriptor drops it at once.

At a burst's ``rx_start``, a held descriptor of age 8 to ``DESC_WINDOW`` cycles belongs to that burst. One of age 0 to 7 is dropped and counted in ``DESC_LATE``, because its seed can't be read in time, and the burst runs without a descriptor. An ``rx_start`` that is ignored (see Bursts) leaves the descriptor held.

Ages and the ready signal are exact at the pins, with cycle numbers counting rising edges of ``clk_core``:

* A descriptor is accepted at edge ``td`` when ``desc_valid`` and ``desc_ready`` are both high there. ``desc_ready`` is low at edge ``td + 1``.
* An ``rx_start`` seen at edge ``t0`` gives the held descriptor the age ``t0 - td``. A descriptor matched or dropped as late there is released, and ``desc_ready`` is high again from edge ``t0 + 2`` if the core is ready.
* A descriptor that no burst has taken by edge ``td + W`` is dropped at edge ``td + W + 1``, and ``desc_ready`` is high again from edge ``td + W + 2``.
* ``desc_ready`` is low whenever the core is not ready.

Bursts
------

A burst starts at a cycle ``t0`` in which ``rx_start`` is high. Its preamble is cycles ``t0`` to ``t0+P-1`` and its payload the following ``L`` cycles, where P is ``PREAMBLE`` and L the descriptor's length. An ``rx_start`` is ignored and counted in ``RX_IGNORED`` when any of these holds:

* The core is not ready (post-reset clear, configuration not loaded, or BIST).
* Fewer than 80 cycles have passed since the previous burst's preamble ended, that is ``t0 < t0' + P' + 80`` for the previous accepted burst.
* The previous burst's payload has not ended, that is ``t0 < t0' + P' + L'``.

An ignored ``rx_start`` leaves a held descriptor in place. Any other ``rx_start`` starts a burst, and the block trains on its preamble, clears its histograms afterwards and applies the 80-cycle rule to the next burst. The burst then takes one of these courses:

* With a matched descriptor of length 1 or more, while fewer than four bursts wait for or are being read by the mapper, the burst is processed in full and counted in ``BURSTS``.
* With a matched descriptor while four bursts are waiting, the burst is dropped whole and counted in ``QUEUE_FULL``. The descriptor is used up, nothing is written back and no LLR leaves the block.
* Without a matched descriptor, or with a length of zero, the burst is counted in ``NO_DESC``. A length of zero counts in ``NO_DESC``, also while four bursts wait. It runs on the default coefficients and ends after its preamble: nothing is written back, no payload is buffered and no LLR leaves the block.

For the last two cases, and for a burst cut short by the buffer, ``L'`` above counts the payload cycles that were accepted into the buffer.

Only bursts counted in ``BURSTS`` wait. A burst is waiting from its ``rx_start`` until the mapper has sent its last LLR word. One cut at its first payload word stops waiting once the bursts before it have left and its calibration is done, and uses no grant.

Coefficient seeds
-----------------

The coefficient store holds one 64-bit word for each ONU ID. Bit 63 is a valid bit and bits ``9k+8:9k`` hold tap ``k`` as a 9-bit two's complement number, for taps 0 to ``FFE_TAPS - 1`` (0 to 2 in this design, whose ``FFE_TAPS`` is 3). The other bits are stored as written and have no effect. A burst with a matched descriptor starts from the stored taps of its ONU if the word is valid, and otherwise from the default taps (the centre tap is 64, the others 0). A trained write-back word has zeros in the other bits. After its preamble the burst's trained taps are written back to its ONU's word with the valid bit set, when ``TRAIN[9]`` is set. The seed is read after any write-back that is still pending, so a burst always starts from the latest taps of its ONU. The invalidation after a core reset or a BIST run writes every word to zero.

Software reads and writes seed words with ``SEED_ONU``, ``SEED_DATA0`` to ``SEED_DATA3`` and ``SEED_CMD``. Writing ``SEED_CMD[0]`` or ``[1]`` posts one access and sets busy, and with both bits set it posts a write. The core carries it out and returns, and busy falls while done rises. Done rises only once two status snapshots have arrived after the core's answer, so ``STATUS`` already shows the outcome when software sees done. A write of ``SEED_CMD`` with neither bit, or of ``BIST_CMD`` without bit 0, posts nothing, and an inject index of 17 or more injects no fault. A read loads ``SEED_DATA0`` to ``SEED_DATA3`` with the stored word when done rises. Busy and done belong to one command channel that BIST starts share. A BIST start sets busy until the core has taken or refused it, and then raises done. Posting an access or a start clears done. A write of ``SEED_CMD`` or ``BIST_CMD`` while busy is ignored and leaves ``STATUS[5]`` unchanged, and a start written during a run is refused. The access takes ``SEED_ONU`` and ``SEED_DATA0`` to ``SEED_DATA3`` as they were when ``SEED_CMD`` was written, so writing them while busy prepares the next access and does not change the one in flight.

A seed write and the trainer's write-back can meet on one ONU. The rules give the ring's value the last word:

.. list-table::
   :header-rows: 1

   * - Order of events for ONU k
     - Outcome
   * - Ring write while no descriptor for k is held and no burst of k is waiting for its write-back
     - Written at once, done rises.
   * - Ring write while a descriptor for k is held
     - Held until the descriptor's burst has written back, or, for a burst that writes nothing back (``TRAIN[9]`` clear, dropped whole or of length zero), until its ``rx_start``, or until the descriptor is dropped. Then written, and done rises. The burst starts from the old seed and the ring's value stays.
   * - Ring write between the ``rx_start`` of a burst of k and its write-back
     - Held until the write-back, then written. The ring's value stays.
   * - Ring read at any time
     - Returns the word stored at that moment.
   * - Ring access during a core reset, its post-reset clear or BIST
     - Carried out after the clear, so a write is not lost to the invalidation. The exception is an access whose done rises in the three ring cycles after the reset in which the ring still shows the last snapshot. Such a write may be lost to the invalidation or carried out again after the clear.

BIST
----

Writing ``BIST_CMD[0]`` posts a start. The core accepts it only when it is idle: core ready, no descriptor held and no burst in flight. A burst is in flight from its ``rx_start`` until its histograms are clear, its taps are written back and its last LLR has left. Otherwise it is refused, ``STATUS[5]`` is set and nothing else changes. A BIST start and an ``rx_start`` that reach the core together may be taken in either order. Either the start is refused, or it runs and the ``rx_start`` is ignored and counted in ``RX_IGNORED``. A descriptor that is offered when the start arrives refuses the start. An accepted start runs March C- over all 17 macros at the core clock (about 2,600 cycles), then clears the histograms and invalidates all seeds as after a core reset. During the run and the clear ``desc_ready`` and ``llr_valid`` are low, ``rx_start`` is ignored and counted in ``RX_IGNORED``, and ring seed accesses posted once busy is clear wait.

``STATUS[2]`` is high from the accepted start to the end of the march. ``STATUS[3]`` and ``[4]`` are set there, before the clear, and ``STATUS[1]`` returns when the clear is done. The result is ``STATUS[3]`` done, ``STATUS[4]`` pass and ``STATUS[12:8]``, the index of the first macro that failed: 0 is the coefficient store, 1 to 12 are the histograms of lanes 0 to 11, and 13 to 16 are symbol buffer banks 0 to 3. When several fail in the same cycle, the lowest index is reported. With ``BIST_CMD[4]`` set, the collar of the macro named in ``BIST_CMD[12:8]`` inverts bit 0 of every word that it writes during that run, so that macro must fail. This tests the comparators and the reporting path.

Codewords and grants
--------------------

The payload of a burst is cut into codewords of ``CW_LEN`` cycles from its first payload cycle. The last codeword may be shorter. Every cycle with ``dec_cw_strobe`` high adds one grant, and up to 15 grants are held; further strobes are lost. A strobe in the cycle in which ``llr_valid`` and ``llr_first_cw`` are high, with 15 grants held, leaves 15 held. A strobe one cycle earlier is lost. The mapper sends the first word of a codeword only while a grant is held and uses it up with that word. Bursts leave in the order of their ``rx_start``, and the words of a burst in the order received. Inside a codeword the block sends one word per cycle once the burst's calibration is ready, without gaps.

The block stores up to 256 payload words. A payload word that finds the store full is dropped with the rest of its burst, and the burst is counted in ``OVERFLOW``. Its LLRs up to that word are still sent, so its last codeword is short.

Latency and throughput
----------------------

With grants held, the first LLR word of a burst leaves the east pins at most 128 cycles after the cycle that carried the last preamble symbol on the west pins. Back-to-back bursts with a payload and guard of 80 cycles or more, and the decoder granting at the rate of one codeword per ``CW_LEN`` cycles, leave at 12 LLRs per payload cycle.

LLRs
----

Each LLR is ``sat6(((2y - offset[p]) * scale[p] + 512) >>> 10)``, where y is the equalized symbol, p the pattern bit of the symbol before it and ``offset`` and ``scale`` the burst's calibration. The plan gives the arithmetic bit by bit. The first symbol of a burst's first word takes as p the pattern bit of the burst's last preamble symbol.

Test
----

The testbench's SRAM models can carry one cell fault, so that a BIST run can be checked against a fault that the injection of ``BIST_CMD[4]`` does not model. The injected fault inverts bit 0 of every written word, and any read after a write finds it. The cell fault is a coupling fault: a write that takes bit B of the aggressor word from 1 to 0 also sets bit B of the victim word to 1. With the victim above the aggressor, March C- finds it only in its last element, the final read pass. In the descending element (r1, w0) the victim has already been written 0 when the aggressor falls, and no later read before the final pass visits it. A collar that reads in the write cycles instead of the read cycles, or a controller that drops the last element, therefore reports a pass.

A model arms the fault only when ``+fault_macro`` gives its own index, and the other three plusargs default to 0.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+fault_macro=N``
     - BIST index of the faulty macro, 0 to 16 as in ``STATUS[12:8]``
   * - ``+fault_addr=A``
     - Victim word
   * - ``+fault_aggressor=A``
     - Aggressor word, below the victim
   * - ``+fault_bit=B``
     - Bit of both words, 0 to 63

The bench run ``test=cell_fault +fault_macro=5 +fault_addr=41 +fault_aggressor=40 +fault_bit=37`` puts the fault in the histogram of lane 4. It powers up, starts one BIST without injection and expects ``STATUS[3]`` set, ``STATUS[4]`` clear and 5 in ``STATUS[12:8]``, and then the core ready again. The run has no traffic, because the fault would also change that lane's histogram counts.
