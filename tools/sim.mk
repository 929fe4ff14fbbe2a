# ======================================================================
# sim.mk   simulator recipes for the project's own runs
# ======================================================================

SIM          ?= poppy
SIM_SEED     ?= 1
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog
FOURSTATE_DIR ?= build/fourstate

# ----------------------------------------------------------------------
# Four-state run: no control output unknown after reset
# ----------------------------------------------------------------------

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@{ echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
	   echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	   echo tb/fakeram_256x128.sv; \
	   echo tb/fakeram_256x64.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
	   echo tb/itp_fourstate_tb.sv; } > $(FOURSTATE_DIR)/files.f
	$(SIM) sim -f $(FOURSTATE_DIR)/files.f --top itp_fourstate_tb --seed $(SIM_SEED) -nospecify \
	  > $(FOURSTATE_DIR)/sim.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log || { tail -20 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@grep '^FOURSTATE' $(FOURSTATE_DIR)/sim.log

# ----------------------------------------------------------------------
# Four-state run on a bad input
# ----------------------------------------------------------------------

# The case ties the core reset synchronizer's output high, so no flop of
# the clk domain is ever reset. The run must then report unknown outputs.
FOURSTATE_CASE = $(FOURSTATE_DIR)/case

.PHONY: fourstate-case
fourstate-case:
	@mkdir -p $(FOURSTATE_CASE)
	sed 's/assign sync_rst_n = stage2;/assign sync_rst_n = 1'"'"'b1;/' rtl/itp_reset_sync.sv \
	  > $(FOURSTATE_CASE)/itp_reset_sync.sv
	@grep -q "assign sync_rst_n = 1'b1;" $(FOURSTATE_CASE)/itp_reset_sync.sv
	@{ echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
	   echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	   echo tb/fakeram_256x128.sv; \
	   echo tb/fakeram_256x64.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	     | sed 's|^rtl/itp_reset_sync.sv$$|$(FOURSTATE_CASE)/itp_reset_sync.sv|'; \
	   echo tb/itp_fourstate_tb.sv; } > $(FOURSTATE_CASE)/files.f
	@if $(SIM) sim -f $(FOURSTATE_CASE)/files.f --top itp_fourstate_tb --seed $(SIM_SEED) -nospecify \
	     > $(FOURSTATE_CASE)/sim.log 2>&1; then \
	   echo "four-state run passed with the core reset tied off"; exit 1; \
	 fi
	@grep -q '^FOURSTATE FAIL' $(FOURSTATE_CASE)/sim.log || { tail -20 $(FOURSTATE_CASE)/sim.log; exit 1; }
	@echo "case fourstate: failed as it should"

# ----------------------------------------------------------------------
# Directed bench runs on bad inputs
# ----------------------------------------------------------------------

# Each patch in tests/cases/bench/ breaks, in a copy of rtl/, a rule that
# one bench run checks, and that run must fail. A case is named after its
# run, then the rule (ring-limit for test=ring). The bench comes first in
# the file list, so the cell models' timescale does not reach it.
BENCH_CASES     := ring-entries ring-limit ring-ids ring-reset early_update-written early_update-thread \
                   early_update-record arbitration slots \
                   slots-row slots-bank apb-acknowledge training-itt_rows resets-btb_target resets-rsp_hit \
                   conflicts-ready enable-credits
BENCH_CASES_DIR := build/bench-cases

# The bench follows the 20-entry ring of ring-entries, which then fails
# on the predictions after a repair and not on its checkpoint ids. The
# copy of ring-reset keeps entries 20 and 21 out of reset, so its flops
# start at zero to fail on their stale histories after a later rst_n and
# not on unknowns after the first.
BENCH_CASE_ARGS_ring-entries := +ring_entries=20
BENCH_CASE_ARGS_ring-reset   := --x-initial 0

bench_case_test = $(firstword $(subst -, ,$1))

.PHONY: bench-cases $(BENCH_CASES:%=bench-case-%)
bench-cases: $(BENCH_CASES:%=bench-case-%)

$(BENCH_CASES:%=bench-case-%): bench-case-%: tests/cases/bench/%.patch
	@rm -rf $(BENCH_CASES_DIR)/$*
	@mkdir -p $(BENCH_CASES_DIR)/$*
	cp -r rtl $(BENCH_CASES_DIR)/$*/rtl
	patch -p1 --batch --forward --silent -d $(BENCH_CASES_DIR)/$*/rtl < $<
	@{ echo tb/itp_model_pkg.sv; \
	   echo tb/hortensia_itp_tb.sv; \
	   echo tb/fakeram_256x128.sv; \
	   echo tb/fakeram_256x64.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	     | sed 's|^rtl/|$(BENCH_CASES_DIR)/$*/rtl/|'; \
	   echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; } > $(BENCH_CASES_DIR)/$*/files.f
	$(SIM) sim -f $(BENCH_CASES_DIR)/$*/files.f --top hortensia_itp_tb --seed $(SIM_SEED) -nospecify \
	  --timescale 1ns/1ps --threads 1 --build-threads 4 +test=$(call bench_case_test,$*) +period_ns=1.176 \
	  $(BENCH_CASE_ARGS_$*) > $(BENCH_CASES_DIR)/$*/sim.log 2>&1 || { tail -20 $(BENCH_CASES_DIR)/$*/sim.log; exit 1; }
	@if grep -q '^BENCH PASS' $(BENCH_CASES_DIR)/$*/sim.log; then \
	   echo "bench run test=$(call bench_case_test,$*) passed with tests/cases/bench/$*.patch"; exit 1; \
	 fi
	@grep -q '^BENCH FAIL' $(BENCH_CASES_DIR)/$*/sim.log || { tail -20 $(BENCH_CASES_DIR)/$*/sim.log; exit 1; }
	@grep -m 3 '^BENCH FAIL' $(BENCH_CASES_DIR)/$*/sim.log
	@echo "case $*: failed as it should"

# ----------------------------------------------------------------------
# Directed bench runs of revision B0 on bad inputs
# ----------------------------------------------------------------------

# Each patch in tests/cases/eco_a/ and tests/cases/eco_b/ breaks, in a
# copy of that revision's patched rtl/, a rule that one run of the
# revision's own bench checks, and that run must fail. Cases are named as
# for bench-cases. ECO_A and ECO_B come from flow/eco.mk, which is read
# after this file, so they appear in recipes only, and the patched
# sources are made once, before any case copies them.
ECO_A_CASES := redirect-plain_target redirect-pc_high
ECO_B_CASES := barrier_window-one_flop barrier_window-three_flops barrier_window-active_one_flop \
               barrier_window-active_three_flops barrier_window-pop_direct barrier_window-drained_flop \
               barrier_enable-held barrier_sweep-cleared barrier_queue-dropped barrier_queue-unwritten \
               barrier_resets-first_write barrier_resets-pending_kept barrier_resets-rst_clears \
               barrier-count_eight

.PHONY: eco-bench-cases bench-cases-eco-a bench-cases-eco-b bench-case-sources-eco-a bench-case-sources-eco-b
eco-bench-cases: bench-cases-eco-a bench-cases-eco-b
bench-cases-eco-a: $(ECO_A_CASES:%=bench-case-eco-a-%)
bench-cases-eco-b: $(ECO_B_CASES:%=bench-case-eco-b-%)

bench-case-sources-eco-a:
	$(MAKE) --no-print-directory $(ECO_A)/design.json

bench-case-sources-eco-b:
	$(MAKE) --no-print-directory $(ECO_B)/design.json

# $(call eco_bench_cases,TARGET,FOLDER,REVISION)
define eco_bench_cases
.PHONY: $$($3_CASES:%=bench-case-$1-%)
$$($3_CASES:%=bench-case-$1-%): bench-case-$1-%: tests/cases/$2/%.patch bench-case-sources-$1
	@rm -rf $(BENCH_CASES_DIR)/$2/$$*
	@mkdir -p $(BENCH_CASES_DIR)/$2/$$*
	cp -r $$($3)/src/rtl $(BENCH_CASES_DIR)/$2/$$*/rtl
	patch -p1 --batch --forward --silent -d $(BENCH_CASES_DIR)/$2/$$*/rtl < $$<
	@{ echo $$($3)/src/tb/itp_model_pkg.sv; \
	   echo $$($3)/src/tb/hortensia_itp_tb.sv; \
	   echo $$($3)/src/tb/fakeram_256x128.sv; \
	   echo $$($3)/src/tb/fakeram_256x64.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("$$($3)/design.json"))["files"]))' \
	     | sed 's|^$$($3)/src/rtl/|$(BENCH_CASES_DIR)/$2/$$*/rtl/|'; \
	   echo $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; } > $(BENCH_CASES_DIR)/$2/$$*/files.f
	$(SIM) sim -f $(BENCH_CASES_DIR)/$2/$$*/files.f --top hortensia_itp_tb --seed $(SIM_SEED) -nospecify \
	  --timescale 1ns/1ps --threads 1 --build-threads 4 +test=$$(call bench_case_test,$$*) +period_ns=1.176 \
	  > $(BENCH_CASES_DIR)/$2/$$*/sim.log 2>&1 || { tail -20 $(BENCH_CASES_DIR)/$2/$$*/sim.log; exit 1; }
	@if grep -q '^BENCH PASS' $(BENCH_CASES_DIR)/$2/$$*/sim.log; then \
	   echo "$1 bench run test=$$(call bench_case_test,$$*) passed with tests/cases/$2/$$*.patch"; exit 1; \
	 fi
	@grep -q '^BENCH FAIL' $(BENCH_CASES_DIR)/$2/$$*/sim.log || { tail -20 $(BENCH_CASES_DIR)/$2/$$*/sim.log; exit 1; }
	@grep -m 3 '^BENCH FAIL' $(BENCH_CASES_DIR)/$2/$$*/sim.log
	@echo "case $1 $$*: failed as it should"
endef

$(eval $(call eco_bench_cases,eco-a,eco_a,ECO_A))
$(eval $(call eco_bench_cases,eco-b,eco_b,ECO_B))
