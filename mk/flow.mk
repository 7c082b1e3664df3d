# Physical design of wct on ASAP7
# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a hash of its inputs in build/wct and touches it only
# when the hash differs, so a fresh checkout or a touched file costs nothing.

FLOW_DIR ?= build/wct

# Thread count of every tool step, part of each stage's hash, because the
# router's result depends on it. Databases from run 040 on are built on
# 12, which leaves three of the machine's 15 cores to the benches beside a
# run (runs up to 039 used 13), and CI's flow through placement passes its
# own.
WCT_THREADS ?= 12
export WCT_THREADS

FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_OPENROAD = WCT_BUILD=$(FLOW_DIR) openroad -no_init -no_splash -exit
FLOW_YOSYS = WCT_BUILD=$(FLOW_DIR) WCT_FILE_LIST=$(FLOW_FILE_LIST) yosys

FLOW_COMMON := flow/config.tcl
FLOW_SETUP := $(FLOW_COMMON) flow/setup.tcl
FLOW_FILE_LIST ?= rtl/wct.f
FLOW_RTL := $(FLOW_FILE_LIST) $(shell sed -e 's|//.*||' $(FLOW_FILE_LIST) 2>/dev/null)

# Hash of a stage's inputs, the platform and the tool versions
define flow_hash
	@mkdir -p $(FLOW_DIR) $(FLOW_LOGS)
	@{ echo "$(FLOW_HOME)"; echo "threads $(WCT_THREADS)"; $(if $(2),echo "$(2)";) $(FLOW_OPENROAD) -version 2>/dev/null | head -1; $(FLOW_YOSYS) -V; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run one tool step, keeping its log
# A failed step removes its target, since a tool can write its database
# before a later command of the same step fails.
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(2)"
	@$(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { rm -f $@; tail -n 40 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth area-units floorplan place ci-checks ci-flow check-floorplan check-floorplan-selftest picture picture-final picture-congestion picture-floorplan vt-share early cts global-route route finish eco vt-swap fix hold flow-clean FORCE
FORCE:

# Synthesis
FLOW_SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_COMMON) flow/synth.tcl flow/abc.script
$(FLOW_DIR)/1_synth.hash: $(FLOW_SYNTH_INPUTS) FORCE
	$(call flow_hash,$(FLOW_SYNTH_INPUTS))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	$(call flow_run,$(FLOW_YOSYS) -c flow/synth.tcl,1_synth)
synth: $(FLOW_DIR)/1_synth.v

# Area by unit, with the unit levels kept, beside the flat synthesis
area-units: $(FLOW_DIR)/1_synth.v
	$(call flow_run,$(FLOW_YOSYS) -c scripts/area_units.tcl,area_units)
	@python3 scripts/area_units.py $(FLOW_DIR)/reports/area_units_all.json \
		$(FLOW_DIR)/reports/area_units_flops.json $(FLOW_DIR)/reports/area_units_macros.json \
		$(FLOW_DIR)/reports/synth_stat.txt $(FLOW_DIR)/reports/area_units.txt

# Floorplan, macros, pins, taps and power grid
FLOW_FLOORPLAN_INPUTS := $(FLOW_DIR)/1_synth.v constraints/func.sdc $(FLOW_SETUP) \
	flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
$(FLOW_DIR)/2_floorplan.hash: $(FLOW_FLOORPLAN_INPUTS) FORCE
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/floorplan.tcl,2_floorplan)
floorplan: $(FLOW_DIR)/2_floorplan.odb

# Global placement and scan stitching
# WCT_GP_TIMING_DRIVEN=0 runs the stage through flow/global_place_untimed.tcl,
# without the placer's timing-driven pass (about 20 minutes). The landing
# check uses it, since none of its checks judges timing. The setting and
# that script are then part of the stage's hash, so such a placement never
# stands in for the flow's own, whose hash stays as it was.
WCT_GP_TIMING_DRIVEN ?= 1
FLOW_GLOBAL_PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb constraints/func.sdc $(FLOW_SETUP) \
	flow/global_place.tcl flow/scan.tcl
ifeq ($(WCT_GP_TIMING_DRIVEN),0)
FLOW_GLOBAL_PLACE_INPUTS += flow/global_place_untimed.tcl
FLOW_GLOBAL_PLACE_SCRIPT := flow/global_place_untimed.tcl
FLOW_GLOBAL_PLACE_SETTING := timing_driven=0
else
FLOW_GLOBAL_PLACE_SCRIPT := flow/global_place.tcl
FLOW_GLOBAL_PLACE_SETTING :=
endif
$(FLOW_DIR)/3_1_place_gp.hash: $(FLOW_GLOBAL_PLACE_INPUTS) FORCE
	$(call flow_hash,$(FLOW_GLOBAL_PLACE_INPUTS),$(FLOW_GLOBAL_PLACE_SETTING))
$(FLOW_DIR)/3_1_place_gp.odb: $(FLOW_DIR)/3_1_place_gp.hash
	$(call flow_run,$(FLOW_OPENROAD) $(FLOW_GLOBAL_PLACE_SCRIPT),3_1_place_gp)

# Repair and detailed placement
FLOW_PLACE_INPUTS := $(FLOW_DIR)/3_1_place_gp.odb constraints/func.sdc $(FLOW_SETUP) flow/place.tcl
$(FLOW_DIR)/3_place.hash: $(FLOW_PLACE_INPUTS) FORCE
	$(call flow_hash,$(FLOW_PLACE_INPUTS))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/place.tcl,3_place)
