# Targets that signoff does not judge, and the scan shift simulation

FLOW_DIR ?= build/wct
MEASURE_DIR ?= build/measure
MEASURE_DB ?= $(FLOW_DIR)/6_final.odb
MEASURE_SDC_func ?= constraints/func.sdc
MEASURE_SDC_shift ?= constraints/shift.sdc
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

.PHONY: measure measure-clocks measure-cells scan-shift measure-selftest

# Every part runs before the target fails
measure:
	@status=0; \
	for part in measure-clocks measure-cells scan-shift; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || status=1; \
	done; \
	exit $$status

# One script in one mode at one corner, keeping its log, its result lines and its exit code
#   1 script name after measure_
#   2 mode
#   3 corner
#   4 SPEF file, or empty
define measure_run
	@mkdir -p $(MEASURE_DIR)
	@echo "measure: $(1) in $(2) at $(3)"
	@status=0; \
	MEASURE_ODB=$(MEASURE_DB) MEASURE_SDC=$(MEASURE_SDC_$(2)) MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_SPEF=$(4) \
		timeout $(MEASURE_TIME_LIMIT) $(MEASURE_OPENROAD) scripts/measure_$(1).tcl \
		> $(MEASURE_DIR)/$(1)_$(2)_$(3).log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(MEASURE_DIR)/$(1)_$(2)_$(3).log > $(MEASURE_DIR)/$(1)_$(2)_$(3).txt; \
	grep -E '^FAIL' $(MEASURE_DIR)/$(1)_$(2)_$(3).txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(MEASURE_DIR)/$(1)_$(2)_$(3).txt; then \
		tail -n 20 $(MEASURE_DIR)/$(1)_$(2)_$(3).log; \
	fi; \
	echo $$status > $(MEASURE_DIR)/$(1)_$(2)_$(3).status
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

# Each clock in the mode that uses it
measure-clocks:
	$(call measure_run,clocks,func,SS,$(MEASURE_SPEF_SS))
	$(call measure_run,clocks,func,FF,$(MEASURE_SPEF_FF))
	$(call measure_run,clocks,shift,SS,$(MEASURE_SPEF_SS))
	$(call measure_run,clocks,shift,FF,$(MEASURE_SPEF_FF))
	$(call measure_verdict,clocks_func_SS clocks_func_FF clocks_shift_SS clocks_shift_FF)

measure-cells:
	$(call measure_run,cells,func,SS,)
	$(call measure_verdict,cells_func_SS)

scan-shift:
	@mkdir -p $(MEASURE_DIR)
	timeout $(MEASURE_TIME_LIMIT) tests/scan/run_scan_shift.sh $(MEASURE_SCAN_DESIGN) $(MEASURE_DIR)/scan $(MEASURE_SCAN_CHAINS)

# Each check must fail on a bad input where the good input passes.
# We run the self-test with make -j2, because the two scan simulations take most of its time.
SELFTEST_DIR := $(MEASURE_DIR)/selftest
SELFTEST_LIMITS := MEASURE_SKEW_LIMIT_PS MEASURE_INSERTION_LIMIT_PS MEASURE_HOLD_LIMIT_PCT MEASURE_SLVT_LIMIT_PCT MEASURE_OFFSETS
SELFTEST_TIED_CHAIN := 5
SELFTEST_SKIPPED_CHAIN := 13
SELFTEST_BROKEN := 'scan_[a-z]+/($(SELFTEST_TIED_CHAIN)|$(SELFTEST_SKIPPED_CHAIN))[ :]|^(PASS|FAIL) scan_shift'
SELFTEST_RUNS := scan-good scan-bad clocks-good clocks-bad cells-good cells-bad views-good views-bad

.PHONY: measure-selftest-database $(addprefix measure-selftest-,$(SELFTEST_RUNS))

measure-selftest-database:
	@test -r $(MEASURE_DB) || { echo "FAIL input: cannot read $(MEASURE_DB)"; exit 2; }
	@mkdir -p $(SELFTEST_DIR)

