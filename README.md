# Gusset-LLR

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. It takes 12 six-bit samples per cycle of a 1.0368 GHz core clock from the deserializer, equalizes them with a feed-forward equalizer trained on each burst's preamble, calibrates each burst from histograms of its equalized preamble, and sends 12 six-bit LLRs per cycle to the LDPC decoder. One instance serves one PON port. It is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

![Routed layout](runs/layout_route.png)

Run route-2 after routing (route-3, the release run, has the same database), north up, each cell coloured by its unit (cells that synthesis left unnamed take the unit of the registers around them), the 17 SRAMs outlined in their unit's colour, the clock tree in black. `make layout-picture` draws it.

## Targets

Figures come from run route-3 (runs/route_3.rst): a clean clone of commit bdc0de9 taken from synthesis to GDS, signed off and checked by one uninterrupted `make signoff`, and the release run `signoff run --release` at the release commit e1fd8e8 on its database. Its databases and sign-off figures equal route-2's. Every layout figure rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` |
| Preamble-to-first-LLR latency | at most 128 cycles | 119 | bench `test=workload` |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench |
| Slew, capacitance and fanout | within limits | worst slew 307.1 ps against 320 ps, no pin over | signoff electrical |
| Final netlist against the RTL | matches | matches (5 of 30,204 points rest on random runs) | signoff rtl, equiv |
| BIST on RTL and on the routed netlist | passes | passes on RTL and in gate simulation of the synthesized and the routed netlist, with a fault in each SRAM in turn and a coupling fault in macro 5 | signoff bench and gatesim (24 of 24) |
| Line and branch coverage | 90% each | 99.6% and 98.5% | signoff coverage, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| Standard cells (planned about 50,000) | at most 100,000 | 73,004 synthesized (17 macros aside); 77,988 after routing, taps and fill aside | signoff size |
| Setup in every mode at SS with OCV | met | +9.8 ps worst, every mode at SS, TT and FF | signoff slack |
| Hold in every mode at SS and FF | met | +4.1 ps worst, every mode at SS, TT and FF | signoff slack |
| Starting utilization | 54% | 54% at the floorplan, 56.5% final | `make layout-checks` |
| Static IR drop | at most 2% per rail | 1.59% VDD, 1.01% VSS (runs/ir_vdd.png, runs/ir_vss.png) | signoff ir |
| SLVT share of cells | at most 35% | 10.4% | `make layout-checks` |
| Last driver of each output port | x4 or stronger, or at most 20 um of wire to the port buffer | the rebuild of release 1.0 fails on 5 (`desc_ready`, NOR2x1 over 112.1 um, and `llr_data[8]` to `[11]`); run ports-1 passes all 117 after placement, not yet routed | `make layout-checks` |
| Clock skew and insertion (plan goals 40 ps, 300 ps) | goals | open: clk_core 77.5 ps skew, 370.6 ps insertion; clk_ring 31.9 ps, 167.4 ps | `make layout-checks` |
| DRC and LVS | clean | 0 DRC markers in the 62 windows the deck ran, LVS clean, 0 router violations | signoff drc, lvs, routing |
| Scan shift through every chain | passes | 16 of 16 chains on the routed netlist | `make scan-shift` |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles after release | `make reset-xcheck` |

## Status

Release 1.0 is commit e1fd8e8 (tag v1.0). Its run, route-3, is one uninterrupted `make signoff` from a clean clone of bdc0de9, whose flow e1fd8e8 keeps unchanged; it ended `SIGNOFF PASS gusset_llr: 28 passed`, and the release run at e1fd8e8 on the same database ended `SIGNOFF PASS gusset_llr: 31 passed; not applicable: frozen, antenna, levels`, with the locked limits and the committed views (`rebuilt`) compared. Scan shift through all 16 chains, the four-state reset simulation, the SLVT share, the utilization, the IR read-back and the hand-off read-back (every port group within 0.37 ps of flat timing) pass.

The block is not signed off on the plan's clock tree goals: `make layout-checks` reads `clk_core` skew 77.5 ps against 40 ps and insertion 370.6 ps against 300 ps, so `make signoff` exits non-zero on that check alone. After three attempts the item stands in signoff/pending; the third tree, routed in run route-4, reads 68.9 and 333.5 ps and is not on main. A fresh clone of the release with an empty HOME ran `.ci/run` in 15.2 minutes. Still open: three mutant survivors (26 of 30 caught) and the typical-only SRAM views under every layout figure. The NOR2x1 that drives 112 um to the `desc_ready` port buffer, and four INVx1 that drive 24 to 36 um to the `llr_data[8]` to `[11]` buffers, each get a BUFx4 beside them at placement from commit 7fe5f49 on (run ports-1). That flow has been placed but not routed or signed off, and the committed views are still route-3's.

The RTL is frozen from commit c4a21bf. The outline is frozen with it: die 211.248 x 132.84 um (28,062 um2), core 209.088 x 130.68 um. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. No RTL changed after freeze.

The design is flat: one level, `gusset_llr`, so sign-off timing is flat timing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks and `signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, then the floorplan, scan, constraint and supply checks beside `signoff run --early` on the globally placed database. The scan shift simulation runs in `make signoff`, on the routed netlist.

`make signoff` builds everything to GDS (`make cts`, `make route`, `make finish`, then `make eco`, which repairs the routed database and makes the final database, SPEF and GDS from it), runs the full `signoff run signoff/gusset_llr.toml`, and then the project's own scripts: the scan shift through every chain of the routed netlist (`make scan-shift`), the SLVT share, utilization, clock skew and insertion, output port drivers and the IR read-back (`make layout-checks`), and the four-state reset simulation (`make reset-xcheck`). It takes hours. `make handoff` writes the views for the receiver integrator (doc/integration.rst), and `make handoff-readback` reads them back at a top level. Other targets: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make ir-floorplan`, `make cases` (regenerates tests/cases from the model), `make clock-levels` (the core clock's path to its earliest and latest registers stage by stage, and its wiring by layer, on the final database against the tree database).

Required tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `signoff`, which is the project's sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top `gusset_llr`; rtl/mem holds the macro wrappers with their BIST collars |
| tb/ | top-level testbench and the behavioural SRAM models |
| model/ | bit-accurate reference model, channel model and case generator |
| tests/ | generated cases (tests/cases) and the model's self-checks |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | OpenROAD-flow-scripts configuration (config.mk to placement, route.mk after it) and the project's own floorplan, power grid, scan, placement and clock tree hooks, and the ECO step on the routed database |
| scripts/ | flow-side checks, scan shift simulation, layout checks and hand-off |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface, integration notes and design review |
| runs/ | run table and records |
| views/ | hand-off abstract (LEF) and timing models (Liberty at SS and FF, late and early), written by `make handoff` from the final database; every sign-off run holds them equal to the rebuilt ones |
