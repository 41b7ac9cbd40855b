# ECO 1: reference framing error, on release 1.2's final database

ECO1_RUN    := eco1
ECO1        := build/$(ECO1_RUN)
ECO1_DIR    := $(abspath $(ECO1))
ECO1_SOURCE := $(ECO1)/src
ECO1_CONFIG := signoff/pyramid_scaler_eco1.toml

# Patches of the RTL, the reference model and the testbench, applied to a copy in this order
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch

# Registers whose next state the patch changes; the stage copies their fan-in cones
ECO1_REGISTERS := u_motion.u_loader.framing_error u_config.framing_q u_config.fetched_framing_q \
  u_config.rb_word_q[1]

# The port register takes the clock leaf of the register that takes the reference stream's flags
ECO1_PORT_REGISTERS      := u_motion.u_loader.framing_error
ECO1_PORT_CLOCK_REGISTER := u_motion.u_loader.expect_first

# Detailed routing of the ECO. By default (ECO1_ROUTE_HELD = 1) the touched nets are routed
# alone in sessions of their own (eco/eco1_route.tcl), with every other net held as fixed
# special wires, in rounds. The router's own check (eco/eco1_check.tcl) follows each round with
# every net regular; a round that leaves violations frees, for the next, the held nets that the
# violations name and those with a wire within the window around one. After the last round, a
# repair route with every net regular (eco/eco1_repair.tcl) fixes what the held-wire router could
# not see, changing few wires (runs/eco1_framing.rst).
ECO1_ROUTE_HELD       ?= 1
ECO1_HELD_ROUNDS      ?= 2
ECO1_HELD_ITERATIONS  ?= 8
ECO1_HELD_WINDOW_UM   ?= 0
ECO1_REPAIR_ITERATIONS ?= 10
ECO1_REPAIR_TRIES     ?= 4

# With ECO1_ROUTE_HELD = 0 the stage routes in eco/eco1.tcl itself, in rounds that free every net
# whose global route passes within the window around a violation. ECO1_ROUTE_ALL = 1 routes the
# whole block again from its global route first, as release 1.2's eco stage does, because
# routing only the touched nets with the other wires kept left the same 125 violations in every
# round, even with 4,258 nets near them freed.
ECO1_ROUTE_ROUNDS     ?= 5
ECO1_ROUTE_ITERATIONS ?= 30
ECO1_ROUTE_WINDOW_UM  ?= 2
ECO1_ROUTE_ALL        ?= 1

ECO1_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

ECO1_ENV = BUILD_DIR=$(ECO1_DIR) ECO_START=../$(RUN)/6_final.odb ECO_START_SPEF=$(abspath $(BUILD))/6_final.spef \
  ECO_CONES=$(ECO1_DIR)/cones.tcl ECO_PORT_REGISTERS="$(ECO1_PORT_REGISTERS)" \
  ECO_PORT_CLOCK_REGISTER=$(ECO1_PORT_CLOCK_REGISTER) ECO_ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS) \
  ECO_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) ECO_ROUTE_WINDOW_UM=$(ECO1_ROUTE_WINDOW_UM) \
  ECO_ROUTE_ALL=$(ECO1_ROUTE_ALL) ECO_ROUTE_HELD=$(ECO1_ROUTE_HELD) $(FINAL_ENV)

# Run a stage script on the ECO's folder with its own log
define run_eco1_stage
	@mkdir -p $(ECO1)/logs
	@echo "stage $(1): $(notdir $@)"
	@$(ECO1_ENV) env time -f "$(1): %e s, %M kB peak" $(OPENROAD) $(2) > $(ECO1)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO1)/logs/$(1).log; exit 1; }
	@test -s $@ || { echo "$(1) wrote no $@"; exit 1; }
	@tail -n 1 $(ECO1)/logs/$(1).log
endef

# The ECO's targets reuse the base's by running make on the ECO's folder (RUN=eco1), where the
# rules below would name the same files as the base's and call themselves, so they are left out
ifneq ($(RUN),$(ECO1_RUN))

# ---------------------------------------------------------------- patched copy

