# Gusset-LLR

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. It takes 12 six-bit samples per cycle of a 1.0368 GHz core clock from the deserializer, equalizes them with a feed-forward equalizer trained on each burst's preamble, calibrates each burst from histograms of its equalized preamble, and sends 12 six-bit LLRs per cycle to the LDPC decoder. One instance serves one PON port. It is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

![Routed layout](runs/layout_route.png)

Run ready-3 (release 1.4) after routing, north up, each cell coloured by its unit (cells that synthesis left unnamed take the unit of the registers around them), the 17 SRAMs outlined in their unit's colour, the clock tree in black. `make layout-picture` draws it.

## Release 1.4

Release 1.4 mends two faults of release 1.3 (doc/design_review.rst, rows 54 and 55). `desc_ready` was still high at the edge at which a core reset takes effect, so a descriptor offered there completed its handshake and was lost to the reset. It is now low at that edge. And mode `mbist` held the BIST select at 1 by case analysis, so the paths that the select launches into about 1,330 collar mux selects were timed at the core clock in no sign-off mode. `mbist` now leaves the select free. The RTL fix is an ECO on release 1.3's final database: the RTL and bench changes are the patch `eco/desc_ready_reset.patch`, which make applies to a copy of release 1.3's patched sources under `build/ready`, and `flow/eco_ready.tcl` adds an inverter and a NOR2 before the `desc_ready` port buffer, with a buffer of its own on the reset synchronizer's output (doc/plan.rst, section Release 1.4). Releases 1.2 and 1.3 keep their sources and scripts, and their configurations sign them off with the corrected `mbist` constraints. Release 1.4 has its own configuration, `signoff/gusset_llr_ready.toml`, with the locked limits, a `[frozen]` table on release 1.3's final database and its own goals. Its views are in `views/1.4`.

