# Gusset-LLR

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. It takes 12 six-bit samples per cycle of a 1.0368 GHz core clock from the deserializer, equalizes them with a feed-forward equalizer trained on each burst's preamble, calibrates each burst from histograms of its equalized preamble, and sends 12 six-bit LLRs per cycle to the LDPC decoder. One instance serves one PON port. It is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

![Routed layout](runs/layout_route.png)

Run route-1 after routing, north up: SRAMs in dark grey, cells coloured by unit (equalizer red, histograms blue, estimator light blue, mapper orange, ring node purple), other cells light grey. `make layout-picture` draws it.

## Targets

Function figures come from `make function-checks` at commit c4a21bf (the frozen RTL). Layout figures come from run route-1 (runs/route_1.rst), the frozen RTL taken to GDS, and from the full `signoff run` on its final database. The slew, setup and hold rows come from eco-1 (runs/eco_1.rst), the ECO stage on route-1's routed database, on whose result sign-off ran its electrical, slack, routing and drc checks only. Every layout figure rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` |
| Preamble-to-first-LLR latency | at most 128 cycles | 119 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 | signoff bench |
| Slew, capacitance and fanout | within limits | 0 pins over, worst slew 291.8 ps against 320 ps at SS (route-1 had scan_out_buffer_1/A at 326.6 ps) | signoff electrical, eco-1 |
| Final netlist against the RTL | matches | open: the random runs differ downstream of 949 unpaired registers; equiv and gatesim pass | signoff rtl |
| BIST on RTL and on the routed netlist | passes | passes on RTL and in gate simulation of the synthesized and the routed netlist, with a fault in each SRAM in turn | signoff bench and gatesim |
| Line and branch coverage | 90% each | 99.6% and 98.5% | signoff coverage, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | open: 25 of 30 (one survivor is equivalent), 18 of 20 | signoff mutants, signoff/pending |
| Standard cells (planned about 50,000) | at most 100,000 | 72,582 synthesized; 78,813 after routing, taps and fill aside | signoff size, route-1 |
| Setup in every mode at SS with OCV | met | +2.9 ps worst, every mode at SS, TT and FF (route-1 +3.5 ps) | signoff slack, eco-1 |
| Hold in every mode at SS and FF | met | +4.6 ps worst, every mode at SS, TT and FF (route-1 +4.7 ps) | signoff slack, eco-1 |
| Starting utilization | 54% | 54% at the floorplan, 56.3% final | route-1 |
| Static IR drop | at most 2% per rail | open: 2.52% VDD, 2.42% VSS, along the north edge (runs/ir_vdd.png) | signoff ir, route-1 |
| SLVT share of cells | at most 35% | 9.8% | `make layout-checks`, route-1 |
| Clock skew and insertion (plan goals 40 ps, 300 ps) | goals | open: clk_core 89.9 ps skew, 411.4 ps insertion; clk_ring 27.5 ps, 166.0 ps | `make layout-checks`, route-1 |
| DRC and LVS | clean | 0 DRC markers, LVS clean, 0 router violations; on eco-1 0 DRC markers and 0 router violations, LVS not run | signoff drc, lvs, routing |
| Scan shift through every chain | passes | 16 of 16 chains on the routed netlist of route-1; CI shifts the placed one | `make scan-shift` |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles after release | `make reset-xcheck` |

## Status

The frozen RTL has been taken through the whole flow to GDS once (run route-1) and through one full `signoff run`, which ended `SIGNOFF FAIL` on three checks and one open item. It is not signed off. Each miss is now listed with its figure in signoff/pending; the run has not been repeated with those rows. Met: timing in every mode at every corner, the clock checks, DRC, LVS, routing, gate simulation of every bench run on both netlists, equivalence, crossings, power, throughput and latency. Open: the static IR drop on both rails (2.52% and 2.42%), the `rtl` check, one mutant short of the bar, and the clock tree's skew and insertion against the plan's goals. The misses and their causes are in runs/route_1.rst. route-1's one slew miss, on a scan output wire, is mended by the ECO stage (`make eco`, run eco-1 in runs/eco_1.rst), which buffered the wire on the routed database; the full `signoff run` has not been repeated on its result.

The RTL is frozen from commit c4a21bf. The outline is frozen with it: die 211.248 x 132.84 um (28,062 um2), core 209.088 x 130.68 um. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

The design is flat: one level, `gusset_llr`, so sign-off timing is flat timing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, constraint and supply checks, then `signoff run --early` and the scan shift simulation on the placed database.

`make signoff` builds everything to GDS (`make cts`, `make route`, `make finish`, then `make eco`, which repairs the routed database and makes the final database, SPEF and GDS from it), runs the full `signoff run signoff/gusset_llr.toml`, and then the project's own scripts: the scan shift through every chain of the routed netlist (`make scan-shift`), the SLVT share, utilization, clock skew and insertion and the IR read-back (`make layout-checks`), and the four-state reset simulation (`make reset-xcheck`). It takes hours. `make handoff` writes the views for the receiver integrator (doc/integration.rst). Other targets: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make ir-floorplan`, `make cases` (regenerates tests/cases from the model).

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
