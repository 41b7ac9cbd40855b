# Hand-off views for chip integration

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_INPUTS   = $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.gds \
  $(VIEW_MODES:%=flow/constraints/%.sdc) flow/constraints/flow.sdc flow/scripts/views.tcl
VIEW_FILES    = $(addprefix $(VIEWS)/pyramid_scaler,.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib))

# Run named on the first line of the abstract and the timing views. Set it when the build folder
# holds a copy of another run's final stage, and leave it at the folder's name otherwise, so that
# a build from a clean checkout writes the committed files byte for byte.
export VIEW_RUN ?= $(RUN)

# OpenSTA only warns about a SPEF or SDC name that matches nothing, so a view fails on those
# warnings. STA-1111 is left out: it names a Liberty arc of the kit's RVT FF SIMPLE file that
# the SS file lacks, in sessions that load several corners, and no name of the design.
VIEW_NAME_MISSES = WARNING STA-[0-9]+.*(not found|not a pin|matches no|no .* matching)
define check_view_log
	@if grep -v "WARNING STA-1111" $(LOGS)/$(1).log | grep -m 5 -E "$(VIEW_NAME_MISSES)"; then \
	  echo "$(1): a name in the SPEF or SDC matches nothing in the design"; rm -f $(2); exit 1; \
	fi
endef

$(HASHES)/views.sha: FORCE | $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	$(call content_hash,$(VIEW_INPUTS),FINAL_VT=$(FINAL_VT) VIEW_RUN=$(VIEW_RUN))

# ---------------------------------------------------------------- layout, netlist and parasitics

# The kit has one set of extraction rules, so the one SPEF serves every corner
$(addprefix $(VIEWS)/pyramid_scaler.,gds v spef): $(VIEWS)/pyramid_scaler.%: $(HASHES)/views.sha
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.$* $@

# ---------------------------------------------------------------- abstract and constraints

$(VIEWS)/pyramid_scaler.lef $(VIEWS)/pyramid_scaler_func.sdc &: $(HASHES)/views.sha
	$(call run_stage,views_abstract,VIEW_STEP=abstract $(FINAL_ENV),views)
	@test -s $(VIEWS)/pyramid_scaler_func.sdc || { echo "views_abstract wrote no SDC"; exit 1; }
	$(call check_view_log,views_abstract,$(VIEWS)/pyramid_scaler.lef $(VIEWS)/pyramid_scaler_func.sdc)

$(VIEWS)/pyramid_scaler_shift.sdc: $(HASHES)/views.sha
	$(call run_stage,views_shift,VIEW_STEP=shift $(FINAL_ENV),views)
	$(call check_view_log,views_shift,$@)

# ---------------------------------------------------------------- timing views

# Write each corner in a session of its own, with only that corner's Liberty loaded. With
# several corners loaded, the FF view is given the SS clock-to-output, which hides hold misses
# at the top level.
$(VIEW_CORNERS:%=$(VIEWS)/pyramid_scaler_%.lib): $(VIEWS)/pyramid_scaler_%.lib: $(HASHES)/views.sha
	$(call run_stage,views_$*,VIEW_STEP=$* $(FINAL_ENV),views)
	$(call check_view_log,views_$*,$@)

# ---------------------------------------------------------------- register reports

# Loads and arrivals of the registers in the final database, judged by the scripts and limits
# of make final-reports
VIEW_REGISTERS := $(REPORTS)/6_final/registers.tsv
VIEW_REPORTS   := $(addprefix $(VIEWS)/pyramid_scaler_,register_fanout.rpt stage_balance.rpt)

$(HASHES)/views_reports.sha: FORCE | $(BUILD)/6_final.odb
	$(call content_hash,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/constraints/flow.sdc \
	  flow/scripts/load.tcl flow/scripts/reports.tcl,$(foreach name,FINAL_VT FLOW_DONT_USE \
	  MIN_CLK_ROUTING_LAYER,$(name)=$($(name))))

$(VIEW_REGISTERS): $(HASHES)/views_reports.sha
	$(call run_stage,views_reports,REPORT_INPUT=6_final.odb $(FINAL_ENV),reports)

# The scripts take under a second, so they run every time, with the limits as set now. A report
# that misses its limit is kept for the integrator, and the views target fails on it below.
# Only a report without a verdict fails here.
$(VIEWS)/pyramid_scaler_register_fanout.rpt: $(VIEW_REGISTERS) FORCE
	@mkdir -p $(@D)
	$(PYTHON) -u scripts/register_fanout.py $(<D) --names $(REGISTER_FANOUT_NAMES) \
	  --limit $(REGISTER_FANOUT) > $@ 2>&1 || true
	@grep -qE '^FAIL: |: pass$$' $@ || { cat $@; echo "register_fanout gave no verdict"; exit 1; }

$(VIEWS)/pyramid_scaler_stage_balance.rpt: $(VIEW_REGISTERS) FORCE
	@mkdir -p $(@D)
	$(PYTHON) -u scripts/stage_balance.py $(<D) --units u_ingress 'u_octave*' 'u_trim*' \
	  --stage 'u_ingress.beat_*=1' --spread $(STAGE_SPREAD_PS) > $@ 2>&1 || true
	@grep -qE '^FAIL: |: pass$$' $@ || { cat $@; echo "stage_balance gave no verdict"; exit 1; }

# ---------------------------------------------------------------- checks

VIEW_FIGURES := $(REPORTS)/views/figures.rpt
VIEW_NETLIST := $(REPORTS)/views/netlist.rpt

$(VIEW_FIGURES): $(VIEW_FILES)
	$(call run_stage,views_check,VIEW_STEP=check $(FINAL_ENV),views)
	@cat $@

# Read the netlist, SPEF and SDC together, as the integrator will
$(VIEW_NETLIST): $(addprefix $(VIEWS)/pyramid_scaler,.v .spef _func.sdc)
	$(call run_stage,views_netlist,VIEW_STEP=netlist $(FINAL_ENV),views)
	$(call check_view_log,views_netlist,$@)
	@cat $@

.PHONY: views
views: $(VIEW_FIGURES) $(VIEW_NETLIST) $(VIEW_REPORTS)
	@ls -l $(VIEW_FILES) $(VIEW_REPORTS)
	@grep -hE '^FAIL: |: pass$$' $(VIEW_REPORTS)
	@if grep -q '^FAIL: ' $(VIEW_REPORTS); then echo "views: a register report misses its limit"; exit 1; fi
