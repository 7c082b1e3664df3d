# Lookup rate probe and directed lookup cases, outside sign-off

LOOKUP_DIR ?= build/lookup
LOOKUP_JOBS ?= 3
LOOKUP_SEEDS ?= 20
LOOKUP_TOP := wct_lookup_tb
LOOKUP_CASES := replay_full core_reset same_line ports_closing hold_double_relookup two_removals_sweep \
	move_during_relookup two_releases_one_cycle relookup_wait_bound both_ports_every_cycle \
	ready_from_registers port0_ready_rule
LOOKUP_BANK_CASES := alias_release_banks6:6 alias_release_banks7:7
LOOKUP_FILES := tb/wct_ref_model.sv tb/wct_tb_clocks.sv tb/wct_scoreboard.sv tb/wct_dimm_model.sv \
	tb/wct_ring_master.sv tests/lookup/wct_lookup_sched.sv tests/lookup/wct_lookup_tb.sv
LOOKUP_DEPS := $(LOOKUP_FILES) tests/lookup/wct_lookup_cases.svh tests/lookup/wct_lookup_hold_cases.svh

# Another copy of the RTL can be given, for example a deliberately broken
# one or another branch's rtl/, together with its own LOOKUP_DIR. Its own
# file list is used.
LOOKUP_RTL_DIR ?= rtl
LOOKUP_RTL = $(patsubst rtl/%,$(LOOKUP_RTL_DIR)/%,$(shell cat $(LOOKUP_RTL_DIR)/wct.f)) \
	$(LOOKUP_RTL_DIR)/models/fakeram_256x64.v $(LOOKUP_RTL_DIR)/models/fakeregfile_128x64.v

# Extra plusargs for every run, for example LOOKUP_ARGS="+lookup_percent=70"
LOOKUP_ARGS ?=

.PHONY: lookup-rate lookup-cases

LOOKUP_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(LOOKUP_JOBS) -Itb -Itests/lookup \
	--top-module $(LOOKUP_TOP)

$(LOOKUP_DIR)/V$(LOOKUP_TOP): $(LOOKUP_DEPS) $(LOOKUP_RTL_DIR)/wct.f $(LOOKUP_RTL)
	@mkdir -p $(@D)
	$(LOOKUP_VERILATOR) $(LOOKUP_FILES) $(LOOKUP_RTL) -Mdir $(@D) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# Six and seven banks, with the bank count passed down as in mk/bench.mk
$(LOOKUP_DIR)/banks%/V$(LOOKUP_TOP): $(LOOKUP_DEPS) $(LOOKUP_RTL_DIR)/wct.f $(LOOKUP_RTL)
	@mkdir -p $(@D)
	$(LOOKUP_VERILATOR) -GHAZARD_BANKS=$* +define+WCT_BANKS_OVERRIDE $(LOOKUP_FILES) $(LOOKUP_RTL) \
		-Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

lookup-rate: $(LOOKUP_DIR)/V$(LOOKUP_TOP) tests/lookup/run_rate.sh
	tests/lookup/run_rate.sh $(LOOKUP_DIR)/V$(LOOKUP_TOP) $(LOOKUP_DIR)/rate $(LOOKUP_SEEDS) $(LOOKUP_JOBS) $(LOOKUP_ARGS)

# A case written name:binary runs on that binary instead of the 8-bank one
LOOKUP_CASE_LIST = $(LOOKUP_CASES) \
	$(foreach c,$(LOOKUP_BANK_CASES),$(word 1,$(subst :, ,$(c))):$(LOOKUP_DIR)/banks$(word 2,$(subst :, ,$(c)))/V$(LOOKUP_TOP))

lookup-cases: $(LOOKUP_DIR)/V$(LOOKUP_TOP) $(LOOKUP_DIR)/banks6/V$(LOOKUP_TOP) $(LOOKUP_DIR)/banks7/V$(LOOKUP_TOP) \
		tests/lookup/run_cases.sh
	tests/lookup/run_cases.sh $(LOOKUP_DIR)/V$(LOOKUP_TOP) $(LOOKUP_DIR)/cases "$(LOOKUP_CASE_LIST)" $(LOOKUP_JOBS) $(LOOKUP_ARGS)
