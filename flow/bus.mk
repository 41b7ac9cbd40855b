# North-edge bus power and spacing

# Switching power of a stage's data nets, ranked, with the share of the north-edge buses. The
# activity is the one that sign-off's power check writes from the workload run on the final
# netlist. BUS_PARASITICS is a SPEF, or global_route for the estimate of a global-routed stage.
BUS_POWER_STAGE ?= 6_final
BUS_PARASITICS  ?= $(BUILD)/$(BUS_POWER_STAGE).spef
BUS_ACTIVITY    ?= build/signoff/pyramid_scaler/activity/activity.tcl
BUS_PORTS       ?= in_* ref_* pyr_* ren0_* ren1_* stat_*
BUS_POWER_SHARE ?= 0.8
BUS_NET_SHARE   ?= 0.3
BUS_NETS        ?=

BUS_POWER_LOG = $(LOGS)/bus_power_$(BUS_POWER_STAGE).log

.PHONY: bus-power
bus-power:
	@mkdir -p $(LOGS)
	@echo "bus power: $(BUS_POWER_STAGE) of run $(RUN)"
	@BUS_POWER_STAGE=$(BUS_POWER_STAGE) BUS_ACTIVITY=$(BUS_ACTIVITY) \
	  BUS_PARASITICS=$(if $(filter global_route,$(BUS_PARASITICS)),global_route,$(abspath $(BUS_PARASITICS))) \
	  BUS_PORTS='$(BUS_PORTS)' BUS_POWER_SHARE=$(BUS_POWER_SHARE) BUS_NET_SHARE=$(BUS_NET_SHARE) \
	  BUS_NETS=$(if $(BUS_NETS),$(abspath $(BUS_NETS))) \
	  $(FINAL_ENV) env time -f "bus power: %e s, %M kB peak" $(OPENROAD) scripts/bus_power.tcl > $(BUS_POWER_LOG) 2>&1 \
	  || { tail -n 30 $(BUS_POWER_LOG); exit 1; }
	@sed '/^Highest/,$$d' $(REPORTS)/bus_power/$(BUS_POWER_STAGE).rpt
	@tail -n 1 $(BUS_POWER_LOG)

# The report must fail on a missing activity file and on a line it cannot read.
.PHONY: test-bus-power
test-bus-power:
	@mkdir -p $(LOGS)
	@if $(MAKE) --no-print-directory bus-power BUS_ACTIVITY=$(BUILD)/no_such_activity.tcl \
	    > $(LOGS)/bus_power_missing.log 2>&1; then \
	  cat $(LOGS)/bus_power_missing.log; echo "bus power passed a missing activity file"; exit 1; \
	fi
	@grep -q "activity file $(BUILD)/no_such_activity.tcl is missing" $(LOGS)/bus_power_missing.log \
	  || { cat $(LOGS)/bus_power_missing.log; exit 1; }
	@printf 'set "::so::activity(in_tvalid)" {81342.8 0.906284}\nset "::so::activity(in_tlast)" {fast 0.05}\n' \
	  > $(BUILD)/bad_activity.tcl
	@if $(MAKE) --no-print-directory bus-power BUS_ACTIVITY=$(BUILD)/bad_activity.tcl \
	    > $(LOGS)/bus_power_unread.log 2>&1; then \
	  cat $(LOGS)/bus_power_unread.log; echo "bus power passed an activity line it cannot read"; exit 1; \
	fi
	@grep -q "bad_activity.tcl line 2 cannot be parsed" $(LOGS)/bus_power_unread.log \
	  || { cat $(LOGS)/bus_power_unread.log; exit 1; }
	@echo "bus power fails on a missing and on a broken activity file as it should"

# Global route the clock-tree database of run BUS_BASE again in run RUN, with
# flow/scripts/global_route.tcl unchanged, after flow/scripts/bus_ndr.tcl has given the nets
# that BUS_NETS lists the double-spacing rule, where it is given
BUS_BASE       ?= build/full2
BUS_NDR_LAYERS ?= M6 M7

.PHONY: bus-route
bus-route:
	$(if $(filter $(abspath $(BUS_BASE)),$(abspath $(BUILD))),$(error RUN must differ from the base run))
	@mkdir -p $(LOGS)
	cp $(BUS_BASE)/4_1_cts.odb $(BUILD)/4_1_cts.odb
	$(if $(BUS_NETS),@echo "stage bus_rule: $(BUS_NETS)")
	$(if $(BUS_NETS),@BUS_NETS=$(abspath $(BUS_NETS)) BUS_NDR_LAYERS='$(BUS_NDR_LAYERS)' \
	  $(OPENROAD) flow/scripts/bus_ndr.tcl > $(LOGS)/bus_rule.log 2>&1 \
	  || { tail -n 30 $(LOGS)/bus_rule.log; exit 1; })
	$(if $(BUS_NETS),@grep "^bus rule" $(LOGS)/bus_rule.log)
	@echo "stage global_route: flow/scripts/global_route.tcl"
	@env time -f "global_route: %e s, %M kB peak" $(OPENROAD) flow/scripts/global_route.tcl \
	  > $(LOGS)/global_route.log 2>&1 || { tail -n 30 $(LOGS)/global_route.log; exit 1; }
	@grep -E "^global route" $(LOGS)/global_route.log
	@tail -n 1 $(LOGS)/global_route.log

# Route run RUN's global route in detail, then extract it and time it as the eco stage does
# before its repair, with the SPEF left for bus-power
.PHONY: bus-detail-route bus-extract
bus-detail-route:
	@mkdir -p $(LOGS)
	@echo "stage detail_route: $(BUILD)/5_1_grt.odb"
	@env time -f "detail_route: %e s, %M kB peak" $(OPENROAD) flow/scripts/detail_route.tcl \
	  > $(LOGS)/detail_route.log 2>&1 || { tail -n 30 $(LOGS)/detail_route.log; exit 1; }
	@grep "^detailed route:" $(LOGS)/detail_route.log
	$(MAKE) --no-print-directory bus-extract

bus-extract:
	@mkdir -p $(LOGS)
	@echo "bus extract: $(BUILD)/5_2_route.odb"
	@env time -f "bus extract: %e s, %M kB peak" $(OPENROAD) scripts/bus_extract.tcl \
	  > $(LOGS)/bus_extract.log 2>&1 || { tail -n 30 $(LOGS)/bus_extract.log; exit 1; }
	@grep -E "^routed, extracted" $(LOGS)/bus_extract.log
	@tail -n 1 $(LOGS)/bus_extract.log
