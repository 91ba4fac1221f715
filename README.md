# Gusset-LLR

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. It takes 12 six-bit samples per cycle of a 1.0368 GHz core clock from the deserializer, equalizes them with a feed-forward equalizer trained on each burst's preamble, calibrates each burst from histograms of its equalized preamble, and sends 12 six-bit LLRs per cycle to the LDPC decoder. One instance serves one PON port. It is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

![Placed layout](runs/layout_place.png)

Run place-4 after detailed placement: SRAMs in dark grey, registers coloured by unit (equalizer red, histograms blue, estimator light blue, mapper orange, ring node purple), other cells light grey. `make layout-picture` draws it.

## Targets

Figures from the bench and function checks come from `signoff run --only lock,design,bench,coverage,mutants` at commit fe6dbc1, repeated with the same results after the descriptor-path change of 8284386 (runs/trial_netlist.rst); placed figures from run place-4 (runs/place_4.rst), which rest on the typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | bench `test=workload` |
| Preamble-to-first-LLR latency | at most 128 cycles | 118 | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 | signoff bench |
| Line and branch coverage | 90% each | 99.6% and 98.5% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| Standard cells (planned about 50,000) | at most 100,000 | 68,172 logic cells, 73,777 in all | signoff size, 3-tap netlist |
| Setup in func and mbist at SS with OCV | met | WNS -28.8 ps, TNS -159 ps after placement, ideal clocks | place-4 |
| Hold at FF | met | open: not yet run (+10.5 ps at SS, ideal clocks) | place-4 |
| Starting utilization | 54% | 54.1% at the floorplan, 53.8% placed | place-4 |
| Static IR drop | at most 2% per rail | open: 2.23% VDD, 1.43% VSS, worst in the east band, logic at default activity | place-4, runs/ir_floorplan.rst |
| SLVT share of cells | at most 35% | about 11%, counted by hand in the place-4 database; no project script yet | place-4 |
| Outputs after reset, four-state Icarus simulation | no unknown control output | none unknown over 1,000 core cycles after release | `make reset-xcheck` |
| Port budgets, exceptions, constraints in every mode | as the specification | pass | `signoff run --early` on place-4 |

## Status

The design is placed, not routed, and not signed off. Closed: the specification (the design plan and the interface document in doc/), the design review table, the full-size RTL at `FFE_TAPS` 3, the reference model and its cases, the self-checking testbench, the constraints of the three modes, and the flow through detailed placement with its floorplan, power grid, scan swap and chain stitching. Open: the estimator's divider paths (the only failing setup paths after placement), the clock tree, hold at FF, routing, GDS and the full sign-off run, the IR drop in the east band, and RTL freeze with the outline.

The design is flat: one level, `gusset_llr`, so sign-off timing is flat timing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the floorplan, constraint and supply checks, and `signoff run --early` on the placed database. Other targets: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make ir-floorplan`, `make cases` (regenerates tests/cases from the model), `make reset-xcheck` (the four-state reset simulation in Icarus, also run by the model tests).

Required tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `signoff`, which is the project's sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, top `gusset_llr`; rtl/mem holds the macro wrappers with their BIST collars |
| tb/ | top-level testbench and the behavioural SRAM models |
| model/ | bit-accurate reference model, channel model and case generator |
| tests/ | generated cases (tests/cases) and the model's self-checks |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | OpenROAD-flow-scripts configuration and the project's own floorplan, power grid, scan and placement hooks |
| scripts/ | flow-side checks of the placed design |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan, interface and design review |
| runs/ | run table and records |