Figures come from run ready-3, `make ready` and its sign-off in the build folder of run clip-5, which rebuilt releases 1.2 and 1.3 from this release's sources on a newly installed machine (runs/release_1_4.rst). With `views/1.4` committed, its full sign-off run ended `SIGNOFF PASS gusset_llr_ready: 31 passed` and its release run `SIGNOFF PASS gusset_llr_ready: 32 passed`. Every layout figure rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `desc_ready` at the edge at which a core reset takes effect | low | low in the three trials of `test=core_reset`; release 1.3's RTL fails them, and the planted fault that removes the gate is caught | signoff bench, faults |
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` on the patched copy |
| Preamble-to-first-LLR latency | at most 128 cycles | 119 | bench `test=workload` |
| Bench runs on the patched RTL | all pass | 16 of 16 items | signoff bench |
| Final netlist against the patched RTL | matches | matches | signoff equiv, rtl |
| BIST and the bench runs on the routed netlist | pass | 24 of 24 gate simulations (synthesized and routed netlists) | signoff gatesim |
| Line and branch coverage | 90% each | 99.6% and 98.7% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; the six survivors are proved equivalent | signoff mutants; `make mutant-proofs` |
| Setup in every mode at SS, TT and FF, the BIST select timed in `mbist` | met | +4.6 ps worst; the select's paths +72.6 ps at SS | signoff slack; `make select-slack` |
| Hold in every mode at SS, TT and FF | met | +2.3 ps worst (FF); the select's paths +21.3 ps at FF | signoff slack; `make select-slack` |
| Slew, capacitance and fanout | within limits | no pin over | signoff electrical |
| Release 1.3's layout kept | ports, pins, pin order, outline, placement | kept; no start cell moved or removed | signoff frozen |
| Cells added, moved | at most 20, none moved | 3 added, 0 moved | signoff frozen, goals |
| Nets routed again | at most 200 | 5 | signoff frozen, goals |
| Static IR drop | at most 2% per rail | 1.59% VDD, 1.01% VSS | signoff ir |
| Power on the workload | | 176.7 mW (release 1.3: 176.71 mW) | signoff power |
| DRC and LVS | clean | 0 DRC markers, LVS clean, 0 router violations | signoff drc, lvs, routing |
| Scan shift through every chain | passes | 16 of 16 chains of the routed netlist | `make ready-scan-shift` |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles (patched RTL) | `make ready-reset-xcheck` |
| SLVT share of cells | at most 35% | 10.6% | `make ready-layout-checks` |
| Output port drivers | x4, or at most 20 um to the port buffer | all 117 pass; `desc_ready`'s NOR2x2 sits 0.6 um from its port buffer | `make ready-layout-checks` |
| Clock skew (plan goal 40 ps) | goal | open: clk_core 54.2 ps (insertion 265.5 ps); clk_ring 24.9 ps | `make ready-layout-checks` |
| Hand-off read-back | within 3 ps | within 0.80 ps | `make ready-handoff-readback` |
| Release run | SIGNOFF PASS | SIGNOFF PASS gusset_llr_ready: 32 passed | `signoff run --release` at 36769f1 |

## Release 1.3

Release 1.3 adds one read-only ring register, `LLR_CLIPPED` at 0x28, which counts the payload words sent with at least one LLR clipped by `sat6` (doc/interface.rst). It is a functional ECO on release 1.2's final database: the RTL, bench, model and case changes are the patch `eco/llr_clipped.patch`, which make applies to a copy under `build/clip`, and `flow/eco_clip.tcl` adds the synthesized logic of `eco/clip_logic.sv` to the routed database by query (doc/plan.rst, section Release 1.3). Release 1.2's sources and flow scripts are unchanged, so `make` still rebuilds release 1.2 and `signoff/gusset_llr.toml` still signs it off. The ECO has its own configuration, `signoff/gusset_llr_clip.toml`, with the same locked limits, a `[frozen]` table on release 1.2's final database and its own goals. Release 1.3's views are in `views/1.3`, release 1.2's in `views/1.2`.

Figures come from run clip-4, `make clip` and `make clip-signoff` in the build folder of route-9, the rebuild of release 1.2 from a clean checkout, whose layout equals route-8's (runs/release_1_3.rst). Route-10, one `make signoff` from a clean checkout of a42f546 through both configurations, gave the same figures. The release run of release 1.3 (commit b478031) on the same database passed every check. Every layout figure rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` on the patched copy |
| Preamble-to-first-LLR latency | at most 128 cycles | 119 | bench `test=workload` |
| Bench runs on the patched RTL | all pass | 16 of 16 items; on release 1.2's RTL the patched bench fails 10 of 12 runs, on 0x28 alone | signoff bench |
| `LLR_CLIPPED` wraps at 65536 | proved | proved (abc pdr); the proof fails on a saturating counter | `make clip-proof` |
| Final netlist against the patched RTL | matches | matches (5 of 30,351 points rest on random runs) | signoff equiv, rtl |
| BIST and the new runs on the routed netlist | pass | 24 of 24 gate simulations (synthesized and routed netlists) | signoff gatesim |
| Line and branch coverage | 90% each | 99.6% and 98.7% (98.5% before the bench tests of ecab057) | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; none survives in the new logic. Another draw (seed 3): 26 of 30 and 16 of 20 at 4abea03 (runs/release_1_3.rst) | signoff mutants |
| Setup in every mode at SS, TT and FF | met | +4.6 ps worst | signoff slack |
| Hold in every mode at SS, TT and FF | met | +2.3 ps worst (FF) | signoff slack |
| Slew, capacitance and fanout | within limits | no pin over | signoff electrical |
| Release 1.2's layout kept | ports, pins, pin order, outline, placement | kept; no start cell moved or removed | signoff frozen |
| Cells added, moved | at most 600, none moved | 350 added, 0 moved, 0 removed, 0 resized | signoff frozen, goals |
| Nets routed again | at most 2,000 | 1,063 | signoff frozen, goals |
| Static IR drop | at most 2% per rail | 1.59% VDD, 1.01% VSS | signoff ir |
| Power on the workload | within 1% of release 1.2 (176.7 mW) | 176.7 mW (+0.03%) | signoff power |
| DRC and LVS | clean | 0 DRC markers, LVS clean, 0 router violations | signoff drc, lvs, routing |
| Scan shift through every chain | passes | 16 of 16 chains of the ECO's routed netlist | `make clip-scan-shift` |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles (patched RTL) | `make clip-reset-xcheck` |
| SLVT share of cells | at most 35% | 10.6% | `make clip-layout-checks` |
| Output port drivers | x4, or at most 20 um to the port buffer | all pass | `make clip-layout-checks` |
| `clk_core` skew and insertion | at most 2 ps worse than release 1.2 | 54.2 ps (+0.6), 265.5 ps (+0.7) | `make clip-layout-checks` |
| Clock skew (plan goal 40 ps) | goal | open: clk_core 54.2 ps; clk_ring 24.9 ps | `make clip-layout-checks` |
| Hand-off read-back | within 3 ps | within 0.80 ps | `make clip-handoff-readback` |
| Release run | SIGNOFF PASS | SIGNOFF PASS gusset_llr_clip: 31 passed | `signoff run --release` at b478031 |