place: $(FLOW_DIR)/3_place.odb

# Clock trees and macro taps
# From the tree on, the flow also reads flow.sdc, which leaves the test
# controls free so that repair sees the shift paths.
FLOW_SDC := constraints/func.sdc constraints/flow.sdc
FLOW_CTS_INPUTS := $(FLOW_DIR)/3_place.odb $(FLOW_SDC) $(FLOW_SETUP) flow/cts.tcl flow/scan.tcl
$(FLOW_DIR)/4_1_cts.hash: $(FLOW_CTS_INPUTS) FORCE
	$(call flow_hash,$(FLOW_CTS_INPUTS))
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/cts.tcl,4_1_cts)

# Hold repair
FLOW_CTS_REPAIR_INPUTS := $(FLOW_DIR)/4_1_cts.odb $(FLOW_SDC) $(FLOW_SETUP) flow/cts_repair.tcl flow/scan.tcl flow/scan_reorder.tcl
$(FLOW_DIR)/4_cts.hash: $(FLOW_CTS_REPAIR_INPUTS) FORCE
	$(call flow_hash,$(FLOW_CTS_REPAIR_INPUTS))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/cts_repair.tcl,4_cts)
cts: $(FLOW_DIR)/4_cts.odb

# Global routing and repair
FLOW_GRT_INPUTS := $(FLOW_DIR)/4_cts.odb $(FLOW_SDC) $(FLOW_SETUP) flow/global_route.tcl
$(FLOW_DIR)/5_1_grt.hash: $(FLOW_GRT_INPUTS) FORCE
	$(call flow_hash,$(FLOW_GRT_INPUTS))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/global_route.tcl,5_1_grt)

# Fresh global route and a last repair
FLOW_GRT_REPAIR_INPUTS := $(FLOW_DIR)/5_1_grt.odb $(FLOW_SDC) $(FLOW_SETUP) flow/global_route_repair.tcl
$(FLOW_DIR)/5_1_2_grt.hash: $(FLOW_GRT_REPAIR_INPUTS) FORCE
	$(call flow_hash,$(FLOW_GRT_REPAIR_INPUTS))
$(FLOW_DIR)/5_1_2_grt.odb: $(FLOW_DIR)/5_1_2_grt.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/global_route_repair.tcl,5_1_2_grt)
global-route: $(FLOW_DIR)/5_1_2_grt.odb

# Router sessions
# glibc keeps the memory that the router frees after each group of tiles.
# FLOW_ROUTER_MALLOC=LD_PRELOAD=libjemalloc.so.2 hands it back (iteration 0
# on 13 threads peaked at 37.2 GB against 40.9 and ended at 6.0 GB against
# 37.9, run 031), but it changed the router's result (37,450 violations
# after iteration 0 against 38,014), so it stays off until a whole routing
# with it has been checked. It enters the routing and ECO hashes.
FLOW_ROUTER_MALLOC ?=
FLOW_ROUTER_OPENROAD = $(FLOW_ROUTER_MALLOC) $(FLOW_OPENROAD)

# Detailed routing
FLOW_ROUTE_INPUTS := $(FLOW_DIR)/5_1_2_grt.odb $(FLOW_SDC) $(FLOW_SETUP) flow/route.tcl flow/router_peak.tcl
$(FLOW_DIR)/5_route.hash: $(FLOW_ROUTE_INPUTS) FORCE
	$(call flow_hash,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTER_MALLOC))
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.hash
	$(call flow_run,$(FLOW_ROUTER_OPENROAD) flow/route.tcl,5_route)
