# Targets that signoff does not judge, and the scan shift simulation

FLOW_DIR ?= build/wct
MEASURE_DIR ?= build/measure
MEASURE_DB ?= $(FLOW_DIR)/6_final.odb
MEASURE_SDC ?= constraints/func.sdc
MEASURE_OPENROAD := openroad -no_init -no_splash -exit
MEASURE_TIME_LIMIT ?= 3600

# Parasitics of the last signoff run, which extracts them from MEASURE_DB.
# Set them empty to estimate from placement instead.
MEASURE_SIGNOFF_DIR ?= build/signoff/wct
MEASURE_SPEF_SS ?= $(MEASURE_SIGNOFF_DIR)/parasitics/SS.spef
MEASURE_SPEF_FF ?= $(MEASURE_SIGNOFF_DIR)/parasitics/FF.spef

# The scan bench takes a database or a netlist
MEASURE_SCAN_DESIGN ?= $(MEASURE_DB)
MEASURE_SCAN_CHAINS ?= $(FLOW_DIR)/reports/3_scan_chains.txt

.PHONY: measure measure-clocks measure-cells scan-shift

# Every part runs before the target fails
measure:
	@status=0; \
	for part in measure-clocks measure-cells scan-shift; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || status=1; \
	done; \
	exit $$status

# One script at one corner, keeping its log, its result lines and its exit code
#   1 script name after measure_
#   2 corner
#   3 SPEF file, or empty
define measure_run
	@mkdir -p $(MEASURE_DIR)
	@echo "measure: $(1) at $(2)"
	@status=0; \
	MEASURE_ODB=$(MEASURE_DB) MEASURE_SDC=$(MEASURE_SDC) MEASURE_CORNER=$(2) MEASURE_SPEF=$(3) \
		timeout $(MEASURE_TIME_LIMIT) $(MEASURE_OPENROAD) scripts/measure_$(1).tcl \
		> $(MEASURE_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(MEASURE_DIR)/$(1)_$(2).log > $(MEASURE_DIR)/$(1)_$(2).txt; \
	grep -E '^FAIL' $(MEASURE_DIR)/$(1)_$(2).txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(MEASURE_DIR)/$(1)_$(2).txt; then \
		tail -n 20 $(MEASURE_DIR)/$(1)_$(2).log; \
	fi; \
	echo $$status > $(MEASURE_DIR)/$(1)_$(2).status
endef

# Fails unless every run named exited 0
define measure_verdict
	@status=0; \
	for run in $(1); do \
		if [ "$$(cat $(MEASURE_DIR)/$$run.status)" != 0 ]; then \
			echo "measure: $$run failed"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

measure-clocks:
	$(call measure_run,clocks,SS,$(MEASURE_SPEF_SS))
	$(call measure_run,clocks,FF,$(MEASURE_SPEF_FF))
	$(call measure_verdict,clocks_SS clocks_FF)

measure-cells:
	$(call measure_run,cells,SS,)
	$(call measure_verdict,cells_SS)

scan-shift:
	@mkdir -p $(MEASURE_DIR)
	timeout $(MEASURE_TIME_LIMIT) tests/scan/run_scan_shift.sh $(MEASURE_SCAN_DESIGN) $(MEASURE_DIR)/scan $(MEASURE_SCAN_CHAINS)