### Release 1.3 against release 1.2

| Figure | Release 1.2 (route-8) | Release 1.3 (clip-4) |
|---|---|---|
| Cells added, removed, resized, moved | | 350, 0, 0, 0 (fill is taken out and put back in place) |
| Nets routed again | | 1,063 (sign-off); the ECO routed 1,051, 536 of them for start wires over new cells |
| Setup WNS, func and mbist (SS, TT, FF) | +4.8, +133.0, +176.7 ps | +4.6, +132.1, +176.3 ps |
| Setup WNS, shift (SS, TT, FF) | +912.8, +1,328.7, +1,566.2 ps | +908.3, +1,324.3, +1,561.8 ps |
| Hold WNS, every mode (SS, TT, FF) | +10.9, +9.6, +3.7 ps | +10.8, +9.5, +2.3 ps |
| Power on the workload (SS) | 176.66 mW | 176.71 mW |
| Clock network power | 3.35 mW | 3.36 mW |
| Cell area | 10,239 um2 | 10,285 um2 |
| Cells after routing, taps and fill aside | 73,943 | 74,293 |
| Wire length | 377,643 um | 384,905 um |
| Scan chains | 3 and 5: 579; 13: 577; 15: 459 flops | 3: 595; 13: 594; 15: 475; the rest unchanged |
| clk_core skew, insertion (SS, derates off) | 53.6 ps, 264.8 ps | 54.2 ps, 265.5 ps |
| clk_ring skew, insertion | 20.2 ps, 159.0 ps | 24.9 ps, 163.6 ps |
| Worst clock pin slew at TT (limit 60 ps) | 59.8 ps | 59.8 ps |
| Static IR drop | 1.59% | 1.59% |
| ECO stage at 12 threads | | 18.8 min from the start database to the final database and GDS (ECO script 12.1 min, final report 5.4 min, GDS 1.0 min) |

## Release 1.2

