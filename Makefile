# Gusset-LLR build

SHELL := /bin/bash
.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Physical flow (OpenROAD-flow-scripts through placement)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 4
SIGNOFF_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# RTL may name other sources for a flow experiment (make place RTL=... FLOW_BUILD=build/flow_dev/...)
RTL ?=
RTL_FILES = $(if $(RTL),$(RTL),$(shell python3 flow/rtl_files.py files 2>/dev/null))

build_dir = $(abspath $(FLOW_BUILD))
ORFS_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(if $(RTL),VERILOG_FILES='$(abspath $(RTL))' VERILOG_INCLUDE_DIRS=)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(build_dir) GUSSET_BUILD=$(build_dir) $(ORFS_SETTINGS)
# Clock tree, routing and finishing read route.mk, which adds their settings to config.mk
ORFS_LATE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/route.mk \
  WORK_HOME=$(build_dir) GUSSET_BUILD=$(build_dir) $(ORFS_SETTINGS)
RESULTS = $(FLOW_BUILD)/results/asap7/gusset_llr/base
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/gusset_llr/eco
STAMPS = $(FLOW_BUILD)/stamps
PLACED = $(RESULTS)/3_place.odb
FINAL = $(ECO_RESULTS)/6_final.odb

# A stage reruns when the content of its inputs or settings changes. Each .sum file is
# rewritten only when its hash changes, so make compares stamps that move with content.
define content_sum
	@mkdir -p $(STAMPS)
	@{ echo "$(ORFS_SETTINGS)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

MACRO_INPUTS = flow/macro_views.py
YOSYS_INPUTS = $(RTL_FILES) flow/synth.mk flow/synth_canonicalize.tcl flow/rtl_files.py $(if $(RTL),,$(wildcard design.json))
SDC_INPUTS = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/synth.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/place_supplies.tcl
CTS_INPUTS = flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/scan_reorder.tcl
ROUTE_INPUTS = flow/route.mk
FINISH_INPUTS = flow/route.mk flow/final_rc.tcl
ECO_INPUTS = flow/route.mk flow/final_rc.tcl flow/eco.tcl

$(STAMPS)/macros.sum: $(MACRO_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/yosys.sum: $(YOSYS_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/sdc.sum: $(SDC_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/finish.sum: $(FINISH_INPUTS) FORCE
	$(content_sum)
$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(content_sum)

$(STAMPS)/macros.done: $(STAMPS)/macros.sum
	python3 flow/macro_views.py --platform $(FLOW_HOME)/platforms/asap7 --out $(FLOW_BUILD)/macros
	touch $@

$(STAMPS)/yosys.done: $(STAMPS)/yosys.sum $(STAMPS)/macros.done
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json is missing or names no files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist does not depend on the SDC (the ABC period is set in the flow configuration), so a
# change of constraints reruns only the step that reads them into the synthesized database
$(STAMPS)/synth.done: $(STAMPS)/yosys.done $(STAMPS)/sdc.sum
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# Global placement, with the scan chains and port buffers, is where CI stops
$(STAMPS)/gplace.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS_LATE) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	$(ORFS_LATE) do-route
	touch $@

# Fill, final report with extraction, and the GDS. The SRAMs ship no GDS (GDS_ALLOW_EMPTY).
$(STAMPS)/finish.done: $(STAMPS)/finish.sum $(STAMPS)/route.done
	$(ORFS_LATE) do-finish do-gds
	touch $@

# ECO on the routed database (flow/eco.tcl), written as 6_1_fill.odb of the flow variant eco,
# whose final report and GDS are then made by the stock steps. Its record is
# reports/asap7/gusset_llr/eco/6_eco.txt.
ORFS_ECO = $(ORFS_LATE) FLOW_VARIANT=eco
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/finish.done
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) GUSSET_ROUTED=$(abspath $(RESULTS)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS_ECO) do-6_report do-gds
	touch $@

.PHONY: cts route finish eco
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done
eco: $(STAMPS)/eco.done

.PHONY: synth floorplan gplace place ci-place early ir-floorplan timing-place check-floorplan exceptions-report select-slack FORCE
FORCE:

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gplace: $(STAMPS)/gplace.done
place: $(STAMPS)/place.done
GPLACED = $(RESULTS)/3_3_place_gp.odb

# Flow-side checks of the placed database: floorplan and scan targets, constraints against
# every mode, macros and supplies
check-floorplan: $(STAMPS)/place.done
	python3 scripts/check_floorplan.py --odb $(PLACED) --start-odb $(RESULTS)/2_floorplan.odb \
	  --config flow/config.mk --report $(FLOW_BUILD)/reports/check_floorplan.txt

# CI judges the globally placed database: floorplan and scan targets, constraints against every
# mode, macros and supplies
ci-place: $(STAMPS)/gplace.done
	python3 scripts/check_floorplan.py --odb $(GPLACED) --start-odb $(RESULTS)/2_floorplan.odb \
	  --config flow/config.mk --global-placement --report $(FLOW_BUILD)/reports/check_floorplan.txt
	python3 scripts/check_constraints.py --odb $(GPLACED) --build $(FLOW_BUILD) --threads $(NUM_CORES) --global-placement
	@echo "The constraint check must fail on tests/cases/constraints_broken:"
	python3 scripts/check_constraints.py --odb $(GPLACED) --build $(FLOW_BUILD) --threads $(NUM_CORES) --global-placement \
	  --sdc-dir tests/cases/constraints_broken --modes func --out $(FLOW_BUILD)/reports/constraints_broken \
	  > $(FLOW_BUILD)/reports/constraints_broken.txt; test $$? -eq 1
	grep -q "unconstrained endpoints" $(FLOW_BUILD)/reports/constraints_broken.txt
	grep -q "not found" $(FLOW_BUILD)/reports/constraints_broken.txt

early: $(STAMPS)/gplace.done
	signoff run signoff/gusset_llr.toml -j $(SIGNOFF_CORES) --early $(GPLACED) --out $(FLOW_BUILD)/signoff_early

# Placed timing of each mode at SS, with the worst endpoints and their logic depth
TIMING_ENV = GUSSET_ROOT=$(CURDIR) GUSSET_ODB=$(PLACED) FLOW_HOME=$(FLOW_HOME) \
  GUSSET_LIBS="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"

timing-place: $(STAMPS)/place.done
	mkdir -p $(FLOW_BUILD)/reports
	for mode in func mbist shift; do \
	  $(TIMING_ENV) GUSSET_MODE=$$mode GUSSET_OUT=$(FLOW_BUILD)/reports/paths_$$mode.tsv \
	    openroad -threads $(NUM_CORES) -exit -no_init -log $(FLOW_BUILD)/reports/timing_$$mode.log \
	    flow/report_timing.tcl > /dev/null || exit 1; \
	  grep -E "^worst slack|^tns" $(FLOW_BUILD)/reports/timing_$$mode.log | sed "s/^/$$mode: /"; \
	done

# Paths from the BIST select register in mode mbist at SS, TT and FF, on a final database and its
# extraction (release 1.4's unless SELECT_RESULTS names another)
SELECT_RESULTS ?= $(FLOW_BUILD)/results/asap7/gusset_llr/ready
select-slack:
	mkdir -p $(SELECT_RESULTS)/select
	for corner in WC TC BC; do \
	  libs="$$($(ORFS) print-$${corner}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')"; \
	  GUSSET_ROOT=$(CURDIR) GUSSET_LIBS="$$libs" GUSSET_ODB=$(SELECT_RESULTS)/6_final.odb GUSSET_SPEF=$(SELECT_RESULTS)/6_final.spef \
	    GUSSET_CORNER=$$corner GUSSET_OUT=$(SELECT_RESULTS)/select/$$corner.tsv \
	    openroad -threads $(NUM_CORES) -exit -no_init -log $(SELECT_RESULTS)/select/$$corner.log flow/report_select.tcl > /dev/null || exit 1; \
	done
	cat $(SELECT_RESULTS)/select/WC.tsv; tail -n +2 -q $(SELECT_RESULTS)/select/TC.tsv $(SELECT_RESULTS)/select/BC.tsv

# Endpoints under each timing exception, by mode, on the final database
exceptions-report: $(STAMPS)/eco.done
	mkdir -p $(FLOW_BUILD)/reports
	for mode in func shift mbist; do \
	  $(TIMING_ENV) GUSSET_ODB=$(FINAL) GUSSET_MODE=$$mode GUSSET_OUT=$(FLOW_BUILD)/reports/exceptions_$$mode.tsv \
	    openroad -threads $(NUM_CORES) -exit -no_init -log $(FLOW_BUILD)/reports/exceptions_$$mode.log \
	    flow/report_exceptions.tcl > /dev/null || exit 1; \
	  cat $(FLOW_BUILD)/reports/exceptions_$$mode.tsv; \
	done

# Static IR drop of the placed floorplan, fed at the bump pads: logic at OpenSTA's default
# activity with and without the SRAMs' 4 mW each
ir-floorplan: $(STAMPS)/place.done
	python3 scripts/power_sources.py --odb $(PLACED) --format vsrc --out $(FLOW_BUILD)/ir
	for load in full logic; do \
	  $(TIMING_ENV) GUSSET_IR_DIR=$(FLOW_BUILD)/ir GUSSET_IR_LOAD=$$load \
	    openroad -threads $(NUM_CORES) -exit -no_init -log $(FLOW_BUILD)/ir/ir_$$load.log \
	    flow/ir_floorplan.tcl > /dev/null || exit 1; \
	done
	python3 scripts/ir_report.py $(FLOW_BUILD)/ir

# ---------------------------------------------------------------------------
# Release 1.3: the LLR_CLIPPED ECO on release 1.2's final database
# ---------------------------------------------------------------------------

# The RTL, bench, model and case changes are a patch, applied to a copy of the frozen sources
CLIP = build/clip
CLIP_SOURCE = $(CLIP)/src
CLIP_PATCH = eco/llr_clipped.patch
CLIP_COPIED = rtl tb model tests/cases tests/test_model.py design.json
CLIP_STAMPS = $(CLIP)/stamps
CLIP_SYNTH = $(CLIP)/flow/results/asap7/gusset_llr/base/1_2_yosys.v
CLIP_LOGIC = $(CLIP)/logic/results/asap7/clip_logic/base/1_2_yosys.v
CLIP_RESULTS = $(FLOW_BUILD)/results/asap7/gusset_llr/clip
CLIP_REPORTS = $(FLOW_BUILD)/reports/asap7/gusset_llr/clip

define clip_sum
	@mkdir -p $(CLIP_STAMPS)
	@{ echo "$(ORFS_SETTINGS)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(CLIP_STAMPS)/source.sum: $(CLIP_PATCH) flow/clip_source.py $(shell find $(CLIP_COPIED) -type f 2>/dev/null | sort) FORCE
	$(clip_sum)
$(CLIP_STAMPS)/source.done: $(CLIP_STAMPS)/source.sum
	rm -rf $(CLIP_SOURCE)
	mkdir -p $(CLIP_SOURCE)/tests
	cp -r rtl tb model design.json $(CLIP_SOURCE)/
	cp -r tests/cases tests/test_model.py $(CLIP_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(CLIP_SOURCE) < $(CLIP_PATCH)
	python3 flow/clip_source.py $(CLIP_SOURCE) --out $(CLIP)/design.json
	touch $@

# The logic that the ECO adds, synthesized with the same settings, and its cells as a Tcl list
$(CLIP_STAMPS)/logic.sum: eco/clip_logic.sv flow/clip_logic.mk flow/synth.mk FORCE
	$(clip_sum)
$(CLIP_STAMPS)/logic.done: $(CLIP_STAMPS)/logic.sum $(CLIP_STAMPS)/synth.done flow/eco_clip_cells.py
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/clip_logic.mk \
	  WORK_HOME=$(abspath $(CLIP)/logic) GUSSET_BUILD=$(abspath $(CLIP)/flow) $(ORFS_SETTINGS) do-yosys-canonicalize do-yosys
	python3 flow/eco_clip_cells.py --logic $(CLIP_LOGIC) --synth $(CLIP_SYNTH) --out $(CLIP)/clip_cells.tcl
	touch $@

# The ECO stage (flow/eco_clip.tcl) on release 1.2's final database, with the cells of the added logic
$(STAMPS)/clip.sum: flow/eco_clip.tcl flow/route.mk flow/final_rc.tcl FORCE
	$(content_sum)
$(STAMPS)/clip.done: $(STAMPS)/eco.done $(CLIP_STAMPS)/logic.done
eco_start_clip = $(ECO_RESULTS)
eco_chains_clip = $(SCAN_REPORT)
eco_settings_clip = GUSSET_CLIP_CELLS=$(abspath $(CLIP)/clip_cells.tcl)

.PHONY: clip-source clip clip-bench clip-proof clip-handoff clip-handoff-readback clip-scan-shift \
  clip-layout-checks clip-reset-xcheck clip-signoff
clip-source: $(CLIP_STAMPS)/source.done
clip: $(STAMPS)/clip.done

# The counter's wrap at 65536, proved on the patched mapper; the proof must fail on a mapper
# whose counter saturates
clip-proof: $(CLIP_STAMPS)/source.done
	rm -rf $(CLIP)/proof
	mkdir -p $(CLIP)/proof/saturating
	cp $(CLIP_SOURCE)/rtl/llr_map.sv eco/clip_wrap_check.sv eco/clip_wrap.sby $(CLIP)/proof/
	cd $(CLIP)/proof && sby -f clip_wrap.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep "DONE" $(CLIP)/proof/sby.log
	cp eco/clip_wrap_check.sv eco/clip_wrap.sby $(CLIP)/proof/saturating/
	sed 's/count_clipped <= count_clipped + 16.d1;/count_clipped <= count_clipped + {15'"'"'d0, ~\&count_clipped};/' \
	  $(CLIP_SOURCE)/rtl/llr_map.sv > $(CLIP)/proof/saturating/llr_map.sv
	! cmp -s $(CLIP_SOURCE)/rtl/llr_map.sv $(CLIP)/proof/saturating/llr_map.sv
	cd $(CLIP)/proof/saturating && ! sby -f clip_wrap.sby prove > sby.log 2>&1
	@echo "The proof fails on a saturating counter, as it must"

# ---------------------------------------------------------------------------
# Release 1.4: desc_ready held low at the edge at which a core reset takes effect, an ECO on
# release 1.3's final database
# ---------------------------------------------------------------------------

# The patch applies to the copy that release 1.3's patch made
READY = build/ready
READY_SOURCE = $(READY)/src
READY_PATCH = eco/desc_ready_reset.patch
READY_STAMPS = $(READY)/stamps
READY_RESULTS = $(FLOW_BUILD)/results/asap7/gusset_llr/ready
READY_REPORTS = $(FLOW_BUILD)/reports/asap7/gusset_llr/ready
READY_FINAL = $(READY_RESULTS)/6_final.odb

$(READY_STAMPS)/source.sum: $(CLIP_PATCH) $(READY_PATCH) flow/clip_source.py \
  $(shell find $(CLIP_COPIED) -type f 2>/dev/null | sort) FORCE
	@mkdir -p $(READY_STAMPS)
	@{ echo "$(ORFS_SETTINGS)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
$(READY_STAMPS)/source.done: $(READY_STAMPS)/source.sum $(CLIP_STAMPS)/source.done
	rm -rf $(READY_SOURCE)
	cp -r $(CLIP_SOURCE) $(READY_SOURCE)
	patch -p1 --no-backup-if-mismatch -d $(READY_SOURCE) < $(READY_PATCH)
	python3 flow/clip_source.py $(READY_SOURCE) --out $(READY)/design.json
	touch $@

# The ECO stage (flow/eco_ready.tcl) on release 1.3's final database
$(STAMPS)/ready.sum: flow/eco_ready.tcl flow/route.mk flow/final_rc.tcl FORCE
	$(content_sum)
$(STAMPS)/ready.done: $(STAMPS)/clip.done $(READY_STAMPS)/synth.done
eco_start_ready = $(CLIP_RESULTS)
eco_chains_ready = $(CLIP_REPORTS)/scan_chains.txt

# Each ECO release's patched RTL synthesized as the design's own synthesis does it: the reference of equiv
# The stamp takes the netlist's date, so a change to the bench or cases alone leaves the ECO standing.
$(CLIP_STAMPS)/synth.done $(READY_STAMPS)/synth.done: build/%/stamps/synth.done: build/%/stamps/source.done
	$(MAKE) --no-print-directory build/$*/flow/stamps/yosys.done FLOW_BUILD=build/$*/flow \
	  RTL="$$(python3 flow/rtl_files.py --root build/$*/src files)"
	touch -r build/$*/flow/stamps/yosys.done $@

# Each ECO stage writes 6_1_fill.odb of a flow variant of its own, whose final report and GDS
# are then made by the stock steps. Its record is 6_<variant>.txt among the variant's reports.
$(STAMPS)/clip.done $(STAMPS)/ready.done: $(STAMPS)/%.done: $(STAMPS)/%.sum
	mkdir -p $(eco_results) $(eco_reports)
	cp $(eco_start_$*)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(eco_start_$*)/6_final.sdc $(eco_results)/6_final.sdc
	$(ORFS_LATE) FLOW_VARIANT=$* GUSSET_START=$(abspath $(eco_start_$*)) GUSSET_START_CHAINS=$(abspath $(eco_chains_$*)) \
	  $(eco_settings_$*) RUN_SCRIPT=$(CURDIR)/flow/eco_$*.tcl RUN_LOG_NAME_STEM=6_0_$* run
	$(ORFS_LATE) FLOW_VARIANT=$* do-6_report do-gds
	touch $@

.PHONY: ready-source ready ready-bench ready-handoff ready-handoff-readback ready-scan-shift \
  ready-layout-checks ready-reset-xcheck ready-signoff
ready-source: $(READY_STAMPS)/source.done
ready: $(STAMPS)/ready.done

# ---------------------------------------------------------------------------
# The project's scripts on the final database of each ECO release
# ---------------------------------------------------------------------------

# Release 1.3's sign-off also runs the wrap proof
ECO_RELEASES = clip ready
eco_checks_clip = proof
eco_results = $(FLOW_BUILD)/results/asap7/gusset_llr/$*
eco_reports = $(FLOW_BUILD)/reports/asap7/gusset_llr/$*

$(ECO_RELEASES:%=%-handoff): %-handoff: $(STAMPS)/%.done
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) scripts/handoff.sh $(eco_results) build/$*/handoff

$(ECO_RELEASES:%=%-handoff-readback): %-handoff-readback:
	python3 scripts/check_pin_order.py --lef build/$*/handoff/gusset_llr.lef --doc doc/integration.rst
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) READBACK_BOUND_PS=$(READBACK_BOUND_PS) \
	  scripts/handoff.sh --readback $(eco_results) build/$*/handoff

$(ECO_RELEASES:%=%-scan-shift): %-scan-shift: $(STAMPS)/%.done
	python3 scripts/scan_shift.py --odb $(eco_results)/6_final.odb --chains $(eco_reports)/scan_chains.txt \
	  --out build/$*/scan_shift --threads $(NUM_CORES)

$(ECO_RELEASES:%=%-layout-checks): %-layout-checks: $(STAMPS)/%.done
	GUSSET_BUILD=$(build_dir) python3 scripts/check_layout.py --odb $(eco_results)/6_final.odb \
	  --spef $(eco_results)/6_final.spef --signoff-report $(SIGNOFF_OUT)/gusset_llr_$*/report.json \
	  --threads $(NUM_CORES) --report build/$*/check_layout.txt

$(ECO_RELEASES:%=%-reset-xcheck): %-reset-xcheck: build/%/stamps/source.done
	GUSSET_DESIGN=build/$*/design.json GUSSET_DESIGN_LABEL=$* bash scripts/reset_xcheck.sh

# Sign-off of the ECO, then every script on its database, each run even when one before it fails
$(ECO_RELEASES:%=%-signoff): %-signoff: $(STAMPS)/%.done
	$(MAKE) --no-print-directory $*-handoff
	signoff run signoff/gusset_llr_$*.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/gusset_llr_$*; \
	  status=$$?; failed=; test $$status -eq 0 || failed=" signoff"; \
	  for check in $(eco_checks_$*) scan-shift layout-checks reset-xcheck handoff-readback; do \
	    $(MAKE) --no-print-directory $*-$$check || failed="$$failed $$check"; \
	  done; \
	  echo "ECO $*: failed:$${failed:- none}"; test -z "$$failed"

# The ECO's model tests and bench on the patched copy (CI)
$(ECO_RELEASES:%=%-bench): %-bench: build/%/stamps/source.done
	cd build/$*/src && python3 -m pytest -q -rs -p no:cacheprovider tests/test_model.py
	signoff run signoff/gusset_llr_$*.toml --only design,bench -j $(CI_CORES) --out $(SIGNOFF_OUT)/$*_bench

# The six mutants that survive on release 1.4's sources, each proved equivalent, with the negative
# controls that must fail (tests/formal/mutants)
.PHONY: mutant-proofs
mutant-proofs: $(READY_STAMPS)/source.done
	bash scripts/mutant_proofs.sh

# ---------------------------------------------------------------------------
# Other targets
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/gusset_llr.toml
SIGNOFF_OUT = build/signoff
CI_CORES ?= 6
# The flow's stamps include the thread count, so every CI flow step uses the same one
CI_FLOW_CORES ?= 8

.PHONY: ci test-model cases function-checks layout-picture reset-xcheck

# Reference model self-checks, including the committed cases against their generator
test-model:
	python3 -m pytest -q -rs tests

# Four-state reset simulation in Icarus: no output is unknown after the resets
reset-xcheck:
	bash scripts/reset_xcheck.sh

# Regenerate the bench's cases from the reference model
cases:
	python3 model/gen_cases.py

# Lock, RTL bench, coverage and mutants
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(SIGNOFF_OUT)/function

# The CI run: model tests, function checks and the ECO's bench and proof beside the flow through
# global placement, then the flow-side checks beside signoff --early on what it placed. The last
# two run in one make, because two makes would both rewrite the content stamps and could see them
# change.
ci:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory test-model > $(SIGNOFF_OUT)-model.log 2>&1 & model=$$!; \
	  $(MAKE) --no-print-directory function-checks > $(SIGNOFF_OUT)-function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory clip-bench clip-proof ready-bench mutant-proofs > $(SIGNOFF_OUT)-clip.log 2>&1 & clip=$$!; \
	  $(MAKE) --no-print-directory gplace NUM_CORES=$(CI_FLOW_CORES); flow=$$?; \
	  wait $$model; model_status=$$?; wait $$function; checks=$$?; wait $$clip; clip_status=$$?; \
	  cat $(SIGNOFF_OUT)-model.log $(SIGNOFF_OUT)-function.log $(SIGNOFF_OUT)-clip.log; \
	  test $$flow -eq 0 -a $$model_status -eq 0 -a $$checks -eq 0 -a $$clip_status -eq 0
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-place early NUM_CORES=$(CI_FLOW_CORES)

# Layout picture of the latest release, release 1.4's database, for the README (runs/layout_route.png
# is made by this)
layout-picture: $(STAMPS)/ready.done
	GUSSET_ODB=$(READY_FINAL) GUSSET_PNG=runs/layout_route.png openroad -python -exit scripts/layout_picture.py

# ---------------------------------------------------------------------------
# Sign-off: the flow to GDS, the signoff command, and the project's own scripts
# ---------------------------------------------------------------------------

.PHONY: signoff scan-shift scan-shift-place layout-checks clock-levels handoff

# Shift through every chain, of the placed netlist in CI and of the routed one at sign-off
SCAN_REPORT = $(FLOW_BUILD)/reports/asap7/gusset_llr/base/scan_chains.txt
scan-shift-place: $(STAMPS)/place.done
	python3 scripts/scan_shift.py --odb $(PLACED) --chains $(SCAN_REPORT) --out $(FLOW_BUILD)/scan_shift_place \
	  --threads $(NUM_CORES)

scan-shift: $(STAMPS)/eco.done
	python3 scripts/scan_shift.py --odb $(FINAL) --chains $(SCAN_REPORT) --out $(FLOW_BUILD)/scan_shift --threads $(NUM_CORES)

# SLVT share, utilization, clock skew and insertion, output port drivers, and the IR figure of the
# full sign-off run
layout-checks: $(STAMPS)/eco.done
	GUSSET_BUILD=$(build_dir) python3 scripts/check_layout.py --odb $(FINAL) --spef $(ECO_RESULTS)/6_final.spef \
	  --signoff-report $(SIGNOFF_OUT)/gusset_llr/report.json --threads $(NUM_CORES) \
	  --report $(FLOW_BUILD)/reports/check_layout.txt
	GUSSET_BUILD=$(build_dir) GUSSET_LAYOUT_ODB=$(abspath $(FINAL)) GUSSET_LAYOUT_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	  python3 -m pytest -q -rs tests/test_check_layout.py

# Clock path of the earliest and latest registers and of an SRAM of each kind, stage by stage, and
# the clock wiring by layer, on the final database against the tree database as the tree step saw it
clock-levels: $(STAMPS)/eco.done
	GUSSET_BUILD=$(build_dir) python3 scripts/clock_levels.py --odb $(FINAL) --spef $(ECO_RESULTS)/6_final.spef \
	  --label final --pick 3 --against $(RESULTS)/4_cts.odb --against-clock-rc M5 --against-label "tree step" \
	  --threads $(NUM_CORES) --json $(FLOW_BUILD)/reports/clock_levels.json --report $(FLOW_BUILD)/reports/clock_levels.txt

# Release 1.2's flow and sign-off, then the ECOs of releases 1.3 and 1.4 and their sign-off
signoff: $(STAMPS)/eco.done
	$(MAKE) --no-print-directory handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/gusset_llr; status=$$?; \
	  $(MAKE) --no-print-directory scan-shift; scan=$$?; \
	  $(MAKE) --no-print-directory layout-checks; layout=$$?; \
	  $(MAKE) --no-print-directory reset-xcheck; xcheck=$$?; \
	  $(MAKE) --no-print-directory handoff-readback; readback=$$?; \
	  $(MAKE) --no-print-directory clip-signoff; clip=$$?; \
	  $(MAKE) --no-print-directory ready-signoff; ready=$$?; \
	  echo "signoff $$status, scan-shift $$scan, layout-checks $$layout, reset-xcheck $$xcheck, handoff-readback $$readback, release 1.3 $$clip, release 1.4 $$ready"; \
	  test $$status -eq 0 -a $$scan -eq 0 -a $$layout -eq 0 -a $$xcheck -eq 0 -a $$readback -eq 0 -a $$clip -eq 0 -a $$ready -eq 0

# Hand-off views for the receiver integrator: GDS, LEF, Liberty per corner, netlist, SPEF and
# the SDC of each mode
HANDOFF = build/handoff
handoff: $(STAMPS)/eco.done
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) scripts/handoff.sh $(ECO_RESULTS) $(HANDOFF)

# Views of the last make handoff read back at a top level: the pin order against the integration
# notes, and the port slack of the abstract and model against the flat netlist and SPEF. The
# bound is a third of the flow's hold margin (HOLD_SLACK_MARGIN, 10 ps), so a top that closes hold
# on the model keeps most of that margin on the flat netlist.
.PHONY: handoff-readback
READBACK_BOUND_PS = 3
handoff-readback:
	python3 scripts/check_pin_order.py --lef $(HANDOFF)/gusset_llr.lef --doc doc/integration.rst
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) READBACK_BOUND_PS=$(READBACK_BOUND_PS) \
	  scripts/handoff.sh --readback $(ECO_RESULTS) $(HANDOFF)
