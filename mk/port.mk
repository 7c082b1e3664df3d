# Directed port cases from tests/cases, outside sign-off

PORT_DIR ?= build/port
PORT_JOBS ?= $(LOOKUP_JOBS)
PORT_TOP := wct_port_tb
PORT_CASES ?= $(sort $(wildcard tests/cases/*.txt))
PORT_FILES := tb/wct_ref_model.sv tb/wct_tb_clocks.sv tb/wct_scoreboard.sv tb/wct_dimm_model.sv \
	tests/lookup/wct_lookup_sched.sv tests/port/wct_port_ring.sv tests/port/wct_port_tb.sv
PORT_DEPS := $(PORT_FILES) $(wildcard tests/port/*.svh) $(PORT_DIR)/rtl_dir

# Extra plusargs for every case, for example PORT_ARGS="+wait_bound=48"
PORT_ARGS ?=

.PHONY: port-cases port-build

PORT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(PORT_JOBS) -Itb -Itests/port \
	--top-module $(PORT_TOP)

# The RTL folder is that of mk/lookup.mk (LOOKUP_RTL_DIR). It is noted beside
# the binaries, which are rebuilt when it changes, because the files of an
# older rtl/ would not look newer than a binary built from this one.
$(PORT_DIR)/rtl_dir: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(LOOKUP_RTL_DIR))' | cmp -s - $@ || echo '$(abspath $(LOOKUP_RTL_DIR))' > $@

$(PORT_DIR)/V$(PORT_TOP): $(PORT_DEPS) $(LOOKUP_RTL_DIR)/wct.f $(LOOKUP_RTL)
	@mkdir -p $(@D)
	$(PORT_VERILATOR) $(PORT_FILES) $(LOOKUP_RTL) -Mdir $(@D) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

$(PORT_DIR)/banks%/V$(PORT_TOP): $(PORT_DEPS) $(LOOKUP_RTL_DIR)/wct.f $(LOOKUP_RTL)
	@mkdir -p $(@D)
	$(PORT_VERILATOR) -GHAZARD_BANKS=$* +define+WCT_BANKS_OVERRIDE $(PORT_FILES) $(LOOKUP_RTL) \
		-Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

port-build: $(PORT_DIR)/V$(PORT_TOP) $(PORT_DIR)/banks6/V$(PORT_TOP)

port-cases: port-build tests/port/run_cases.sh
	tests/port/run_cases.sh $(PORT_DIR) $(PORT_DIR)/cases $(PORT_JOBS) "$(PORT_CASES)" $(PORT_ARGS)