Figures come from run route-8 (runs/route_7.rst), the flow of release 1.2: `make signoff` in a clone whose build folder held route-6's stages up to placement, which had not changed, so it ran from the tree step to GDS, sign-off and the project's scripts. Every layout figure rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` |
| Preamble-to-first-LLR latency | at most 128 cycles | 119 | bench `test=workload` |
| Bench runs on RTL | all pass | 16 of 16 items | signoff bench |
| Slew, capacitance and fanout | within limits | worst slew 287.7 ps against 320 ps, no pin over | signoff electrical |
| Final netlist against the RTL | matches | matches (5 of 30,204 points rest on random runs) | signoff rtl, equiv |
| BIST on RTL and on the routed netlist | passes | passes on RTL and in gate simulation of the synthesized and the routed netlist, with a fault in each SRAM in turn and a coupling fault in macro 5 | signoff bench and gatesim (24 of 24) |
| Line and branch coverage | 90% each | 99.6% and 98.5% | signoff coverage, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| Standard cells (planned about 50,000) | at most 100,000 | 73,004 synthesized (17 macros aside); 73,943 after routing, taps and fill aside | signoff size, `make layout-checks` |
| Setup in every mode at SS with OCV | met | +4.8 ps worst, every mode at SS, TT and FF | signoff slack |
| Hold in every mode at SS and FF | met | +3.7 ps worst, every mode at SS, TT and FF | signoff slack |
| Starting utilization | 54% | 54% at the floorplan, 55.0% final | `make layout-checks` |
| Static IR drop | at most 2% per rail | 1.59% VDD, 1.01% VSS | signoff ir |
| SLVT share of cells | at most 35% | 10.6% | `make layout-checks` |
| Last driver of each output port | x4 or stronger, or at most 20 um of wire to the port buffer | all 117 pass | `make layout-checks` |
| Clock insertion (plan goal 300 ps) | goal | clk_core 264.8 ps, clk_ring 159.0 ps | `make layout-checks` |
| Clock skew (plan goal 40 ps) | goal | open: clk_core 53.6 ps; clk_ring 20.2 ps | `make layout-checks` |
| DRC and LVS | clean | 0 DRC markers, LVS clean, 0 router violations | signoff drc, lvs, routing |
| Scan shift through every chain | passes | 16 of 16 chains on the routed netlist | `make scan-shift` |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles after release | `make reset-xcheck` |

## Releases

Releases are named by commit. Release 1.0 is commit e1fd8e8, with run route-3, release 1.1 is commit 4e254ce, with run route-6, release 1.2 is commit 6badbfc, with run route-8, release 1.3 is commit b478031, with run clip-4, and release 1.4 is commit 296536e, which adds `views/1.4`, with run ready-3 (above). Release 1.2 trims the clock tree by leaf and gate size and orders the scan chains by clock leaf, on the same frozen RTL, outline, macro places and pin order. Against the earlier releases, on each release's final database:

| Figure | Release 1.0 (route-3) | Release 1.1 (route-6) | Release 1.2 (route-8) |
|---|---|---|---|
| clk_core skew, insertion (SS, derates off) | 77.5 ps, 370.6 ps | 64.0 ps, 274.1 ps | 53.6 ps, 264.8 ps |
| clk_ring skew, insertion | 31.9 ps, 167.4 ps | 25.5 ps, 169.5 ps | 20.2 ps, 159.0 ps |
| SRAM clocks ahead of the mean register at SS | histograms 109 to 144 ps, symbol buffers 55 to 61 ps | histograms 48 to 61 ps, coefficients 55 ps, symbol buffers 44 to 46 ps | histograms 55 to 67 ps, coefficients 62 ps, symbol buffers 48 to 51 ps |
| Hold cells from the tree step, global route and ECO | 3,370 + 375 + 0 = 3,745 | 1,750 + 287 + 0 = 2,037 | 1,091 + 76 + 1 = 1,168 |
| Cells after routing, taps and fill aside | 77,988 | 74,780 | 73,943 |
| Cell area | 10,633 um2 | 10,340 um2 | 10,239 um2 |
| Wire length | 380,619 um | 379,530 um | 377,643 um |
| Power on the workload (SS) | 179.7 mW | 176.9 mW | 176.7 mW |
| Clock network power, share | 6.46 mW, 3.6% | 3.67 mW, 2.1% | 3.35 mW, 1.9% |
| Setup and hold WNS, every mode and corner | +9.8 ps, +4.1 ps | +3.5 ps, +2.7 ps | +4.8 ps, +3.7 ps |
| Static IR drop, VDD and VSS | 1.59%, 1.01% | 1.59%, 1.01% | 1.59%, 1.01% |
| Worst clock pin slew at TT (limit 60 ps) | | 55.2 ps | 59.8 ps |

Power and its clock share are sign-off's `power` figures (`power_mw`, `clock_power_mw`); release 1.0's were read by `signoff run --only power,ir` on a rebuild of its flow, whose routed database equals route-3's.

## Status

Release 1.4 is commit 296536e, which adds `views/1.4`, written by `make ready-handoff` from run ready-3's database. On that database, with the views in place, `make ready-signoff` ended `SIGNOFF PASS gusset_llr_ready: 31 passed; not applicable: antenna, levels, record`, and `signoff run signoff/gusset_llr_ready.toml --release` ended `SIGNOFF PASS gusset_llr_ready: 32 passed; not applicable: antenna, levels`, with the locked limits, the `[frozen]` table, the goals, the committed views, the planted fault and the recorded figures compared (both at 36769f1). Its scripts pass except the skew goal: the scan shift through all 16 chains, the four-state reset simulation, the hand-off read-back (within 0.80 ps of flat timing), the SLVT share and the output port drivers. The six mutants that survive the draws on release 1.4's sources are each proved equivalent by `make mutant-proofs`, whose negative controls fail as they must.

Releases 1.2 and 1.3 were rebuilt from release 1.4's sources on a newly installed machine (run clip-5) and signed off with the corrected `mbist` constraints: `SIGNOFF PASS gusset_llr: 30 passed` and `SIGNOFF PASS gusset_llr_clip: 31 passed`, every figure as recorded at their release except one more timed endpoint and one exception fewer (the case analysis on the select). Release 1.3 is commit b478031, and its release run on run clip-4's database ended `SIGNOFF PASS gusset_llr_clip: 31 passed` (32 with the planted fault added at eea1c53). Release 1.2 is commit 6badbfc, and its release run on run route-8's database ended `SIGNOFF PASS gusset_llr: 31 passed`. Route-9, route-10 and clip-5 rebuilt release 1.2 from clean checkouts with route-8's layout, and route-10 ran one `make signoff` from a clean checkout through releases 1.2 and 1.3 (runs/release_1_3.rst). No single `make signoff` from a clean checkout has run through all three releases: the three sign-offs run one after another, so it takes about seven hours on this machine, and release 1.4's flow, ECO stages and sign-offs ran as separate makes in one build folder (runs/release_1_4.rst).

The block is not signed off on the plan's skew goal: `make layout-checks` reads `clk_core` skew 53.6 ps against 40 ps on release 1.2 and 54.2 ps on releases 1.3 and 1.4, so `make signoff` exits non-zero on that check. Insertion, 265.5 ps, meets its 300 ps goal. Three tree designs have missed the skew goal (runs/route_7.rst), and the item stands in signoff/pending with its figures and causes: the check takes the earliest register by its early arrival, 15 to 20 ps below its late one through the Liberty's pin capacitance ranges; the tree step's estimate overstates the long upper clock nets by branch, so the routed tree parts from the trimmed one by 4 to 21 ps; and the trim's slew limit holds the earliest leaves at BUFx6f. The worst clock pin slew at TT is 59.8 ps, 0.2 ps inside sign-off's limit, on a histogram register behind a leaf that the trim made smaller, so the trim's slew limit cannot be relaxed as it stands. An ECO stage that must route on a database where the router meets DRT-1231 can stop with violations (route-7). Every layout figure rests on the typical-only SRAM views.

The RTL is frozen from commit c4a21bf. The outline is frozen with it: die 211.248 x 132.84 um (28,062 um2), core 209.088 x 130.68 um. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. No RTL changed after freeze.

The design is flat: one level, `gusset_llr`, so sign-off timing is flat timing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks and `signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, and beside the ECOs' model self-checks and benches on their patched copies (`make clip-bench`, `make ready-bench`) the wrap proof (`make clip-proof`) and the proofs of the surviving mutants (`make mutant-proofs`); then the floorplan, scan, constraint and supply checks beside `signoff run --early` on the globally placed database. The scan shift simulation runs in `make signoff`, on the routed netlist.

