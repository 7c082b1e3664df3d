# Fornax-WCT block build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/wct.toml
SIGNOFF_JOBS ?= 8

include mk/flow.mk
include mk/bench.mk
include mk/model.mk
include mk/measure.mk
include mk/views.mk
include mk/lookup.mk
include mk/port.mk

.PHONY: ci ci-parts function-signoff signoff full-signoff

# Landing check: bench, coverage and mutants, the flow through global
# placement with its checks, then the floorplan check and the early sign-off
# on the legalized placement
# The function sign-off and the reset simulation run beside synthesis and
# placement, with the threads shared out so that the machine is not
# oversubscribed.
CI_SIGNOFF_JOBS ?= 7
CI_FLOW_THREADS ?= 7
ci:
	$(MAKE) -j4 --output-sync=target SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) WCT_THREADS=$(CI_FLOW_THREADS) \
		WCT_GP_TIMING_DRIVEN=0 ci-parts

ci-parts: function-signoff ci-flow early reset-x port-cases

function-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Whole sign-off from a clean checkout, hours
signoff: finish
	$(MAKE) views
	$(MAKE) -k full-signoff measure scan-shift measure-selftest reset-x views-check

# SIGNOFF_ARGS=--record adds the verdict to runs/signoff.csv
SIGNOFF_ARGS ?=
full-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
