# Scan shift simulation

SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --vt $(FINAL_VT) \
  --threads $(THREADS)

# Shift patterns through every chain of the netlist
.PHONY: scan-flush
scan-flush:
	$(SCAN_FLUSH) --work $(BUILD)/scan_flush

# The flush must fail on chain 3 alone once one of its SI pins is tied low
.PHONY: test-scan-flush
test-scan-flush:
	$(SCAN_FLUSH) --work $(BUILD)/scan_flush_cut --cut-chain 3 --expect-fail 3

# Write the placed netlist, for a flush ahead of the back end (SCAN_NETLIST=$(BUILD)/3_4_detail_place.v)
.PHONY: placed-netlist
placed-netlist:
	@test -s $(BUILD)/3_4_detail_place.odb || { echo "no $(BUILD)/3_4_detail_place.odb, run make place first"; exit 1; }
	SCAN_DATABASE=$(BUILD)/3_4_detail_place.odb SCAN_NETLIST=$(BUILD)/3_4_detail_place.v \
	  $(OPENROAD) tests/scan/write_netlist.tcl