ECO1_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv model/*.py model/*.rst tests/model/*.py))

$(ECO1)/hash/source.sha: FORCE
	$(call content_hash,$(ECO1_COPIED) $(ECO1_PATCHES),)

# Copy the frozen sources and apply the patches; the bench vectors stay in tests/cases
$(ECO1_SOURCE)/applied: $(ECO1)/hash/source.sha
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)/tests
	@cp -r rtl tb model $(ECO1_SOURCE)/
	@cp -r tests/model $(ECO1_SOURCE)/tests/
	@ln -s $(abspath tests/cases) $(ECO1_SOURCE)/tests/cases
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/applied

# ---------------------------------------------------------------- synthesis

# Synthesize the patched RTL with the frozen synthesis settings
$(ECO1)/synth.v: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory synth RUN=$(ECO1_RUN) THREADS=$(THREADS) \
	  RTL_FILES="$$(ls $(abspath $(ECO1_SOURCE))/rtl/*.sv | sort | tr '\n' ' ')"

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth.v

# Write the changed registers' cones from the new netlist
$(ECO1)/cones.tcl: $(ECO1)/synth.v eco/cones.py eco/eco1.mk
	$(PYTHON) eco/cones.py $< --lef $(ECO1_LEFS) --registers $(ECO1_REGISTERS) --prefix eco1 \
	  --work $(ECO1)/cones --out $@

# ---------------------------------------------------------------- layout

ECO1_STAGE_INPUTS = $(BACKEND_INPUTS) flow/scripts/load.tcl
ECO1_SETTINGS = $(FINAL_SETTINGS) PORT_BUFFER=$(PORT_BUFFER) SCAN_CHAINS=$(SCAN_CHAINS) \
  ECO1_PORT_REGISTERS=$(ECO1_PORT_REGISTERS) ECO1_PORT_CLOCK_REGISTER=$(ECO1_PORT_CLOCK_REGISTER) \
  ECO1_ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS) ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
  ECO1_ROUTE_WINDOW_UM=$(ECO1_ROUTE_WINDOW_UM) ECO1_ROUTE_ALL=$(ECO1_ROUTE_ALL) ECO1_ROUTE_HELD=$(ECO1_ROUTE_HELD)
ECO1_HELD_SETTINGS = ECO1_HELD_ROUNDS=$(ECO1_HELD_ROUNDS) ECO1_HELD_WINDOW_UM=$(ECO1_HELD_WINDOW_UM) \
  ECO1_HELD_ITERATIONS=$(ECO1_HELD_ITERATIONS) ECO1_REPAIR_ITERATIONS=$(ECO1_REPAIR_ITERATIONS) \
  ECO1_REPAIR_TRIES=$(ECO1_REPAIR_TRIES)

$(ECO1)/hash/eco1.sha: FORCE | $(BUILD)/6_final.odb $(ECO1)/cones.tcl
	$(call content_hash,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO1)/cones.tcl eco/eco1.tcl \
	  $(ECO1_STAGE_INPUTS),$(ECO1_SETTINGS))

# The ECO's routed database takes the place of the vt swap stage's output, so that the frozen
# finish script fills it and writes the final database, netlist and parasitics
ifeq ($(ECO1_ROUTE_HELD),1)
$(ECO1)/eco1_placed.def: $(ECO1)/hash/eco1.sha
	$(call run_eco1_stage,eco1,eco/eco1.tcl)

$(ECO1)/hash/eco1_route.sha: FORCE | $(ECO1)/eco1_placed.def
	$(call content_hash,$(ECO1)/eco1_placed.def $(ECO1)/eco1_placed.guide $(ECO1)/reports/eco1/changed_nets.txt \
	  eco/eco1_common.tcl eco/eco1_route.tcl eco/eco1_check.tcl eco/eco1_repair.tcl $(ECO1_STAGE_INPUTS),$(ECO1_SETTINGS) $(ECO1_HELD_SETTINGS))

# Each round is a session of its own, checked in another (eco/eco1_check.tcl); a round that
# leaves violations ends without the database
$(ECO1)/5_4_vt_swap.odb: $(ECO1)/hash/eco1_route.sha
	@mkdir -p $(ECO1)/logs
	@rm -f $@ $(ECO1)/reports/eco1/freed_nets_*.txt $(ECO1)/reports/eco1/drc_held_*.rpt
	@for round in $$(seq 1 $(ECO1_HELD_ROUNDS)); do \
	  echo "stage eco1_route: round $$round"; \
	  $(ECO1_ENV) ECO_ROUTE_ROUND=$$round ECO_ROUTE_ROUNDS=$(ECO1_HELD_ROUNDS) \
	    ECO_ROUTE_WINDOW_UM=$(ECO1_HELD_WINDOW_UM) ECO_ROUTE_ITERATIONS=$(ECO1_HELD_ITERATIONS) \
	    env time -f "eco1_route round $$round: %e s, %M kB peak" $(OPENROAD) eco/eco1_route.tcl \
	    > $(ECO1)/logs/eco1_route_$$round.log 2>&1 || { tail -n 30 $(ECO1)/logs/eco1_route_$$round.log; exit 1; }; \
	  grep -h '^eco1 route:' $(ECO1)/logs/eco1_route_$$round.log; \
	  tail -n 1 $(ECO1)/logs/eco1_route_$$round.log; \
	  $(ECO1_ENV) ECO_ROUTE_ROUND=$$round ECO_ROUTE_ROUNDS=$(ECO1_HELD_ROUNDS) \
	    env time -f "eco1_check round $$round: %e s, %M kB peak" $(OPENROAD) eco/eco1_check.tcl \
	    > $(ECO1)/logs/eco1_check_$$round.log 2>&1 || { tail -n 30 $(ECO1)/logs/eco1_check_$$round.log; exit 1; }; \
	  grep -h '^eco1 check:' $(ECO1)/logs/eco1_check_$$round.log; \
	  tail -n 1 $(ECO1)/logs/eco1_check_$$round.log; \
	  test -s $@ && exit 0; \
	done; \
	echo "stage eco1_repair: 5_4_vt_swap.odb"; \
	$(ECO1_ENV) ECO_ROUTE_ROUNDS=$(ECO1_HELD_ROUNDS) ECO_REPAIR_ITERATIONS=$(ECO1_REPAIR_ITERATIONS) \
	  ECO_REPAIR_TRIES=$(ECO1_REPAIR_TRIES) env time -f "eco1_repair: %e s, %M kB peak" $(OPENROAD) eco/eco1_repair.tcl \
	  > $(ECO1)/logs/eco1_repair.log 2>&1 || { tail -n 30 $(ECO1)/logs/eco1_repair.log; exit 1; }; \
	grep -h '^eco1 repair:' $(ECO1)/logs/eco1_repair.log; \
	tail -n 1 $(ECO1)/logs/eco1_repair.log; \
	test -s $@ || { echo "eco1_repair wrote no $@"; exit 1; }
else
$(ECO1)/5_4_vt_swap.odb: $(ECO1)/hash/eco1.sha
	$(call run_eco1_stage,eco1,eco/eco1.tcl)
endif

$(ECO1)/hash/finish.sha: FORCE | $(ECO1)/5_4_vt_swap.odb
	$(call content_hash,$(ECO1)/5_4_vt_swap.odb flow/scripts/finish.tcl $(ECO1_STAGE_INPUTS),$(ECO1_SETTINGS))

$(ECO1)/6_final.odb: $(ECO1)/hash/finish.sha
	$(call run_eco1_stage,finish,flow/scripts/finish.tcl)

# Time the paths through the change on the final extraction
$(ECO1)/hash/eco1_report.sha: FORCE | $(ECO1)/6_final.odb
	$(call content_hash,$(ECO1)/6_final.odb $(ECO1)/6_final.spef eco/eco1_report.tcl $(ECO1_STAGE_INPUTS),$(ECO1_SETTINGS))

$(ECO1)/reports/eco1/setup_slow_through.rpt: $(ECO1)/hash/eco1_report.sha
	$(call run_eco1_stage,eco1_report,eco/eco1_report.tcl)

$(ECO1)/hash/gds.sha: FORCE | $(ECO1)/6_final.odb
	$(call content_hash,$(ECO1)/6_final.odb flow/scripts/gds.py,$(FINAL_SETTINGS) $(DESIGN_NAME) $(GDS_ALLOW_EMPTY))

$(ECO1)/6_final.gds: $(ECO1)/hash/gds.sha | $(ECO1)/reports/eco1/setup_slow_through.rpt
	@echo "stage eco1 gds: $(notdir $@)"
	@$(FINAL_ENV) env time -f "eco1 gds: %e s, %M kB peak" $(PYTHON_EXE) flow/scripts/gds.py --def $(ECO1)/6_final.def \
	  --out $@ > $(ECO1)/logs/gds.log 2>&1 || { tail -n 30 $(ECO1)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO1)/logs/gds.log

.PHONY: eco1 eco1-gds
eco1: $(ECO1)/6_final.odb $(ECO1)/reports/eco1/setup_slow_through.rpt
eco1-gds: $(ECO1)/6_final.gds

# ---------------------------------------------------------------- views and project checks

# The base's targets, run on the ECO's folder without remaking its final database
ECO1_MAKE = $(MAKE) --no-print-directory RUN=$(ECO1_RUN) VIEW_RUN=$(ECO1_RUN) THREADS=$(THREADS) \
  -o $(ECO1)/6_final.odb -o $(ECO1)/6_final.gds

.PHONY: eco1-views eco1-scan-flush eco1-test-scan-flush eco1-final-reports eco1-clock-report eco1-xcheck
eco1-views: $(ECO1)/6_final.gds
	$(ECO1_MAKE) views

eco1-scan-flush: $(ECO1)/6_final.odb
	$(ECO1_MAKE) scan-flush

eco1-test-scan-flush: $(ECO1)/6_final.odb
	$(ECO1_MAKE) test-scan-flush

eco1-final-reports: $(ECO1)/6_final.odb
	$(ECO1_MAKE) final-reports

eco1-clock-report: $(ECO1)/6_final.odb
	$(ECO1_MAKE) clock-report

# Four-state reset check of the patched RTL and of the ECO's final netlist
eco1-xcheck: $(ECO1)/6_final.odb
	$(PYTHON) scripts/xcheck_reset.py --patch eco/eco1_rtl.patch
	$(ECO1_MAKE) xcheck-netlist

# ---------------------------------------------------------------- sign-off

# The ECO configuration's lock, design and bench checks, on the patched copy
.PHONY: eco1-function-check
eco1-function-check: $(ECO1_SOURCE)/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco1_function

# Extra arguments of the ECO's sign-off run. The ECO's first full run records its reference
# figures (--record) while the base's run is held to release 1.2's.
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# Build the ECO on the base's final database, its views, then run the sign-off command and the
# project's own checks on it. Every step runs even when an earlier one fails.
.PHONY: eco1-signoff
eco1-signoff:
	$(MAKE) --no-print-directory eco1-gds
	@failed=""; \
	$(MAKE) --no-print-directory eco1-views || failed="$$failed eco1-views"; \
	signoff run $(ECO1_CONFIG) -j 8 $(ECO1_SIGNOFF_ARGS) --out build/signoff/pyramid_scaler_eco1 || failed="$$failed eco1-signoff"; \
	$(MAKE) --no-print-directory eco1-scan-flush || failed="$$failed eco1-scan-flush"; \
	$(MAKE) --no-print-directory eco1-test-scan-flush || failed="$$failed eco1-test-scan-flush"; \
	$(MAKE) --no-print-directory eco1-final-reports || failed="$$failed eco1-final-reports"; \
	$(MAKE) --no-print-directory eco1-clock-report || failed="$$failed eco1-clock-report"; \
	$(MAKE) --no-print-directory eco1-xcheck || failed="$$failed eco1-xcheck"; \
	if [ -n "$$failed" ]; then echo "eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco1-signoff: every step passed"

# Draw the ECO's layout with its new cells marked
.PHONY: eco1-layout-picture
eco1-layout-picture: $(ECO1)/6_final.odb
	$(PYTHON) scripts/layout_picture.py $(ECO1)/6_final.odb doc/images/layout_eco1.png --run eco1 \
	  --mark '^eco1_|framing|^ref_tlast_input_buffer$$' --mark-label "ECO 1 cells"

endif
