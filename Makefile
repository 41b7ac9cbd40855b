# Pyramid scaler build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk

# Build folder, one for each run (RUN=flowdev for scratch work)
RUN       ?= pyramid_scaler
BUILD     := build/$(RUN)
HASHES    := $(BUILD)/hash
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
THREADS   := 4
PYTHON    ?= python3

export BUILD_DIR := $(abspath $(BUILD))
export PROJECT_DIR FLOW_HOME

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Run a stage script in OpenROAD with its own log, and show the log's end if it fails
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "stage $(1): $(notdir $@)"
	@$(2) env time -f "$(1): %e s, %M kB peak" $(OPENROAD) flow/scripts/$(3).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@test -s $@ || { echo "$(1) wrote no $@"; exit 1; }
	@tail -n 1 $(LOGS)/$(1).log
endef

# ---------------------------------------------------------------- content hashes

# A stage's hash file is rewritten only when the content of its inputs changes, so a stage
# depends on what its inputs say, not on their dates.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Settings that reach the stage scripts count as inputs, command-line overrides included, so
# that an edit elsewhere in flow/config.mk reruns nothing
SYNTH_SETTINGS = $(foreach name,SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL CORNER ASAP7_USE_VT ADDER_MAP_FILE \
  SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS FLOW_DONT_USE,$(name)=$($(name)))
FLOW_SETTINGS = $(foreach name,ASAP7_USE_VT FLOW_DONT_USE CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN_UM \
  MACRO_CHANNEL_UM MACRO_HALO_UM MACRO_MASTERS PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MAX_SUPPLY_LAYER TAP_DISTANCE_UM PLACE_DENSITY PORT_BUFFER MIN_CLK_ROUTING_LAYER REGISTER_FANOUT \
  REGISTER_FANOUT_NAMES FANOUT_TREE_LOADS FANOUT_BUFFER SCAN_CHAINS,$(name)=$($(name)))

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- synthesis

ORFS_WORK    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(FLOW_DONT_USE)"

SYNTH_INPUTS = $(RTL_FILES)

$(HASHES)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(HASHES)/synth.sha
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth
synth: $(BUILD)/synth.v

# ---------------------------------------------------------------- floorplan and grid

FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/constraints/flow.sdc \
  flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl

