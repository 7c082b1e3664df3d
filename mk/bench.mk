# Bench runs outside sign-off: every run of the bench, the bench at six
# hazard banks, and the four-state reset check in Icarus

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TOP := wct_tb
BENCH_PERIOD_NS := 1.176
BENCH_FILES := tb/wct_ref_model.sv tb/wct_tb_clocks.sv tb/wct_scoreboard.sv \
	tb/wct_sched_driver.sv tb/wct_dimm_model.sv tb/wct_ring_master.sv tb/wct_tb.sv
BENCH_DEPS := $(BENCH_FILES) tb/wct_tb_tests.svh
BENCH_RTL = $(shell cat rtl/wct.f) rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v

# The same runs as the bench entry of design.json, a run a word, with
# commas between the plusargs of one run. The sign-off takes twelve runs at
# most, so later cases join the run of their subject: removal_peak and
# removal_sets in responses, persist_queue in flush, lookup_replay in
# hazard, reset_cdc in core_reset and dfi_reset, reset_pairs in resets.
# Each also runs alone by its own name.
BENCH_RUNS := test=workload test=inflight test=hazard test=flush test=responses \
	test=credits test=core_reset test=dfi_reset test=ring_reset test=resets,seed=3 \
	test=random,seed=1 test=random,seed=2
BENCH_BANKS6_RUNS := test=hazard test=random,seed=1 test=random,seed=2

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) \
	-Itb --top-module $(BENCH_TOP)

# The kit's clock gate model, read where it lies
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-banks6 bench-seeds bench-reset-seeds reset-x replay-saturate

$(BENCH_DIR)/banks8/V$(BENCH_TOP): $(BENCH_DEPS) rtl/wct.f $(BENCH_RTL)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) $(BENCH_FILES) $(BENCH_RTL) -Mdir $(@D) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# Six banks need the bank count passed down to the design, which the
# sign-off bench never does.
$(BENCH_DIR)/banks6/V$(BENCH_TOP): $(BENCH_DEPS) rtl/wct.f $(BENCH_RTL)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -GHAZARD_BANKS=6 +define+WCT_BANKS_OVERRIDE $(BENCH_FILES) $(BENCH_RTL) \
		-Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS; every run is made before
# the target fails.
define bench_runs
	@status=0; \
	for run in $(2); do \
		args="+$${run//,/ +}"; \
		log=$(1)/$${run//[=,]/_}.log; \
		$(1)/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
		else echo "FAIL  $$run: $$(grep -m1 '^ERROR' $$log)"; status=1; fi; \
	done; \
	exit $$status
endef

bench: $(BENCH_DIR)/banks8/V$(BENCH_TOP)
	$(call bench_runs,$(BENCH_DIR)/banks8,$(BENCH_RUNS))

bench-banks6: $(BENCH_DIR)/banks6/V$(BENCH_TOP)
	$(call bench_runs,$(BENCH_DIR)/banks6,$(BENCH_BANKS6_RUNS))

# The sustained workload on seeds 1 to BENCH_SEEDS, against both rate goals
BENCH_SEEDS ?= 40

bench-seeds: $(BENCH_DIR)/banks8/V$(BENCH_TOP) scripts/bench_seeds.sh
	scripts/bench_seeds.sh $(BENCH_DIR)/banks8/V$(BENCH_TOP) $(BENCH_DIR)/seeds $(BENCH_SEEDS) $(BENCH_JOBS)

# The reset test over seeds 1 to RESET_SEEDS
RESET_SEEDS ?= 200

bench-reset-seeds: $(BENCH_DIR)/banks8/V$(BENCH_TOP) scripts/bench_reset_seeds.sh
	scripts/bench_reset_seeds.sh $(BENCH_DIR)/banks8/V$(BENCH_TOP) $(BENCH_DIR)/reset_seeds $(RESET_SEEDS) $(BENCH_JOBS)

reset-x: tb/reset_x_tb.sv rtl/wct.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	@test -f $(BENCH_CELLS) || { echo "missing $(BENCH_CELLS)"; exit 1; }
	iverilog -g2012 -s reset_x_tb -o $(BENCH_DIR)/reset_x.vvp tb/reset_x_tb.sv $(BENCH_RTL) $(BENCH_CELLS) \
		> $(BENCH_DIR)/reset_x.build.log 2>&1 || { grep -v 'sorry: ifnone' $(BENCH_DIR)/reset_x.build.log; exit 1; }
	vvp -n $(BENCH_DIR)/reset_x.vvp > $(BENCH_DIR)/reset_x.log 2>&1; tail -3 $(BENCH_DIR)/reset_x.log
	@grep -q '^RESET-X PASS' $(BENCH_DIR)/reset_x.log

# The hazard unit alone with both lookup ports offering in every cycle
replay-saturate: tests/replay/run.sh tests/replay/replay_saturate_tb.sv
	tests/replay/run.sh $(BENCH_DIR)/replay_saturate
