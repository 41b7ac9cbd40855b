# Back end: clock tree, routing, fill and GDS

# Settings that reach the back-end scripts, on top of the placement's
BACKEND_SETTINGS = $(FLOW_SETTINGS) $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_FEED_BUFFER CLOCK_ROOT_BUFFER \
  CLOCK_BUFFERS CLOCK_SRAM_BUFFER CLOCK_TRUNK_LAYERS CLOCK_BALANCE_SINKS CLOCK_SINK_CLUSTER CLOCK_SINK_DIAMETER_UM CLOCK_GATE_CLUSTER CLOCK_GATE_DIAMETER_UM CLOCK_DELAY_BUFFER SCAN_ORDER_BIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT ROUTE_ADJUSTMENT FILL_MASTERS,$(name)=$($(name)))
BACKEND_INPUTS = flow/constraints/flow.sdc flow/scripts/load.tcl flow/scripts/corners.tcl
PYTHON_EXE ?= python3

# Stages and reports from the threshold-voltage swap on read the final database's cells
FINAL_SETTINGS = $(BACKEND_SETTINGS) $(foreach name,FINAL_VT VT_SWAP_VT VT_SWAP_PINS VT_SWAP_MARGIN_PS VT_SWAP_SKIP VT_SWAP_FILL_MASTERS,$(name)=$($(name)))
FINAL_ENV      = ASAP7_USE_VT="$(FINAL_VT)"

# ---------------------------------------------------------------- clock tree

# The clock stage's script and inputs. Release 1.1's stage keeps the hash it had, so its saved
# stages stay current; the trial stage cts_gates adds its procedures and settings.
ifeq ($(CLOCK_STAGE),cts)
CTS_INPUTS   = flow/scripts/cts.tcl
CTS_SETTINGS = $(BACKEND_SETTINGS)
else ifeq ($(CLOCK_STAGE),cts_gates)
CTS_INPUTS   = flow/scripts/cts_gates.tcl flow/scripts/clock_build.tcl
CTS_SETTINGS = $(BACKEND_SETTINGS) $(foreach name,CLOCK_STAGE CLOCK_GATE_MASTERS CLOCK_GATE_SLEW_PS CLOCK_GATE_COPY_SINKS CLOCK_GATE_COPY_DIAMETER_UM \
  CLOCK_GATE_LEAF_BUFFER \
  CLOCK_BALANCE_WINDOW_PS SRAM_CLOCK_OFFSETS SRAM_CLOCK_REACH_UM CLOCK_SRAM_TAP CLOCK_SETUP_REPAIR_ARGS SRAM_TAP_MAX_SHARE,$(name)=$($(name)))
else
$(error CLOCK_STAGE is cts or cts_gates, not $(CLOCK_STAGE))
endif

$(HASHES)/cts.sha: FORCE | $(BUILD)/3_4_detail_place.odb
	$(call content_hash,$(BUILD)/3_4_detail_place.odb $(BACKEND_INPUTS) $(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD)/4_1_cts.odb: $(HASHES)/cts.sha
	$(call run_stage,cts,,$(CLOCK_STAGE))

.PHONY: cts
cts: $(BUILD)/4_1_cts.odb

# ---------------------------------------------------------------- routing

$(HASHES)/global_route.sha: FORCE | $(BUILD)/4_1_cts.odb
	$(call content_hash,$(BUILD)/4_1_cts.odb $(BACKEND_INPUTS) flow/scripts/global_route.tcl,$(BACKEND_SETTINGS))

$(BUILD)/5_1_grt.odb: $(HASHES)/global_route.sha
	$(call run_stage,global_route,,global_route)

$(HASHES)/detail_route.sha: FORCE | $(BUILD)/5_1_grt.odb
	$(call content_hash,$(BUILD)/5_1_grt.odb $(BACKEND_INPUTS) flow/scripts/detail_route.tcl,$(BACKEND_SETTINGS))

$(BUILD)/5_2_route.odb: $(HASHES)/detail_route.sha
	$(call run_stage,detail_route,,detail_route)

.PHONY: global_route route
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb

# ---------------------------------------------------------------- routed repair

$(HASHES)/eco.sha: FORCE | $(BUILD)/5_2_route.odb
	$(call content_hash,$(BUILD)/5_2_route.odb $(BACKEND_INPUTS) flow/scripts/eco.tcl,$(BACKEND_SETTINGS))

$(BUILD)/5_3_eco.odb: $(HASHES)/eco.sha
	$(call run_stage,eco,,eco)

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

# ---------------------------------------------------------------- threshold-voltage swap

$(HASHES)/vt_swap.sha: FORCE | $(BUILD)/5_3_eco.odb
	$(call content_hash,$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(BACKEND_INPUTS) flow/scripts/vt_swap.tcl,$(FINAL_SETTINGS))

$(BUILD)/5_4_vt_swap.odb: $(HASHES)/vt_swap.sha
	$(call run_stage,vt_swap,$(FINAL_ENV),vt_swap)

.PHONY: vt_swap
vt_swap: $(BUILD)/5_4_vt_swap.odb

# ---------------------------------------------------------------- fill, final views and reports

$(HASHES)/finish.sha: FORCE | $(BUILD)/5_4_vt_swap.odb
	$(call content_hash,$(BUILD)/5_4_vt_swap.odb $(BACKEND_INPUTS) flow/scripts/finish.tcl,$(FINAL_SETTINGS))

$(BUILD)/6_final.odb: $(HASHES)/finish.sha
	$(call run_stage,finish,$(FINAL_ENV),finish)

.PHONY: final
final: $(BUILD)/6_final.odb

# Clock arrivals of any saved stage, with the final SPEF once it exists
CLOCK_REPORT_STAGE ?= 6_final

.PHONY: clock-report
clock-report:
	@mkdir -p $(LOGS)
	@REPORT_INPUT=$(CLOCK_REPORT_STAGE).odb $(FINAL_ENV) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(LOGS)/clock_report_$(CLOCK_REPORT_STAGE).log | grep -v "^\[WARNING STA-1212\]"

# ---------------------------------------------------------------- GDS

GDS_INPUTS = $(BUILD)/6_final.odb flow/scripts/gds.py

$(HASHES)/gds.sha: FORCE | $(BUILD)/6_final.odb
	$(call content_hash,$(GDS_INPUTS),$(FINAL_SETTINGS) $(DESIGN_NAME) $(GDS_ALLOW_EMPTY))

$(BUILD)/6_final.gds: $(HASHES)/gds.sha
	@mkdir -p $(LOGS)
	@echo "stage gds: $(notdir $@)"
	@$(FINAL_ENV) env time -f "gds: %e s, %M kB peak" $(PYTHON_EXE) flow/scripts/gds.py --def $(BUILD)/6_final.def \
	  --out $@ > $(LOGS)/gds.log 2>&1 || { tail -n 30 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

.PHONY: gds
gds: $(BUILD)/6_final.gds
