# Fornax-WCT block build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/wct.toml
SIGNOFF_JOBS ?= 8

include mk/flow.mk
include mk/bench.mk
include mk/model.mk
include mk/measure.mk

.PHONY: ci function-signoff ci-floorplan ci-early signoff full-signoff

# Landing check: bench, the flow through global placement and its checks
ci: function-signoff ci-checks ci-floorplan ci-early reset-x

function-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

ci-floorplan: $(FLOW_DIR)/3_1_place_gp.odb
	$(call flow_run,WCT_CHECK_DB=$(FLOW_DIR)/3_1_place_gp.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl,ci_floorplan)
	@grep -h "check_floorplan:" $(FLOW_LOGS)/ci_floorplan.log

ci-early: $(FLOW_DIR)/3_1_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_1_place_gp.odb

# Whole sign-off from a clean checkout, hours
signoff: finish
	$(MAKE) full-signoff measure scan-shift reset-x

full-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
