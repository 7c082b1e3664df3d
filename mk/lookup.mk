# Lookup rate probe and directed lookup cases, outside sign-off

LOOKUP_DIR ?= build/lookup
LOOKUP_JOBS ?= 3
LOOKUP_SEEDS ?= 20
LOOKUP_TOP := wct_lookup_tb
LOOKUP_CASES := replay_full core_reset same_line ports_closing
LOOKUP_FILES := tb/wct_ref_model.sv tb/wct_tb_clocks.sv tb/wct_scoreboard.sv tb/wct_dimm_model.sv \
	tb/wct_ring_master.sv tests/lookup/wct_lookup_sched.sv tests/lookup/wct_lookup_tb.sv
LOOKUP_DEPS := $(LOOKUP_FILES) tests/lookup/wct_lookup_cases.svh

# Another copy of the RTL can be given, for example a deliberately broken
# one, together with its own LOOKUP_DIR.
LOOKUP_RTL_DIR ?= rtl
LOOKUP_RTL = $(patsubst rtl/%,$(LOOKUP_RTL_DIR)/%,$(shell cat rtl/wct.f)) \
	$(LOOKUP_RTL_DIR)/models/fakeram_256x64.v $(LOOKUP_RTL_DIR)/models/fakeregfile_128x64.v

# Extra plusargs for every run, for example LOOKUP_ARGS="+lookup_percent=70"
LOOKUP_ARGS ?=

.PHONY: lookup-rate lookup-cases

$(LOOKUP_DIR)/V$(LOOKUP_TOP): $(LOOKUP_DEPS) rtl/wct.f $(LOOKUP_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(LOOKUP_JOBS) -Itb -Itests/lookup \
		--top-module $(LOOKUP_TOP) $(LOOKUP_FILES) $(LOOKUP_RTL) -Mdir $(@D) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

lookup-rate: $(LOOKUP_DIR)/V$(LOOKUP_TOP) tests/lookup/run_rate.sh
	tests/lookup/run_rate.sh $(LOOKUP_DIR)/V$(LOOKUP_TOP) $(LOOKUP_DIR)/rate $(LOOKUP_SEEDS) $(LOOKUP_JOBS) $(LOOKUP_ARGS)

lookup-cases: $(LOOKUP_DIR)/V$(LOOKUP_TOP) tests/lookup/run_cases.sh
	tests/lookup/run_cases.sh $(LOOKUP_DIR)/V$(LOOKUP_TOP) $(LOOKUP_DIR)/cases "$(LOOKUP_CASES)" $(LOOKUP_JOBS) $(LOOKUP_ARGS)
