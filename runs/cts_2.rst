cts-2: clock gates hung on the tree by arrival, SRAM leads from their slacks
===========================================================================

cts-2 takes route-1's placed database (frozen RTL, commit c4a21bf) through the ORFS cts step
alone (``do-cts`` with ``route.mk``, 4 threads, 13 minutes) with the new ``cts_pre.tcl`` and
``cts_post.tcl``. It was not routed. We
judge it against route-1's tree database, measured the same way.

Cause
-----

We read route-1's tree back with ``scripts/check_layout.py`` (SS, placement parasitics, no OCV)
and grouped the flops by the clock gate above them:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Mean arrival (ps)
     - Gate's clock pin (ps)
   * - Ungated
     - 4,803
     - 287
     - 
   * - Estimator
     - 1,948
     - 250
     - 82.5
   * - Histograms
     - 1,193
     - 248
     - 82.5
   * - Trainer
     - 272
     - 273
     - 153.7
   * - BIST controller
     - 19
     - 339
     - 251.1

The tree builder put the four gates on a tree of their own (``CTS-0011 Clock net "clk_core_root"
for macros has 4 sinks``) and then balanced with 13 delay buffers (``CTS-0036``). The BIST
controller's gate then saw its clock at 251 ps and the trainer's at 154 ps, against 82.5 ps at
the estimator's and the histograms' gates. The BIST flops came out 52 ps late and the estimator
and histogram flops 40 ps early, and that spread is the 107 ps of skew.

The SRAM leads had two faults. The picker's "arrival" was the mean of the fast corner's early
and the slow corner's late arrival, since both corners are loaded, so its leads were neither
figure. And 40 ps ahead at SS is far too little: at that lead the histogram SRAMs' inputs read
-26 to -50 ps of hold at FF (table below). A picosecond of lead at SS is only about half a
picosecond at FF, because the tree is twice as fast there.

Fix
---

``cts_pre.tcl`` takes the four gates' clock pins off the port net, as it does the SRAM pins,
and hands the tree builder the nets to build with ``-clk_nets``: ``clk_core_root`` (the ungated
flops), each gate's output net, found from the gate instances, and ``clk_ring``. The builder
then does no balancing of its own.

``cts_post.tcl`` hangs each gate on ``clk_core_root``, reads the delay from its clock pin to
the mean of its flops, and moves it to the tap of the ungated tree whose arrival plus that
delay meets the ungated mean, in up to three rounds until each gate is within 5 ps.

Each SRAM then gets a first leaf at 40 ps of lead. With that leaf in place the script reads,
over the SRAM's own pins, the worst hold and setup slack at its inputs and at its outputs, and
sets the lead so that the worst input keeps the repair's 10 ps hold margin and 5 ps more at FF.
The lead is capped so that inputs keep 50 ps of setup at SS, and outputs keep 50 ps of setup
and the hold goal. The FF-to-SS ratio comes from the mean flop arrivals at the two corners.
Three rounds move each leaf to the tap for its target with the delay that the leaf showed.
The leaves load the tree, so the gates then get up to two more balancing rounds.

A trap found on the way: with the gates left on the port net while the tree was built, the
input's driving cell (BUFx2 in the SDC) drove 35 fF through the trunk wire, and the port alone
took 121 ps with a 234 ps slew. The gates now leave the port net before the tree is built.

Results
-------

Skew, insertion and leads are ``scripts/check_layout.py`` on each tree database (SS, placement
parasitics). Slack is the flow's own figure after the step's repair at SS and FF together.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 tree
     - cts-2
     - Goal
   * - ``clk_core`` skew
     - 107.3 ps (231.5 to 338.7)
     - 53.4 ps (181.6 to 235.0)
     - 40 ps
   * - ``clk_core`` insertion
     - 338.7 ps
     - 235.0 ps
     - 300 ps
   * - ``clk_ring`` skew, insertion
     - 8.0 ps, 93.8 ps
     - 8.0 ps, 93.8 ps
     - 40 ps, 300 ps
   * - SRAM clocks ahead of the mean flop
     - 16.2 to 72.0 ps
     - 48.4 to 130.8 ps
     - from slack
   * - Hold endpoints before repair, worst, TNS
     - 1,622, -80.0 ps, -36.0 ns
     - 1,193, -58.5 ps, -6.6 ns
     - 
   * - Hold buffers after repair
     - 4,717
     - 1,738
     - 
   * - Setup endpoints before repair, buffers added
     - 42, 47
     - 21, 16
     - 
   * - Setup and hold WNS after repair, both corners
     - -0.7 ps, +9.5 ps
     - +0.3 ps, +9.7 ps
     - met
   * - Cells after the step
     - 78,090
     - 75,062
     - 

Both tree databases read back in a fresh session (flow's corners and SDC, M5 clock wires,
placement parasitics), both corners loaded together:

.. list-table::
   :header-rows: 1

   * - After the step's repair
     - route-1 tree
     - cts-2
   * - Setup WNS, TNS
     - -0.71 ps, -0.71 ps
     - +0.32 ps, 0
   * - Hold WNS, TNS
     - -8.24 ps, -383.2 ps
     - +9.69 ps, 0
   * - Hold buffers whose chain ends on an SRAM pin
     - 275 of 4,717
     - 0 of 1,738

The split by corner was not obtained: the per-corner query that we tried returned 0 for every
corner on both databases, which is no figure. Route-1's own log gave +9.54 ps of hold, so its
tree reads 18 ps worse in hold when read back. The chain count takes only buffers that drive an
SRAM pin or another hold buffer on the way to one, so buffers ahead of a collar mux are not in it.

In the flow's own session the leads read 49.1 to 202.1 ps at SS (``sram_clocks.txt``). The
histogram SRAMs wanted 137 to 166 ps, more than any tap within reach gives, so they sit on the
root buffer's net at 110 to 136 ps, and their worst inputs keep 21 to 48 ps of hold at FF
against -26 to -50 ps at 40 ps of lead. Lane 1 found only the trunk net and came out 202 ps
ahead, with 3.6 ps of setup left at its inputs. The coefficient store and the four buffer banks
needed 54 to 70 ps.

The remaining hold endpoints are no longer the SRAMs' inputs. The worst are the ``rx_`` input
registers (``u_ffe.samples_in``, -58.5 ps), whose port budget has a minimum of 0 at the mean
arrival.

What failed or is open
----------------------

The skew goal is missed: 53.4 ps against 40. The flow's session and a fresh read of the same
database disagree on the tree. In the session the mean flop arrival at SS is about 400 ps and
each tree level takes 35 to 48 ps. Read back by ``check_layout.py``, or in a fresh session with
the flow's own corners, SDC and M5 clock wires, the mean is about 205 ps and a level takes 28
to 30 ps. We have not found the cause. The gates are balanced in the session's figures, where
they sit within 6 ps of the ungated mean (``clock_gates.txt``). Read back, the estimator's flops,
which hang on the root buffer's net with four fewer levels than the ungated ones, come out
latest.

A second attempt left out the gates' last balancing round after the SRAM leaves. Read back, it
met both goals (29.2 ps of skew, 210.8 ps of insertion), but in the session the estimator and
histogram flops were 29 to 32 ps early, so the repair found 1,482 hold endpoints, inserted
3,112 hold buffers and ended at -1.6 ps of setup. That version is not committed.

Not done: routing, so there is no extracted figure, and the leads are not yet checked at sign-off.
The plan's clock tree section still describes route-1's method. The hist SRAMs' hold goal is
out of reach of any tap, and lane 1's 3.6 ps of input setup rests on the repair.
