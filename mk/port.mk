# Directed port cases from tests/cases, outside sign-off

PORT_DIR ?= build/port
PORT_JOBS ?= $(LOOKUP_JOBS)
PORT_TOP := wct_port_tb
PORT_CASES ?= $(sort $(wildcard tests/cases/*.txt))
PORT_FILES := tb/wct_ref_model.sv tb/wct_tb_clocks.sv tb/wct_scoreboard.sv tb/wct_dimm_model.sv \
	tests/lookup/wct_lookup_sched.sv tests/port/wct_port_ring.sv tests/port/wct_port_tb.sv
PORT_DEPS := $(PORT_FILES) $(wildcard tests/port/*.svh) $(PORT_DIR)/rtl_dir

# Extra plusargs for every case, for example PORT_ARGS="+trace". The lookup
# wait bound is not one of them, since it is read from the interface.
PORT_ARGS ?=
PORT_INTERFACE ?= doc/interface.rst

.PHONY: port-cases port-build port-bound-selftest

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

port-cases: port-bound-selftest port-build tests/port/run_cases.sh
	PORT_INTERFACE=$(PORT_INTERFACE) tests/port/run_cases.sh $(PORT_DIR) $(PORT_DIR)/cases $(PORT_JOBS) \
		"$(PORT_CASES)" $(PORT_ARGS)

# Wait bound extraction, on the interface and on two broken copies of it
PORT_BOUND_SENTENCE := A\s+lookup\s+that\s+meets\s+a\s+bank\s+conflict\s+has\s+its\s+result\s+at\s+most\s+
PORT_SELFTEST_DIR := $(PORT_DIR)/bound-selftest

port-bound-selftest: tests/port/wait_bound.sh tests/port/run_cases.sh $(PORT_INTERFACE)
	@mkdir -p $(PORT_SELFTEST_DIR)
	@for banks in 8 6; do \
		bound=$$(tests/port/wait_bound.sh $(PORT_INTERFACE) $$banks) || exit 1; \
		echo "port-bound-selftest: $(PORT_INTERFACE) gives $$bound cycles at $$banks banks"; \
	done
	@perl -0pe 's/$(PORT_BOUND_SENTENCE)[^.]*\.//' $(PORT_INTERFACE) \
		> $(PORT_SELFTEST_DIR)/no_sentence.rst
	@perl -0pe 's/($(PORT_BOUND_SENTENCE))\S+/$${1}sixty/' $(PORT_INTERFACE) > $(PORT_SELFTEST_DIR)/word.rst
	@for bad in no_sentence word; do \
		if said=$$(tests/port/wait_bound.sh $(PORT_SELFTEST_DIR)/$$bad.rst 8 2>&1); then \
			echo "port-bound-selftest FAIL: $$bad.rst gave a bound of $$said"; exit 1; \
		fi; \
		echo "port-bound-selftest: $$bad.rst refused ($$said)"; \
	done
	@if said=$$(PORT_INTERFACE=$(PORT_SELFTEST_DIR)/no_sentence.rst tests/port/run_cases.sh $(PORT_DIR) \
			$(PORT_SELFTEST_DIR)/cases 1 tests/cases/starve_slot.txt 2>&1); then \
		echo "port-bound-selftest FAIL: the port cases ran without a bound"; exit 1; \
	fi; \
	echo "port-bound-selftest: port cases on no_sentence.rst refused ($$said)"
	@echo "port-bound-selftest PASS"