route: $(FLOW_DIR)/5_route.odb

# ECO on the routed database
FLOW_ECO_INPUTS := $(FLOW_DIR)/5_route.odb $(FLOW_SDC) $(FLOW_SETUP) flow/eco.tcl flow/eco_scan_clock.tcl flow/scan.tcl flow/router_peak.tcl
$(FLOW_DIR)/5_2_eco.hash: $(FLOW_ECO_INPUTS) FORCE
	$(call flow_hash,$(FLOW_ECO_INPUTS),$(FLOW_ROUTER_MALLOC))
# The stage keeps every wire that it does not touch. A start whose router
# stops on a pin without an access point (FLW-0033) lists that pin's net, and
# the next start takes the net's wires off as well; three starts at most.
# Each start keeps its log, and the last one is 5_2_eco.log.
$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.hash
	@mkdir -p $(FLOW_LOGS)
	@for start in 1 2 3; do \
		echo "flow: 5_2_eco, start $$start"; \
		if $(FLOW_ROUTER_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_2_eco_start$$start.log 2>&1; then \
			cp $(FLOW_LOGS)/5_2_eco_start$$start.log $(FLOW_LOGS)/5_2_eco.log; \
			exit 0; \
		fi; \
		cp $(FLOW_LOGS)/5_2_eco_start$$start.log $(FLOW_LOGS)/5_2_eco.log; \
		rm -f $@; \
		if ! grep -q 'FLW-0033' $(FLOW_LOGS)/5_2_eco_start$$start.log; then \
			tail -n 40 $(FLOW_LOGS)/5_2_eco_start$$start.log; \
			exit 1; \
		fi; \
		grep 'FLW-0033' $(FLOW_LOGS)/5_2_eco_start$$start.log; \
	done; \
	echo "5_2_eco: three starts stopped on pins without access points"; \
	exit 1
eco: $(FLOW_DIR)/5_2_eco.odb

# Threshold swaps on the ECO's wires, planned on their extraction
FLOW_VT_SWAP_INPUTS := $(FLOW_DIR)/5_2_eco.odb $(FLOW_SDC) $(FLOW_SETUP) flow/eco_extract.tcl flow/eco_vt_plan.tcl flow/eco_vt.tcl
$(FLOW_DIR)/5_3_vt.hash: $(FLOW_VT_SWAP_INPUTS) FORCE
	$(call flow_hash,$(FLOW_VT_SWAP_INPUTS))
$(FLOW_DIR)/5_3_vt.odb: $(FLOW_DIR)/5_3_vt.hash
	$(call flow_run,$(FLOW_OPENROAD) flow/eco_extract.tcl,5_3_vt_extract)
	$(call flow_run,$(FLOW_OPENROAD) flow/eco_vt_plan.tcl,5_3_vt_plan)
	$(call flow_run,$(FLOW_OPENROAD) flow/eco_vt.tcl,5_3_vt)
vt-swap: $(FLOW_DIR)/5_3_vt.odb

# Last repairs on the swapped database: trunk wire width, a driver for the
# north-west macro taps, slew (flow/eco_fix.tcl), and the extraction of
# its wires. Then hold on those wires (flow/eco_hold.tcl). The starts of
# each work as the ECO's do; the first start of a new input drops the
# list of nets without pin access.
#   1 stage
#   2 script
define flow_repair_starts
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(FLOW_DIR)/$(1)_stuck_nets.txt
	@for start in 1 2 3; do \
		echo "flow: $(1), start $$start"; \
		if $(FLOW_ROUTER_OPENROAD) $(2) > $(FLOW_LOGS)/$(1)_start$$start.log 2>&1; then \
			cp $(FLOW_LOGS)/$(1)_start$$start.log $(FLOW_LOGS)/$(1).log; \
			exit 0; \
		fi; \
		cp $(FLOW_LOGS)/$(1)_start$$start.log $(FLOW_LOGS)/$(1).log; \
		rm -f $@; \
		if ! grep -q 'FLW-0065' $(FLOW_LOGS)/$(1)_start$$start.log; then \
			tail -n 40 $(FLOW_LOGS)/$(1)_start$$start.log; \
			exit 1; \
		fi; \
		grep 'FLW-0065' $(FLOW_LOGS)/$(1)_start$$start.log; \
	done; \
	echo "$(1): three starts stopped on pins without access points"; \
	exit 1
endef

# The macro offsets at FF on the ECO's wires (5_2_eco.spef, written with
# 5_3_vt) choose which taps get a driver.
# measure_clocks.tcl exits 1 when any of its checks fails, so only the
# offset figures count here, and eco_fix.tcl stops if one is missing.
FLOW_FIX_INPUTS := $(FLOW_DIR)/5_3_vt.odb $(FLOW_SDC) $(FLOW_SETUP) flow/eco_fix.tcl flow/eco_route.tcl flow/eco_fix_extract.tcl flow/router_peak.tcl \
	scripts/measure_clocks.tcl scripts/measure_setup.tcl scripts/measure_offsets.txt
$(FLOW_DIR)/5_4_fix.hash: $(FLOW_FIX_INPUTS) FORCE
	$(call flow_hash,$(FLOW_FIX_INPUTS),$(FLOW_ROUTER_MALLOC))
$(FLOW_DIR)/5_4_fix.odb: $(FLOW_DIR)/5_4_fix.hash
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	@echo "flow: 5_4_fix_offsets"
	@MEASURE_ODB=$(FLOW_DIR)/5_3_vt.odb MEASURE_SDC=constraints/func.sdc MEASURE_MODE=func MEASURE_CORNER=FF \
		MEASURE_SPEF=$(FLOW_DIR)/5_2_eco.spef $(FLOW_OPENROAD) scripts/measure_clocks.tcl > $(FLOW_LOGS)/5_4_fix_offsets.log 2>&1; \
		grep '^FIGURE offset_ps/' $(FLOW_LOGS)/5_4_fix_offsets.log > $(FLOW_DIR)/reports/5_4_fix_offsets_FF.txt \
		|| { rm -f $@; tail -n 40 $(FLOW_LOGS)/5_4_fix_offsets.log; exit 1; }
	$(call flow_repair_starts,5_4_fix,flow/eco_fix.tcl)
	$(call flow_run,$(FLOW_OPENROAD) flow/eco_fix_extract.tcl,5_4_fix_extract)
fix: $(FLOW_DIR)/5_4_fix.odb

FLOW_HOLD_INPUTS := $(FLOW_DIR)/5_4_fix.odb $(FLOW_SDC) $(FLOW_SETUP) flow/eco_hold.tcl flow/eco_route.tcl flow/router_peak.tcl
$(FLOW_DIR)/5_5_hold.hash: $(FLOW_HOLD_INPUTS) FORCE
	$(call flow_hash,$(FLOW_HOLD_INPUTS),$(FLOW_ROUTER_MALLOC))
$(FLOW_DIR)/5_5_hold.odb: $(FLOW_DIR)/5_5_hold.hash
	$(call flow_repair_starts,5_5_hold,flow/eco_hold.tcl)
hold: $(FLOW_DIR)/5_5_hold.odb

# Fill, GDS, DEF and netlist
# FLOW_FINISH_FROM=5_route finishes the routed database without the ECO,
# FLOW_FINISH_FROM=5_2_eco without the threshold swaps and the repairs,
# FLOW_FINISH_FROM=5_3_vt without the repairs, and FLOW_FINISH_FROM=5_4_fix
# without the hold stage.
FLOW_FINISH_FROM ?= 5_5_hold
FLOW_FINISH_INPUTS := $(FLOW_DIR)/$(FLOW_FINISH_FROM).odb $(FLOW_SDC) $(FLOW_SETUP) flow/finish.tcl flow/stream.py
$(FLOW_DIR)/6_final.hash: $(FLOW_FINISH_INPUTS) FORCE
	$(call flow_hash,$(FLOW_FINISH_INPUTS))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash
	$(call flow_run,WCT_FINISH_FROM=$(FLOW_FINISH_FROM) $(FLOW_OPENROAD) flow/finish.tcl,6_final)
	$(call flow_run,$(PYTHON_EXE) flow/stream.py $(FLOW_DIR),6_final_gds)
finish: $(FLOW_DIR)/6_final.odb


# CI: through global placement with its checks, then the floorplan check
ci-checks: $(FLOW_DIR)/3_1_place_gp.odb
	$(call flow_run,$(FLOW_OPENROAD) flow/ci_checks.tcl,ci_checks)
	@grep -h "ci checks:" $(FLOW_LOGS)/ci_checks.log

ci-flow: ci-checks check-floorplan check-floorplan-selftest

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(call flow_run,$(FLOW_OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@grep -h "check_floorplan:" $(FLOW_LOGS)/check_floorplan.log

# The start utilization check must fail on a pending list whose figure is
# below the measured one, and on a list without the row (56%).
FLOORPLAN_SELFTEST := $(FLOW_DIR)/check_floorplan_selftest
check-floorplan-selftest: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@grep -q '^start-utilization .*start utilization of [0-9.]*%' signoff/pending \
		|| { echo "FAIL  no start-utilization row with a figure in signoff/pending"; exit 1; }
	@awk '/^start-utilization / { sub(/start utilization of [0-9.]+%/, "start utilization of 50.00%") } { print }' \
		signoff/pending > $(FLOORPLAN_SELFTEST)/pending_lower
	@grep -v '^start-utilization ' signoff/pending > $(FLOORPLAN_SELFTEST)/pending_without
	@for case in lower without; do \
		log=$(FLOORPLAN_SELFTEST)/$$case.log; \
		if WCT_CHECK_START_ONLY=1 WCT_PENDING=$(FLOORPLAN_SELFTEST)/pending_$$case \
			$(FLOW_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "FAIL  start utilization check passed on the $$case pending list"; exit 1; \
		elif grep -q '^FAIL  start utilization' $$log; then \
			echo "pass  start utilization check fails on the $$case pending list: $$(grep -m1 '^FAIL  start' $$log)"; \
		else \
			echo "FAIL  start utilization check stopped for another reason on the $$case pending list"; tail -5 $$log; exit 1; \
		fi; \
	done

# Layout pictures of the placed design and of the final wires
picture: $(FLOW_DIR)/3_place.odb
	$(call flow_run,QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/picture.tcl,picture)

picture-final: $(FLOW_DIR)/6_final.odb
	$(call flow_run,QT_QPA_PLATFORM=offscreen WCT_PICTURE_STAGE=6_final WCT_PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" $(FLOW_OPENROAD) flow/picture.tcl,picture_final)

# Wire demand of the global-route database as a heat map (RUDY)
picture-congestion: $(FLOW_DIR)/5_1_2_grt.odb
	$(call flow_run,QT_QPA_PLATFORM=offscreen WCT_PICTURE_STAGE=5_1_2_grt WCT_PICTURE_LAYERS="" WCT_PICTURE_HEATMAP="Estimated Congestion (RUDY)" $(FLOW_OPENROAD) flow/picture.tcl,picture_congestion)

# Floorplan picture, macros labelled and cells coloured by unit
# The database is read where it lies and never rebuilt, so that a release's
# folder can be drawn without writing to it. Labels and highlights need the
# GUI, which runs offscreen. openroad -gui exits with 0 whatever the script
# returns, so the target judges the log and the new picture instead.
PICTURE_FLOORPLAN_ODB ?= $(FLOW_DIR)/3_place.odb
PICTURE_FLOORPLAN ?= $(FLOW_DIR)/reports/3_place_floorplan.png
PICTURE_FLOORPLAN_LOG = $(basename $(PICTURE_FLOORPLAN)).log
picture-floorplan:
	@test -r $(PICTURE_FLOORPLAN_ODB) || { echo "picture-floorplan: cannot read $(PICTURE_FLOORPLAN_ODB)"; exit 1; }
	@mkdir -p $(dir $(PICTURE_FLOORPLAN))
	@rm -f $(PICTURE_FLOORPLAN)
	@echo "flow: picture_floorplan"
	@QT_QPA_PLATFORM=offscreen WCT_PICTURE_ODB=$(PICTURE_FLOORPLAN_ODB) WCT_PICTURE_OUTPUT=$(PICTURE_FLOORPLAN) \
		timeout 1200 openroad -gui -no_init -no_splash -threads 2 flow/picture_floorplan.tcl \
		> $(PICTURE_FLOORPLAN_LOG) 2>&1 || { tail -n 20 $(PICTURE_FLOORPLAN_LOG); exit 1; }
	@! grep '^picture: FAIL' $(PICTURE_FLOORPLAN_LOG) || exit 1
	@test -s $(PICTURE_FLOORPLAN) || { echo "picture-floorplan: no picture in $(PICTURE_FLOORPLAN)"; exit 1; }
	@grep '^picture:' $(PICTURE_FLOORPLAN_LOG)

# SLVT share of the newest placed or final database
FLOW_VT_DB = $(lastword $(wildcard $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/6_final.odb))
vt-share:
	$(call flow_run,WCT_VT_DB=$(FLOW_VT_DB) $(FLOW_OPENROAD) flow/vt_share.tcl,vt_share)
	@cat $(FLOW_DIR)/reports/vt_share.txt

# Constraints and taps of the placed design, before routing
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/wct.toml --early $(FLOW_DIR)/3_place.odb

flow-clean:
	rm -rf $(FLOW_DIR)
