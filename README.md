# Gusset-LLR

Gusset-LLR is the upstream burst equalizer and LLR calibrator of a 50G-PON OLT receiver. It takes 12 six-bit samples per cycle of a 1.0368 GHz core clock from the deserializer, equalizes them with a feed-forward equalizer trained on each burst's preamble, calibrates each burst from histograms of its equalized preamble, and sends 12 six-bit LLRs per cycle to the LDPC decoder. One instance serves one PON port. It is built flat in ASAP7 with OpenROAD-flow-scripts, with 17 SRAM macros, full scan and memory BIST.

![Placed layout](runs/layout_place.png)

The design is not signed off. It has been placed, not yet routed, and the table shows what has been measured so far.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| LLRs per payload cycle, back-to-back bursts | at least 12 | 12 | signoff bench, run `test=workload` (runs/trial_netlist.rst) |
| Preamble-to-first-LLR latency | at most 128 cycles | 118 | signoff bench, run `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 | signoff bench |
| Line and branch coverage | at least 90% | see runs/trial_netlist.rst | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| Standard cells (planned about 50,000) | at most 100,000 (ceiling) | see runs/trial_netlist.rst | signoff size |
| Setup and hold in every mode, SS and FF with OCV | met | open: placed timing only, see runs/ | flow placement |
| Static IR drop | at most 2% per rail | open: floorplan estimate only | runs/ |
| SLVT share of cells | at most 35% | open | |
| Starting utilization | 54% | see runs/ | CI floorplan check |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the full-size RTL, the reference model and its cases, the self-checking testbench, and the constraints of the three modes. Open: timing closure after placement, clock tree, routing, GDS and the full sign-off run, and RTL freeze with the outline.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/gusset_llr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan, constraint and supply checks, and `signoff run --early` on the placed database. Other targets: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make ir-floorplan`, `make cases` (regenerates tests/cases from the model).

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
