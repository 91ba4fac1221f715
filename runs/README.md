# Flow runs

Each row is one run of the flow on the real RTL, every stage from synthesis on. Timing is at SS (0.63 V, 100 C) with 5%
OCV, 10% on the SRAMs and 30 ps setup uncertainty; hold is at FF from cts-1 on. Up to place-4 the figures have placement
parasitics and ideal clocks. Every figure rests on the typical-only SRAM views and is an estimate.

| Run | RTL and change | Stage reached | WNS func (ps) | TNS func (ps) | Hold WNS (ps) | Overflow | DRC | Cells (um2, utilization) | Record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 | working tree before 7d0abae, FFE_TAPS 5 | detailed placement | -147.0 | -3,407 | +10.5 | not routed | not run | 12,015 (55.3%) | [place_1.rst](place_1.rst), [ir_floorplan.rst](ir_floorplan.rst) |
| place-2 | FFE_TAPS 3, histogram rows as in the plan | detailed placement | -141.9 | -3,005 | +10.5 | not routed | not run | 10,119 (49.0%) | [hist_rows.rst](hist_rows.rst) |
| place-3 | as place-2, histogram rows in lane order | detailed placement | -161.7 | -3,436 | +10.5 | not routed | not run | 10,105 (49.0%) | [hist_rows.rst](hist_rows.rst) |
| place-4 | FFE_TAPS 3, BIST start off desc_valid; new outline, new grid, port buffers at pins | detailed placement | -28.8 | -159 | +10.5 | not routed | not run | 10,069 (53.8%) | [place_4.rst](place_4.rst), [ir_floorplan.rst](ir_floorplan.rst) |
| cts-1 | 4a1b665 (trial netlist), flow of 5641bb6 | clock tree repair, stopped | -40.7 (stalled) | -3,637 | not reached | not routed | not run | 10,386 (55%) after the tree | [cts_1.rst](cts_1.rst) |
| route-1 | c4a21bf (frozen RTL, dividers loaded apart) | GDS, full sign-off | +3.5 (sign-off, extracted) | 0 | +4.7 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | 10,737 (56%) | [route_1.rst](route_1.rst) |
| cts-2 | c4a21bf, route-1's placed database; gates hung on the tree by arrival, SRAM leads from slack | clock tree repair | +0.3 (after the step's repair) | 0 | +9.7 | not routed | not run | 75,062 cells after the tree | [cts_2.rst](cts_2.rst) |
| route-2 | cbdd8c0, clean clone: kept registers, 4 um top mesh, scan-out drivers, gates hung by arrival, SRAM leads from slack | GDS, full sign-off on the finished database (ECO stopped in its routing) | +9.8 (sign-off, extracted) | 0 | +4.1 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | 10,633 (56.5%) | [route_2.rst](route_2.rst) |
| eco-1 | route-1's routed database, ECO stage of d7c931c (two buffers on the scan chain 1 output) | GDS; sign-off electrical, slack, routing and drc | +2.9 (sign-off, extracted) | 0 | +4.6 (sign-off, SS to FF) | not reported (incremental) | 0 router, 0 deck markers | route-1's and 2 buffers | [eco_1.rst](eco_1.rst) |
| route-3 | bdc0de9, clean clone, one uninterrupted `make signoff`; release 1.0 | GDS, full sign-off, views, read-back, release run | +9.8 (sign-off, extracted) | 0 | +4.1 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | 10,633 (56.5%) | [route_3.rst](route_3.rst) |
| route-4 | route-3's placement with the cts-3 tree, not on main | GDS, full sign-off (fails only rebuilt) | not read | | not read | 0 | | | [route_3.rst](route_3.rst) |
| ports-1 | e978ab1 with a BUFx4 beside weak output drivers far from their port buffers (7fe5f49) | detailed placement | -26.9 | -51 | +10.6 | not routed | not run | 10,145 (54.1%) | [ports_1.rst](ports_1.rst) |
| cts-4 | release 1.0's placement; trunk at the pin, centre buffer and H, local tree per quadrant, gates at the centre, macro trunk, M5 to M7 clock layers | tree step and global route, several trials | -0.07 (flow, after the step's repair) | | +9.8 (flow) | 0 | not run | 1,757 hold cells after the tree | [route_5.rst](route_5.rst) |
| route-5 | 784709f, clean clone; the cts-4 tree, port drive buffers of ports-1 | final database; stopped in the hand-off (SPEF name clash), no sign-off run | not read | | not read | 0 | not run | 74,792 cells (55.4%) | [route_5.rst](route_5.rst) |
| route-6 | b32bf53 in route-5's clone, again from the tree step; release 1.1 | GDS, full sign-off (fails only rebuilt, the old views), views, read-back | +3.5 (sign-off, extracted) | 0 | +2.7 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | 10,340 (55.4%) | [route_5.rst](route_5.rst) |
| route-7 | 30c31ad from the tree step; route-6's tree trimmed by leaf and gate size | final database (50.7 ps skew); the ECO stage stopped with 16 router violations, no sign-off run | +8.6 (flow, extracted) | | -3.0 (flow, before the ECO) | 0 | 16 (ECO) | 1,801 + 164 hold cells | [route_7.rst](route_7.rst) |
| cts-5 | route-6's placement, the route-7 trim on the extracted clock RC (third design) | tree step only | +0.2 (flow) | | +3.8 (flow) | not routed | not run | 54.9 ps skew at the tree step | [route_7.rst](route_7.rst) |
| route-8 | 14c5834 from the tree step, with 23da5f8's ECO; the trim and the scan order by leaf; release 1.2 (6badbfc) | GDS, full sign-off (fails only rebuilt, the old views), views, read-back, release run SIGNOFF PASS | +4.8 (sign-off, extracted) | 0 | +3.7 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | 10,239 (55.0%) | [route_7.rst](route_7.rst) |
| route-9 | 80c7c42, clean clone, one `make signoff`: release 1.2 rebuilt from committed files | GDS, full sign-off (SIGNOFF PASS, 30 passed), the project's scripts | +4.8 (sign-off, extracted) | 0 | +3.7 (sign-off, SS to FF) | 0 | 0 router, 0 deck markers | route-8's layout: DEF, netlist, SPEF and GDS equal | [release_1_3.rst](release_1_3.rst) |
| clip-1 | LLR_CLIPPED ECO on route-8's final database, first ECO logic (resets inverted twice) | ECO detailed routing, stopped | not reached | | | | 1,888 in the router's second pass | 350 cells added | [release_1_3.rst](release_1_3.rst) |
| clip-2 | as clip-1 with the review's fixes (resets, leaves, scan order by leaf) | ECO detailed routing, stopped | not reached | | | | 2,092 after the first pass | 350 cells added, 506 nets to route | [release_1_3.rst](release_1_3.rst) |
| clip-3 | as clip-2, start wires over new cells routed again | ECO routed and extracted; failed on slew (19 scan enable pins, 325.8 ps) | +4.6 (flow, extracted) | | +3.7 (flow, extracted) | incremental | 0 router | 350 cells added, 1,047 nets routed | [release_1_3.rst](release_1_3.rst) |
| clip-4 | eae7fdf, `make clip` and `make clip-signoff` in route-9's build folder; release 1.3 | GDS, full ECO sign-off (26 passed; frozen, power, ir, rebuilt failed on the configuration, then power, ir and frozen passed), views, read-back, scripts, release run at b478031 SIGNOFF PASS (31 passed) | +4.6 (sign-off, extracted) | 0 | +2.3 (sign-off, SS to FF) | incremental | 0 router, 0 deck markers | 10,285 (55.2%); 350 cells added, 1,063 nets routed again | [release_1_3.rst](release_1_3.rst) |
| route-10 | a42f546, clean clone on a new machine, one `make signoff`: release 1.2, the ECO stage and both sign-offs | GDS of both; SIGNOFF PASS gusset_llr (30 passed) and gusset_llr_clip (31 passed); every script passes but the clk_core skew goal | +4.8 (1.2), +4.6 (1.3), sign-off | 0 | +3.7 (1.2), +2.3 (1.3), SS to FF | 0 | 0 router, 0 deck markers | every sign-off figure equal to route-9's and clip-4's; 127 minutes | [release_1_3.rst](release_1_3.rst) |
| clip-5 | 4fd04ba, `make clip NUM_CORES=12` from an empty build folder on a new machine (releases 1.2 and 1.3), then both sign-offs with mbist's select free | GDS, full sign-off of both (SIGNOFF PASS, 30 and 31 passed), scripts | +4.6 (sign-off, extracted) | 0 | +2.3 (sign-off, SS to FF) | as clip-4 | 0 router, 0 deck markers | 10,285; same layout as clip-4 | [release_1_4.rst](release_1_4.rst) |
| ready-1, ready-2 | `flow/eco_ready.tcl` by hand on release 1.2's final database | ready-1 stopped in repair (ODB-0370, -87.6 ps into desc_ready at placement); ready-2 stopped in routing | not reached | | | | | 3 cells added | [release_1_4.rst](release_1_4.rst) |
| ready-3 | 4fd04ba, `make ready NUM_CORES=12` in clip-5's folder; release 1.4 | GDS, full sign-off (30 passed; rebuilt failed before the views were committed, then passed), views; at 36769f1 `make ready-signoff` SIGNOFF PASS (31 passed) and the release run SIGNOFF PASS (32 passed); read-back, scripts | +4.6 (sign-off, extracted) | 0 | +2.3 (sign-off, SS to FF) | incremental | 0 router, 0 deck markers | 10,285; 3 cells added, 5 nets routed again | [release_1_4.rst](release_1_4.rst) |

Studies on existing databases, without a flow run of their own:

| Record | What it decided |
|---|---|
| [ir_2.rst](ir_2.rst) | the floorplan IR study calibrated against route-1's sign-off figure, and the 4 um top mesh |
| [rtl_check_1.rst](rtl_check_1.rst) | synthesis settings that keep every RTL register and its name, judged by sign-off's rtl check on the synthesized netlist |
| [exceptions_1.rst](exceptions_1.rst) | which exception covers which endpoints in each mode |
| [mutants_2.rst](mutants_2.rst) | the bench's cell_fault run and the survivors left |
| [handoff_1.rst](handoff_1.rst) | hand-off models without the clock drivers, with the block's derates and early tables, and the read-back at a small top |
| [handoff_2.rst](handoff_2.rst) | the read-back's flat reference with the port wires, the inputs' slew in place of their driving cell, the Liberty timing checks in the derated model, with which route-2's views read back within 0.37 ps |
