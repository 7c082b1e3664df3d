# Hand-off views of the final database, their timing check and the skew plan

FLOW_DIR ?= build/wct
VIEWS_DIR ?= $(FLOW_DIR)/handoff
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_TIME_LIMIT ?= 3600
VIEWS_SDC := $(VIEWS_DIR)/wct_func_views.sdc

.PHONY: views views-check views-check-corner view-margins skew-plan

# One tool session into the views folder, keeping its log
#   1 log name
#   2 command
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"
	@timeout $(VIEWS_TIME_LIMIT) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

# GDS, LEF, netlists, parasitics, Liberty and the SDC of each mode
# The Liberty views are written from the functional SDC without its
# driving cell, because the model would count the driver into every arc.
views:
	@test -r $(VIEWS_ODB) || { echo "views: cannot read $(VIEWS_ODB)"; exit 1; }
	@test -r $(VIEWS_GDS) || { echo "views: cannot read $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/wct.gds
	cp constraints/func.sdc $(VIEWS_DIR)/wct_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/wct_shift.sdc
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS_SDC)
	$(call views_run,abstract,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) scripts/views_abstract.tcl)
	$(call views_run,liberty_SS,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=SS \
		VIEWS_SPEF=$(VIEWS_DIR)/wct_SS.spef VIEWS_SDC=$(VIEWS_SDC) $(VIEWS_OPENROAD) scripts/views_liberty.tcl)
	$(call views_run,liberty_FF,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=FF \
		VIEWS_SPEF=$(VIEWS_DIR)/wct_FF.spef VIEWS_SDC=$(VIEWS_SDC) $(VIEWS_OPENROAD) scripts/views_liberty.tcl)

# Liberty view against the block's own timing at one corner
# The block session writes the figures of every port, and the view session
# (OpenSTA alone, since the model needs no technology) compares.
#   1 corner
#   2 Liberty view
#   3 output folder
define views_compare
	@mkdir -p $(3)
	@echo "views-check: $(2) at $(1)"
	@status=0; \
	env COMPARE_ROLE=block COMPARE_CORNER=$(1) COMPARE_TABLE=$(3)/ports_$(1).txt COMPARE_SDC=$(VIEWS_SDC) \
		COMPARE_ODB=$(VIEWS_ODB) COMPARE_SPEF=$(VIEWS_DIR)/wct_$(1).spef \
		timeout $(VIEWS_TIME_LIMIT) $(VIEWS_OPENROAD) scripts/compare_liberty.tcl > $(3)/block_$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		env COMPARE_ROLE=view COMPARE_CORNER=$(1) COMPARE_TABLE=$(3)/ports_$(1).txt COMPARE_SDC=$(VIEWS_SDC) COMPARE_LIB=$(2) \
			timeout $(VIEWS_TIME_LIMIT) sta -no_init -no_splash -exit scripts/compare_liberty.tcl > $(3)/view_$(1).log 2>&1 || status=$$?; \
		grep -E '^(FIGURE|PASS|FAIL)' $(3)/view_$(1).log > $(3)/compare_$(1).txt; \
		grep -E '^FAIL|^FIGURE (worst|insertion)' $(3)/compare_$(1).txt; \
		if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3)/compare_$(1).txt; then tail -n 20 $(3)/view_$(1).log; fi; \
	else \
		tail -n 20 $(3)/block_$(1).log; \
	fi; \
	echo $$status > $(3)/compare_$(1).status; \
	exit $$status
endef

VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_CORNER ?= SS
VIEWS_CHECK_LIB ?= $(VIEWS_DIR)/wct_$(VIEWS_CHECK_CORNER).lib

# Both corners run before the target fails
views-check:
	@status=0; \
	for corner in SS FF; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-corner \
			VIEWS_CHECK_CORNER=$$corner VIEWS_CHECK_LIB=$(VIEWS_DIR)/wct_$$corner.lib || status=1; \
	done; \
	exit $$status

views-check-corner:
	$(call views_compare,$(VIEWS_CHECK_CORNER),$(VIEWS_CHECK_LIB),$(VIEWS_CHECK_DIR))

# Slack that each view gives away against the block's sign-off timing
# The block session is the one of views-check, and the margins session
# times the model alone against its table of port figures.
VIEWS_MARGINS_DIR ?= $(VIEWS_DIR)/margins

view-margins:
	@mkdir -p $(VIEWS_MARGINS_DIR)
	@status=0; \
	for corner in SS FF; do \
		echo "view-margins: wct_$$corner.lib at $$corner"; \
		env COMPARE_ROLE=block COMPARE_CORNER=$$corner COMPARE_TABLE=$(VIEWS_MARGINS_DIR)/ports_$$corner.txt \
			COMPARE_SDC=$(VIEWS_SDC) COMPARE_ODB=$(VIEWS_ODB) COMPARE_SPEF=$(VIEWS_DIR)/wct_$$corner.spef \
			timeout $(VIEWS_TIME_LIMIT) $(VIEWS_OPENROAD) scripts/compare_liberty.tcl \
			> $(VIEWS_MARGINS_DIR)/block_$$corner.log 2>&1 \
		|| { tail -n 20 $(VIEWS_MARGINS_DIR)/block_$$corner.log; status=1; continue; }; \
		env MARGINS_CORNER=$$corner MARGINS_TABLE=$(VIEWS_MARGINS_DIR)/ports_$$corner.txt \
			MARGINS_SDC=$(VIEWS_SDC) MARGINS_LIB=$(VIEWS_DIR)/wct_$$corner.lib \
			timeout $(VIEWS_TIME_LIMIT) sta -no_init -no_splash -exit scripts/view_margins.tcl \
			> $(VIEWS_MARGINS_DIR)/margins_$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|FAIL)' $(VIEWS_MARGINS_DIR)/margins_$$corner.log > $(VIEWS_MARGINS_DIR)/margins_$$corner.txt; \
		sed -n '/^Group/,/^$$/p' $(VIEWS_MARGINS_DIR)/margins_$$corner.log; \
		grep -E '^FAIL|^FIGURE worst' $(VIEWS_MARGINS_DIR)/margins_$$corner.txt \
			|| { tail -n 20 $(VIEWS_MARGINS_DIR)/margins_$$corner.log; status=1; }; \
	done; \
	exit $$status

# Achieved columns of the skew plan, from the results of make measure-clocks
SKEW_PLAN_RUN ?=
SKEW_PLAN_OUTPUT ?= doc/skew_plan.rst

skew-plan:
	@test -n "$(SKEW_PLAN_RUN)" || { echo "skew-plan: name the run, as in SKEW_PLAN_RUN=012"; exit 2; }
	tclsh scripts/skew_plan.tcl $(SKEW_PLAN_RUN) $(MEASURE_DIR) $(SKEW_PLAN_OUTPUT)