`make signoff` builds everything to GDS (`make cts`, `make route`, `make finish`, then `make eco`, which repairs the routed database and makes the final database, SPEF and GDS from it), runs the full `signoff run signoff/gusset_llr.toml`, and then the project's own scripts: the scan shift through every chain of the routed netlist (`make scan-shift`), the SLVT share, utilization, clock skew and insertion, output port drivers and the IR read-back (`make layout-checks`), and the four-state reset simulation (`make reset-xcheck`). It then runs the ECO (`make clip`: the patched copy, its synthesis, the synthesis of `eco/clip_logic.sv` and `flow/eco_clip.tcl` on the final database) and `make clip-signoff`: the views of release 1.3, `signoff run signoff/gusset_llr_clip.toml`, and the same scripts on the ECO's database (`make clip-proof`, `clip-scan-shift`, `clip-layout-checks`, `clip-reset-xcheck`, `clip-handoff-readback`). Last come release 1.4's ECO (`make ready`: its patched copy, the copy's synthesis and `flow/eco_ready.tcl` on release 1.3's final database) and `make ready-signoff`, with the same scripts (`ready-scan-shift`, `ready-layout-checks`, `ready-reset-xcheck`, `ready-handoff-readback`). It takes hours, and every make in one build folder must be given the same `NUM_CORES`, because the thread count is part of each stage's content stamp. `make handoff` writes the views for the receiver integrator (doc/integration.rst), and `make handoff-readback` reads them back at a top level. Other targets: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make ir-floorplan`, `make cases` (regenerates tests/cases from the model), `make select-slack` (the BIST select's worst setup and hold in mode `mbist` at SS, TT and FF on a final database), `make mutant-proofs` (the formal proofs that the surviving mutants of release 1.4's draws are equivalent, with their negative controls), `make clock-levels` (the core clock's path to its earliest and latest registers stage by stage, and its wiring by layer, on the final database against the tree database).

Required tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, SymbiYosys with ABC and Yices, Verilator, Icarus Verilog, KLayout, GNU patch, Python 3 with pytest, and `signoff`, which is the project's sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top `gusset_llr`; rtl/mem holds the macro wrappers with their BIST collars |
| tb/ | top-level testbench and the behavioural SRAM models |
| model/ | bit-accurate reference model, channel model and case generator |
| tests/ | generated cases (tests/cases), the model's self-checks, the planted faults of the ECO configurations (tests/faults) and the formal harnesses of the mutant proofs (tests/formal/mutants) |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | OpenROAD-flow-scripts configuration (config.mk to placement, route.mk after it) and the project's own floorplan, power grid, scan, placement and clock tree hooks, the repair ECO on the routed database, the LLR_CLIPPED ECO (eco_clip.tcl with its cell list reader and synthesis settings), the desc_ready ECO (eco_ready.tcl) and the BIST select's timing report |
| scripts/ | flow-side checks, scan shift simulation, layout checks, hand-off and the mutant proofs |
| signoff/ | sign-off configurations of release 1.2 and of the ECOs of releases 1.3 and 1.4, their shared settings, and the locked limits |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
| eco/ | release 1.3's ECO (the patch of RTL, bench, model and cases, the added logic as the ECO inserts it, and the wrap proof) and release 1.4's patch of RTL and bench, applied on top |
| views/ | hand-off abstract (LEF) and timing models (Liberty at SS and FF, late and early): views/1.2 from release 1.2's final database (`make handoff`), views/1.3 from release 1.3's ECO (`make clip-handoff`), views/1.4 from release 1.4's (`make ready-handoff`); each configuration's sign-off run holds its own equal to the rebuilt ones |