$(HASHES)/floorplan.sha: FORCE | $(BUILD)/synth.v
	$(call content_hash,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(BUILD)/2_1_floorplan.odb: $(HASHES)/floorplan.sha
	$(call run_stage,floorplan,,floorplan)

$(HASHES)/pdn.sha: FORCE | $(BUILD)/2_1_floorplan.odb
	$(call content_hash,$(BUILD)/2_1_floorplan.odb flow/scripts/load.tcl flow/scripts/pdn.tcl,$(FLOW_SETTINGS))

$(BUILD)/2_2_pdn.odb: $(HASHES)/pdn.sha
	$(call run_stage,pdn,,pdn)

$(HASHES)/scan_swap.sha: FORCE | $(BUILD)/2_2_pdn.odb
	$(call content_hash,$(BUILD)/2_2_pdn.odb flow/scripts/load.tcl flow/scripts/scan_swap.tcl,$(FLOW_SETTINGS))

$(BUILD)/2_3_scan_swap.odb: $(HASHES)/scan_swap.sha
	$(call run_stage,scan_swap,,scan_swap)

.PHONY: floorplan pdn
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb

# Write the bump pads' feed points on the grid's M9 straps into the sign-off configuration
.PHONY: feed-points
feed-points: $(BUILD)/2_2_pdn.odb
	$(OPENROAD) flow/scripts/feed_points.tcl

# ---------------------------------------------------------------- placement

PLACE_INPUTS = flow/constraints/flow.sdc flow/scripts/load.tcl flow/scripts/place.tcl
GLOBAL_PLACE_SETTINGS = $(FLOW_SETTINGS) $(foreach name,GATE_CLONE_LOADS GATE_CLONE_REACH_UM GATE_CLONE_SPAN_UM,$(name)=$($(name)))

$(HASHES)/global_place.sha: FORCE | $(BUILD)/2_3_scan_swap.odb
	$(call content_hash,$(BUILD)/2_3_scan_swap.odb $(PLACE_INPUTS),$(GLOBAL_PLACE_SETTINGS))

$(BUILD)/3_1_global_place.odb: $(HASHES)/global_place.sha
	$(call run_stage,global_place,PLACE_STEP=global,place)

$(HASHES)/scan_stitch.sha: FORCE | $(BUILD)/3_1_global_place.odb
	$(call content_hash,$(BUILD)/3_1_global_place.odb flow/scripts/load.tcl flow/scripts/scan_stitch.tcl,$(FLOW_SETTINGS))

$(BUILD)/3_2_scan_stitch.odb: $(HASHES)/scan_stitch.sha
	$(call run_stage,scan_stitch,,scan_stitch)

$(HASHES)/detail_place.sha: FORCE | $(BUILD)/3_2_scan_stitch.odb
	$(call content_hash,$(BUILD)/3_2_scan_stitch.odb $(PLACE_INPUTS),$(FLOW_SETTINGS))

$(BUILD)/3_4_detail_place.odb: $(HASHES)/detail_place.sha
	$(call run_stage,detail_place,PLACE_STEP=detail,place)

.PHONY: place
place: $(BUILD)/3_4_detail_place.odb

# ---------------------------------------------------------------- reports

PLACED_REPORTS := $(REPORTS)/3_4_detail_place

$(HASHES)/reports.sha: FORCE | $(BUILD)/3_4_detail_place.odb
	$(call content_hash,$(BUILD)/3_4_detail_place.odb flow/constraints/flow.sdc flow/scripts/load.tcl flow/scripts/reports.tcl,$(FLOW_SETTINGS))

$(PLACED_REPORTS)/design.tsv: $(HASHES)/reports.sha
	$(call run_stage,reports,,reports)

# Run every report script, then fail if any of them failed
.PHONY: reports
reports: $(PLACED_REPORTS)/design.tsv
	@grep -h "worst slack" $(LOGS)/reports.log
	@failed=""; \
	$(PYTHON) scripts/utilization.py $(PLACED_REPORTS) || failed="$$failed utilization"; \
	$(PYTHON) scripts/slvt_share.py $(PLACED_REPORTS) --limit $(SLVT_MAX_SHARE) || failed="$$failed slvt_share"; \
	$(PYTHON) scripts/register_fanout.py $(PLACED_REPORTS) --names $(REGISTER_FANOUT_NAMES) \
	  --limit $(REGISTER_FANOUT) || failed="$$failed register_fanout"; \
	$(PYTHON) scripts/stage_balance.py $(PLACED_REPORTS) --units u_ingress 'u_octave*' 'u_trim*' \
	  --stage 'u_ingress.beat_*=1' --spread $(STAGE_SPREAD_PS) || failed="$$failed stage_balance"; \
	$(PYTHON) scripts/floorplan_check.py $(PLACED_REPORTS) --settings flow/config.mk \
	  || failed="$$failed floorplan_check"; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------- continuous integration

# Through global placement and scan stitching, with each SDC read on the stitched design. OpenSTA
# only warns about a name that matches nothing, so its log is searched for those warnings. The
# sign-off tool's early run then holds the SDCs and taps to the specification.
CI_REPORTS := $(REPORTS)/3_2_scan_stitch
CI_MODES   := flow func shift

.PHONY: flow-ci
flow-ci: $(BUILD)/3_2_scan_stitch.odb
	@for sdc in $(CI_MODES); do \
	  echo "ci: $$sdc.sdc on the stitched design"; \
	  REPORT_INPUT=3_2_scan_stitch.odb REPORT_SDC=$$sdc.sdc \
	    $(OPENROAD) flow/scripts/reports.tcl > $(LOGS)/ci_$$sdc.log 2>&1 \
	    || { tail -n 30 $(LOGS)/ci_$$sdc.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+.*(not found|matches no|no .* matching)" $(LOGS)/ci_$$sdc.log; then \
	    echo "ci: $$sdc.sdc names something that does not exist"; exit 1; \
	  fi; \
	done
	$(PYTHON) scripts/floorplan_check.py $(CI_REPORTS) --settings flow/config.mk
	signoff run signoff/pyramid_scaler.toml --early $(BUILD)/3_2_scan_stitch.odb

# The check must fail on a design with a macro turned the wrong way and two pins swapped.
.PHONY: test-floorplan-check
test-floorplan-check:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/floorplan_check.py tests/cases/floorplan_bad --settings flow/config.mk \
	    > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep -q "is R0, not MY" $(BUILD)/floorplan_bad.log || { cat $(BUILD)/floorplan_bad.log; exit 1; }
	@grep -q "pins out of order" $(BUILD)/floorplan_bad.log || { cat $(BUILD)/floorplan_bad.log; exit 1; }
	@echo "floorplan check fails on tests/cases/floorplan_bad as it should"

# ---------------------------------------------------------------- verification

SIGNOFF_CONFIG := signoff/pyramid_scaler.toml

# Extra arguments of the full sign-off run, such as --record for the run whose figures become
# the reference in runs/signoff.csv
SIGNOFF_ARGS ?=

# Regenerate the bench vectors from the reference model
.PHONY: vectors
vectors:
	$(PYTHON) model/gen_cases.py

# Unit tests of the model, including a check that the committed vectors are current
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q tests/model

# Four-state reset check, and the same check failing on a design with one flag left unreset
.PHONY: xcheck
xcheck:
	$(PYTHON) scripts/xcheck_reset.py
	$(PYTHON) scripts/xcheck_reset.py --patch tests/cases/xcheck_unreset_stat_tuser.patch --expect-unknown stat_tuser

# The same check on the final netlist, and failing on a copy with one flag left unreset
.PHONY: xcheck-netlist
xcheck-netlist:
	$(PYTHON) scripts/xcheck_reset.py --netlist $(BUILD)/6_final.v --vt $(FINAL_VT)
	$(PYTHON) scripts/xcheck_reset.py --netlist $(BUILD)/6_final.v --vt $(FINAL_VT) \
	  --netlist-edit tests/cases/xcheck_netlist_unreset.py --expect-unknown stat_tuser

BENCH_WORK ?= $(BUILD)/bench

# Run the testbench on every case and report its latency, throughput and search figures. The
# sign-off command judges them against their targets.
.PHONY: bench-figures
bench-figures:
	$(PYTHON) scripts/bench_figures.py --work $(BENCH_WORK) --threads $(THREADS)

# The report must fail on a case whose vectors the bench cannot load.
.PHONY: test-bench-figures
test-bench-figures:
	@mkdir -p $(BENCH_WORK)
	@if $(PYTHON) scripts/bench_figures.py --work $(BENCH_WORK) --threads $(THREADS) --cases no_such_case \
	    > $(BENCH_WORK)/no_such_case.out 2>&1; then \
	  cat $(BENCH_WORK)/no_such_case.out; echo "bench figures passed a case with no vectors"; exit 1; \
	fi
	@grep -q "no_such_case/ingress.hex is missing or empty" $(BENCH_WORK)/no_such_case.out \
	  || { cat $(BENCH_WORK)/no_such_case.out; exit 1; }
	@grep -q "bench_figures: FAIL, 1 of 1 runs failed (no_such_case)" $(BENCH_WORK)/no_such_case.out \
	  || { cat $(BENCH_WORK)/no_such_case.out; exit 1; }
	@echo "bench figures fail on tests/cases/no_such_case as they should"

# The sign-off command's lock, design, bench, coverage and mutant checks
.PHONY: function-check
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Everything that CI runs, in about 20 minutes
.PHONY: ci
ci:
	@echo "ci: model tests"
	$(MAKE) --no-print-directory model-test
	@echo "ci: four-state reset check"
	$(MAKE) --no-print-directory xcheck
	@echo "ci: sign-off lock, design, bench, coverage and mutants"
	$(MAKE) --no-print-directory function-check
	@echo "ci: flow through global placement and scan stitching, early sign-off"
	$(MAKE) --no-print-directory flow-ci
	@echo "ci: floorplan check on a bad floorplan"
	$(MAKE) --no-print-directory test-floorplan-check
	@echo "ci: bus power report on a missing and a broken activity file"
	$(MAKE) --no-print-directory test-bus-power
	@echo "ci: ECO 1 sign-off lock, design and bench on the patched copy"
	$(MAKE) --no-print-directory eco1-function-check
	@echo "ci: 7 passed, 0 failed"

# ---------------------------------------------------------------- back end and scan simulation

-include flow/backend.mk
-include flow/scan.mk
-include flow/views.mk
-include flow/bus.mk

# ---------------------------------------------------------------- ECO 1

include eco/eco1.mk

# ---------------------------------------------------------------- sign-off

FINAL_REPORTS := $(REPORTS)/6_final

# Project reports on the final database
.PHONY: final-reports
final-reports: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	REPORT_INPUT=6_final.odb $(FINAL_ENV) $(OPENROAD) flow/scripts/reports.tcl > $(LOGS)/final_reports.log 2>&1 \
	  || { tail -n 30 $(LOGS)/final_reports.log; exit 1; }
	@grep -h "worst slack" $(LOGS)/final_reports.log
	@failed=""; \
	$(PYTHON) scripts/utilization.py $(FINAL_REPORTS) || failed="$$failed utilization"; \
	$(PYTHON) scripts/slvt_share.py $(FINAL_REPORTS) --limit $(SLVT_MAX_SHARE) || failed="$$failed slvt_share"; \
	$(PYTHON) scripts/register_fanout.py $(FINAL_REPORTS) --names $(REGISTER_FANOUT_NAMES) \
	  --limit $(REGISTER_FANOUT) || failed="$$failed register_fanout"; \
	$(PYTHON) scripts/stage_balance.py $(FINAL_REPORTS) --units u_ingress 'u_octave*' 'u_trim*' \
	  --stage 'u_ingress.beat_*=1' --spread $(STAGE_SPREAD_PS) || failed="$$failed stage_balance"; \
	$(PYTHON) scripts/floorplan_check.py $(FINAL_REPORTS) --settings flow/config.mk \
	  || failed="$$failed floorplan_check"; \
	if [ -n "$$failed" ]; then echo "final reports failed:$$failed"; exit 1; fi

# Draw the final layout with its cells coloured by unit, the picture in the README
.PHONY: layout-picture
layout-picture:
	$(PYTHON) scripts/layout_picture.py $(BUILD)/6_final.odb doc/images/layout.png

# Rebuild everything to GDS and the hand-off views, run the sign-off command, then the project's
# own checks, and then the same for ECO 1 on the final database. The views come first, because
# sign-off compares the committed ones with them. Every step runs even when an earlier one
# fails, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/pyramid_scaler || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-flush || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory test-scan-flush || failed="$$failed test-scan-flush"; \
	$(MAKE) --no-print-directory bench-figures || failed="$$failed bench-figures"; \
	$(MAKE) --no-print-directory test-bench-figures || failed="$$failed test-bench-figures"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory xcheck-netlist || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory final-reports || failed="$$failed final-reports"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory eco1-signoff || failed="$$failed eco1-signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
