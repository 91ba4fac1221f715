Flow bring-up on a stand-in top
===============================

Before the RTL was complete, the flow was brought up on a throwaway top that had the exact port
list, the 17 SRAM macros at their planned instance paths, sync cells, clock gates and a BIST
select register, with about 47,700 cells of arithmetic. It is not part of the repository, and
nothing in it counts as a result for Gusset-LLR. These are the faults it showed in the flow and
the constraints, each fixed before the first run on the real RTL.

Crossing exceptions widened by the scan swap
--------------------------------------------

The first constraints bounded each crossing to the first stages of its synchronizers, found by
name. The scan swap replaces every flop by a new instance, and the exceptions lost their
``-to`` lists. ``write_sdc`` after the swap gave::

    set_false_path -hold\
        -from [get_clocks {clk_core}]
    set_max_delay -ignore_clock_latency\
        -from [get_ports {rst_core_n}] 964.5001

so every hold check launched by ``clk_core`` would have been dropped from the flow's constraints.
OpenDB's ``swapMaster`` cannot keep the instances, since SDFH has more pins than DFFHQN::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

We now bound the crossings by clock pair in each direction (one destination period, with a
hold false path) and the reset pins by port. These name no register, so they survive the swap,
and they also cover the held words that cross under a request and acknowledge.

Pins moved by the placement step
--------------------------------

The pins are placed in the floorplan step. ORFS erases ``FOOTPRINT_TCL`` for the placement
stage, so its I/O placement ran ``place_pins`` and moved every pin with PLACED status to the
north edge. The pins are now FIRM, and ``place_pins`` then found nothing to place::

    [INFO PPL-0002] Number of I/O             0

SRAM supplies
-------------

The core grid's straps stop at each macro's halo, which left one M5 strap across the M4 rails
of the eastern buffer bank. The SRAM grid now draws its own M5 straps at 1.08 um and ties them to
the core M6 straps: 8 straps and 352 V4 vias over that bank instead of 1 and 44.

pdngen measures a strap's offset to its centre, and started the top straps with VSS. With
``-starts_with POWER`` and centred offsets, the VDD straps at an 8 um pitch sit at 16 and 24 um,
symmetric about the VDD bump column at 20 um, and the VSS straps at 36 and 44 um about the VSS
column at 40 um.

Shift-mode port budgets
-----------------------

``signoff run --early`` on the synthesized stand-in failed only its ``sdc`` check::

    fail input_delay/shift: dec_cw_strobe: no [[timing.port]] gives input_ns (the SDC has [0, 3.25] ns as written at SS)

The locked port budgets apply to ``func`` and ``mbist``. In ``shift`` every port now gets 40% of
the 5 ns period, the scan ports' budget, which the sign-off configuration must state for that
mode. Lock, constraints and exceptions passed in every mode.

Scan enable against the ring clock
----------------------------------

In ``shift``, ``scan_en`` is also timed against ``clk_ring`` so that the ring chain's enable
keeps a hold check. The same lines in the flow's constraints put a 4 ns ring-side arrival under
the one-period core bound, and the floorplan repair chased it::

    436* | ... | -3098.592 | -31374.3 | ... | u_est_cg.u_icg/SE

The flow's constraints now time ``scan_en`` against ``clk_core`` only.