# One measure script at SS, its result lines without reasons, and its exit code
#   1 run name
#   2 script name after measure_
#   3 settings that make the input bad, or empty
define selftest_measure
	@echo "measure-selftest: $(1)"
	@status=0; \
	env $(addprefix -u ,$(SELFTEST_LIMITS)) MEASURE_ODB=$(MEASURE_DB) MEASURE_SDC=$(MEASURE_SDC_func) \
		MEASURE_CORNER=SS MEASURE_SPEF=$(MEASURE_SPEF_SS) $(3) \
		timeout $(MEASURE_TIME_LIMIT) $(MEASURE_OPENROAD) scripts/measure_$(2).tcl \
		> $(SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(SELFTEST_DIR)/$(1).log | sed -E 's/^((PASS|FAIL) [^:]*):.*/\1/' > $(SELFTEST_DIR)/$(1).txt; \
	echo $$status > $(SELFTEST_DIR)/$(1).status
endef

measure-selftest-clocks-good: measure-selftest-database
	$(call selftest_measure,clocks_good,clocks,)

measure-selftest-clocks-bad: measure-selftest-database
	$(call selftest_measure,clocks_bad,clocks,MEASURE_OFFSETS=tests/fixtures/measure_offsets_far.txt MEASURE_SKEW_LIMIT_PS=0 MEASURE_INSERTION_LIMIT_PS=0)

measure-selftest-cells-good: measure-selftest-database
	$(call selftest_measure,cells_good,cells,)

measure-selftest-cells-bad: measure-selftest-database
	$(call selftest_measure,cells_bad,cells,MEASURE_HOLD_LIMIT_PCT=0 MEASURE_SLVT_LIMIT_PCT=0)

measure-selftest-scan-good: measure-selftest-database
	@echo "measure-selftest: scan_good"
	@status=0; \
	timeout $(MEASURE_TIME_LIMIT) tests/scan/run_scan_shift.sh $(MEASURE_DB) $(SELFTEST_DIR)/scan_good $(MEASURE_SCAN_CHAINS) \
		> $(SELFTEST_DIR)/scan_good.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(SELFTEST_DIR)/scan_good.log > $(SELFTEST_DIR)/scan_good.txt; \
	echo $$status > $(SELFTEST_DIR)/scan_good.status

# The bad netlist has one chain tied low halfway and another with its middle flop bypassed
measure-selftest-scan-bad: measure-selftest-database
	@echo "measure-selftest: scan_bad"
	@mkdir -p $(SELFTEST_DIR)/scan_bad
	@status=0; \
	SCAN_DESIGN=$(MEASURE_DB) SCAN_NETLIST=$(SELFTEST_DIR)/scan_bad/broken.v \
		SCAN_TIED_CHAIN=$(SELFTEST_TIED_CHAIN) SCAN_SKIPPED_CHAIN=$(SELFTEST_SKIPPED_CHAIN) \
		timeout $(MEASURE_TIME_LIMIT) $(MEASURE_OPENROAD) tests/scan/break_chains.tcl > $(SELFTEST_DIR)/scan_break.log 2>&1 && \
	timeout $(MEASURE_TIME_LIMIT) tests/scan/run_scan_shift.sh $(SELFTEST_DIR)/scan_bad/broken.v $(SELFTEST_DIR)/scan_bad $(MEASURE_SCAN_CHAINS) \
		> $(SELFTEST_DIR)/scan_bad.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(SELFTEST_DIR)/scan_bad.log > $(SELFTEST_DIR)/scan_bad.txt; \
	echo $$status > $(SELFTEST_DIR)/scan_bad.status

# Liberty view check at SS on the built view and on one written with the port driver
#   1 run name
#   2 Liberty view
define selftest_views
	@echo "measure-selftest: $(1)"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-corner VIEWS_ODB=$(MEASURE_DB) \
		VIEWS_CHECK_CORNER=SS VIEWS_CHECK_LIB=$(2) VIEWS_CHECK_DIR=$(SELFTEST_DIR)/$(1) > $(SELFTEST_DIR)/$(1).log 2>&1 || true
endef

measure-selftest-views-good: measure-selftest-database
	$(call selftest_views,views_good,$(VIEWS_DIR)/wct_SS.lib)

# The bad view is written here from the same database, with the functional
# SDC and its driving cell, which the good view leaves out. A view written
# once from an older database no longer differed in hold at run 021's
# inputs, so it is made fresh for every database.
measure-selftest-views-bad: measure-selftest-database
	@echo "measure-selftest: views_bad (writing the driven view)"
	@mkdir -p $(SELFTEST_DIR)/views_bad_lib
	@rm -f $(SELFTEST_DIR)/views_bad_lib/wct_SS.lib
	@env VIEWS_ODB=$(MEASURE_DB) VIEWS_DIR=$(SELFTEST_DIR)/views_bad_lib VIEWS_CORNER=SS \
		VIEWS_SPEF=$(VIEWS_DIR)/wct_SS.spef VIEWS_SDC=constraints/func.sdc \
		timeout $(MEASURE_TIME_LIMIT) $(VIEWS_OPENROAD) scripts/views_liberty.tcl \
		> $(SELFTEST_DIR)/views_bad_lib/liberty.log 2>&1 || echo "measure-selftest: FAIL input: the driven view was not written"
	$(call selftest_views,views_bad,$(SELFTEST_DIR)/views_bad_lib/wct_SS.lib)

# The driven view must fail setup and hold at some input group. Until run
# 025 the expectation named sch_grant_ready, where the driving cell had
# moved both by more than 5 ps. With every port buffer at its pin (commit
# 9e6fc10) it moves them by 1.1 and 3.2 ps there, and by 5 to 9 ps at the
# response, lookup and scan inputs, so run 025's self-test missed on that
# port alone while the driven view failed 39 groups.

# One expectation, listed as a miss when it does not hold
#   1 name
#   2 shell condition
define selftest_expect
	@if $(2); then echo "PASS selftest/$(1)"; else echo "FAIL selftest/$(1)"; echo $(1) >> $(SELFTEST_DIR)/misses; fi
endef

measure-selftest: $(addprefix measure-selftest-,$(SELFTEST_RUNS))
	@rm -f $(SELFTEST_DIR)/misses
	$(call selftest_expect,clocks/exit,grep -qx 1 $(SELFTEST_DIR)/clocks_bad.status)
	$(call selftest_expect,clocks/good_skew,grep -q '^PASS skew/' $(SELFTEST_DIR)/clocks_good.txt)
	$(call selftest_expect,clocks/good_insertion,grep -q '^PASS insertion/' $(SELFTEST_DIR)/clocks_good.txt)
	$(call selftest_expect,clocks/good_offset,grep -q '^PASS offset/' $(SELFTEST_DIR)/clocks_good.txt)
	$(call selftest_expect,clocks/bad_fails_only_limits,sed -E 's:^PASS (skew|insertion|offset)/:FAIL \1/:' $(SELFTEST_DIR)/clocks_good.txt | cmp -s - $(SELFTEST_DIR)/clocks_bad.txt)
	$(call selftest_expect,cells/exit,grep -qx 1 $(SELFTEST_DIR)/cells_bad.status)
	$(call selftest_expect,cells/good_hold_area,grep -q '^PASS hold_area' $(SELFTEST_DIR)/cells_good.txt)
	$(call selftest_expect,cells/good_slvt,grep -q '^PASS slvt' $(SELFTEST_DIR)/cells_good.txt)
	$(call selftest_expect,cells/bad_fails_only_limits,sed -E 's:^PASS (hold_area|slvt)$$:FAIL \1:' $(SELFTEST_DIR)/cells_good.txt | cmp -s - $(SELFTEST_DIR)/cells_bad.txt)
	$(call selftest_expect,scan/exit,grep -qx 1 $(SELFTEST_DIR)/scan_bad.status)
	$(call selftest_expect,scan/good,grep -q '^PASS scan_shift' $(SELFTEST_DIR)/scan_good.txt)
	$(call selftest_expect,scan/tied_bits,grep -q '^FAIL scan_chain/$(SELFTEST_TIED_CHAIN): .* bits wrong' $(SELFTEST_DIR)/scan_bad.txt)
	$(call selftest_expect,scan/skipped_length,grep -q '^FAIL scan_chain/$(SELFTEST_SKIPPED_CHAIN): .* the stitching report gives' $(SELFTEST_DIR)/scan_bad.txt)
	$(call selftest_expect,scan/skipped_bits_right,! grep -q '^FAIL scan_chain/$(SELFTEST_SKIPPED_CHAIN): .* bits wrong' $(SELFTEST_DIR)/scan_bad.txt)
	$(call selftest_expect,scan/bad_fails_only_broken,grep -Ev $(SELFTEST_BROKEN) $(SELFTEST_DIR)/scan_good.txt > $(SELFTEST_DIR)/scan_unbroken.txt && grep -Ev $(SELFTEST_BROKEN) $(SELFTEST_DIR)/scan_bad.txt | cmp -s - $(SELFTEST_DIR)/scan_unbroken.txt)
	$(call selftest_expect,views/exit,grep -qx 1 $(SELFTEST_DIR)/views_bad/compare_SS.status)
	$(call selftest_expect,views/good_inputs,grep -q '^PASS setup/sch_grant_ready/SS' $(SELFTEST_DIR)/views_good/compare_SS.txt && ! grep -Eq '^FAIL (setup|hold|untimed)/' $(SELFTEST_DIR)/views_good/compare_SS.txt)
	$(call selftest_expect,views/bad_inputs,grep -q '^FAIL setup/' $(SELFTEST_DIR)/views_bad/compare_SS.txt && grep -q '^FAIL hold/' $(SELFTEST_DIR)/views_bad/compare_SS.txt)
	@if [ -s $(SELFTEST_DIR)/misses ]; then echo "measure-selftest: $$(wc -l < $(SELFTEST_DIR)/misses) misses"; exit 1; fi

# Static IR-drop map of both rails, from the sign-off's drop analysis of the
# final database (0.7 V, the supply of the sign-off's drop analysis at TT)
DROP_MAP ?= $(MEASURE_DIR)/drop_map.png
.PHONY: drop-map
drop-map:
	@mkdir -p $(dir $(DROP_MAP))
	python3 scripts/drop_map.py $(MEASURE_SIGNOFF_DIR)/ir 0.7 $(DROP_MAP)
