# ======================================================================
# checks.mk   project checks on the final layout
# ======================================================================

SIM      ?= poppy
PNR      ?= laypnr
PYTHON   ?= python3
SIM_SEED ?= 1

CHECKS_DIR    ?= build/checks
CHECK_NETLIST ?= build/$(DESIGN)/final/$(DESIGN).v
CHECK_DEF     ?= build/$(DESIGN)/final/$(DESIGN).def
CHECK_SPEF    ?= build/$(DESIGN)/views/$(DESIGN)_ss.spef
CHECK_BENCH   ?= tb
CHECK_CASES   := $(CHECKS_DIR)/cases

SIM_RUN = $(SIM) sim --seed $(SIM_SEED) --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps

# Lines of the layout tool's own log that are left out of the summaries.
PNR_NOISE := ^\[(INFO|WARNING)|^read |^wrote |generated-by

.PHONY: final-checks final-check-cases scan-shift idle-ratio slvt-share final-outline \
        scan-shift-case idle-ratio-case slvt-share-case final-outline-case

final-checks: scan-shift idle-ratio slvt-share final-outline

final-check-cases: scan-shift-case idle-ratio-case slvt-share-case final-outline-case

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit models its RVT cells only. LVT and SLVT cells have the same
# function, so renamed copies of the RVT models, written into the build
# folder, stand in for them.
KIT_MODELS  := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CHECKS_DIR)/cells/models.f

$(CELL_MODELS): $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  echo $$model; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy; \
	  done; \
	done > $@

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_DIR := $(CHECKS_DIR)/scan

$(SCAN_DIR)/chains.f: $(CHECK_NETLIST) scripts/scan_shift/trace_chains.py design.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift/trace_chains.py --netlist $< --table $(@D)/chains.txt --plusargs $@ \
	  > $(@D)/trace.log || { cat $(@D)/trace.log; exit 1; }
	@cat $(@D)/trace.log

# $(call shift_files,NETLIST,LIST)
define shift_files
	{ cat $(CELL_MODELS); echo tb/fakeram_256x128.sv; echo tb/fakeram_256x64.sv; echo $1; \
	  echo scripts/scan_shift/scan_shift_tb.sv; } > $2
endef

scan-shift: $(SCAN_DIR)/chains.f $(CELL_MODELS) scripts/scan_shift/scan_shift_tb.sv
	$(call shift_files,$(CHECK_NETLIST),$(SCAN_DIR)/files.f)
	$(SIM_RUN) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1 || \
	  { grep -v warning $(SCAN_DIR)/shift.log | tail -n 20; exit 1; }
	@grep -E '^(chain|SCAN SHIFT)' $(SCAN_DIR)/shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# One link of chain 3 is cut in a copy of the netlist. The trace must
# find the break, and the shift run, given the intact netlist's chains,
# must see chain 3 fail.
scan-shift-case: $(SCAN_DIR)/chains.f $(CELL_MODELS) tests/cases/scan_shift/break_link.py
	@mkdir -p $(CHECK_CASES)/scan_shift
	$(PYTHON) tests/cases/scan_shift/break_link.py --netlist $(CHECK_NETLIST) --table $(SCAN_DIR)/chains.txt \
	  --chain 3 --out $(CHECK_CASES)/scan_shift/$(DESIGN).v
	@if $(PYTHON) scripts/scan_shift/trace_chains.py --netlist $(CHECK_CASES)/scan_shift/$(DESIGN).v \
	      --table $(CHECK_CASES)/scan_shift/chains.txt --plusargs $(CHECK_CASES)/scan_shift/chains.f \
	      > $(CHECK_CASES)/scan_shift/trace.log; then \
	  echo "trace passed a netlist with a cut chain"; exit 1; \
	fi
	@grep '^FAIL scan chains: chain 3 is broken' $(CHECK_CASES)/scan_shift/trace.log
	$(call shift_files,$(CHECK_CASES)/scan_shift/$(DESIGN).v,$(CHECK_CASES)/scan_shift/files.f)
	@if $(SIM_RUN) -f $(CHECK_CASES)/scan_shift/files.f -f $(SCAN_DIR)/chains.f --top scan_shift_tb \
	      > $(CHECK_CASES)/scan_shift/shift.log 2>&1; then \
	  echo "shift run passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -E '^chain 3 .* [1-9][0-9]* mismatches' $(CHECK_CASES)/scan_shift/shift.log
	@grep -q 'SCAN SHIFT FAIL: 1 of 9 chains' $(CHECK_CASES)/scan_shift/shift.log
	@echo "case scan_shift: failed as it should"

# ----------------------------------------------------------------------
# Idle power ratio
# ----------------------------------------------------------------------

POWER_DIR := $(CHECKS_DIR)/power
RUNS      := idle workload

# The bench files come ahead of the cell models, whose timescale would
# otherwise round the 1.176 ns clock to 1.18 ns.
RUN_INPUTS := $(CHECK_NETLIST) $(CELL_MODELS) $(CHECK_BENCH)/itp_model_pkg.sv $(CHECK_BENCH)/hortensia_itp_tb.sv \
              scripts/idle_ratio/activity_tb.sv

$(RUNS:%=$(POWER_DIR)/%.log): $(POWER_DIR)/%.log: $(RUN_INPUTS)
	@mkdir -p $(@D)
	{ echo $(CHECK_BENCH)/itp_model_pkg.sv; echo $(CHECK_BENCH)/hortensia_itp_tb.sv; echo scripts/idle_ratio/activity_tb.sv; \
	  cat $(CELL_MODELS); echo tb/fakeram_256x128.sv; echo tb/fakeram_256x64.sv; echo $(CHECK_NETLIST); } \
	  > $(POWER_DIR)/$*.f
	$(SIM_RUN) -f $(POWER_DIR)/$*.f --top activity_tb +test=$* +dump=$(POWER_DIR)/$*.vcd > $(POWER_DIR)/$*.log 2>&1 || \
	  { grep -v warning $(POWER_DIR)/$*.log | tail -n 20; exit 1; }
	@grep -E '^(FIGURE|WINDOW|BENCH)' $(POWER_DIR)/$*.log

POWER_INPUTS := $(CHECK_DEF) $(wildcard $(CHECK_SPEF)) scripts/idle_ratio/cell_power.tcl

$(RUNS:%=$(POWER_DIR)/%.power): $(POWER_DIR)/%.power: $(POWER_DIR)/%.log $(POWER_INPUTS)
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_VCD=$(POWER_DIR)/$*.vcd POWER_LOG=$< POWER_WINDOW=$* \
	  POWER_SCOPE=activity_tb/bench/dut POWER_OUT=$(POWER_DIR)/$* \
	  $(PNR) -exit scripts/idle_ratio/cell_power.tcl > $(POWER_DIR)/$*_power.log 2>&1 || \
	  { grep -Ev '$(PNR_NOISE)' $(POWER_DIR)/$*_power.log | tail -n 20; exit 1; }
	@grep -Ev '$(PNR_NOISE)' $(POWER_DIR)/$*_power.log

idle-ratio: $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power scripts/idle_ratio/idle_ratio.tcl
	tclsh scripts/idle_ratio/idle_ratio.tcl $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power \
	  > $(POWER_DIR)/idle_ratio.txt || { cat $(POWER_DIR)/idle_ratio.txt; exit 1; }
	@cat $(POWER_DIR)/idle_ratio.txt

# The workload's figures stand in for the idle run's.
idle-ratio-case: $(POWER_DIR)/workload.power scripts/idle_ratio/idle_ratio.tcl
	@mkdir -p $(CHECK_CASES)/idle_ratio
	@if tclsh scripts/idle_ratio/idle_ratio.tcl $(POWER_DIR)/workload.power $(POWER_DIR)/workload.power \
	      > $(CHECK_CASES)/idle_ratio/idle_ratio.txt; then \
	  echo "idle ratio passed with the workload's activity as idle"; exit 1; \
	fi
	@grep '^FAIL idle ratio: 100.00%' $(CHECK_CASES)/idle_ratio/idle_ratio.txt
	@echo "case idle_ratio: failed as it should"

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

slvt-share: $(CHECK_NETLIST) scripts/slvt_share.tcl
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $< > $(CHECKS_DIR)/slvt_share.txt || { cat $(CHECKS_DIR)/slvt_share.txt; exit 1; }
	@cat $(CHECKS_DIR)/slvt_share.txt

slvt-share-case: scripts/slvt_share.tcl tests/cases/slvt_share/over_limit.v
	@mkdir -p $(CHECK_CASES)/slvt_share
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_share/over_limit.v > $(CHECK_CASES)/slvt_share/over_limit.txt; then \
	  echo "SLVT share passed a netlist with 3 SLVT cells of 8"; exit 1; \
	fi
	@grep '^FAIL slvt share: 37.50%' $(CHECK_CASES)/slvt_share/over_limit.txt
	@echo "case slvt_share: failed as it should"

# ----------------------------------------------------------------------
# Utilization and aspect ratio
# ----------------------------------------------------------------------

final-outline: $(CHECK_DEF) scripts/final_outline.tcl
	@mkdir -p $(CHECKS_DIR)
	OUTLINE_DEF=$< $(PNR) -exit scripts/final_outline.tcl > $(CHECKS_DIR)/final_outline.log 2>&1 || \
	  { grep -Ev '$(PNR_NOISE)' $(CHECKS_DIR)/final_outline.log; exit 1; }
	@grep -Ev '$(PNR_NOISE)' $(CHECKS_DIR)/final_outline.log

# Each case breaks the rule that its file is named after.
OUTLINE_CASES := $(wildcard tests/cases/final_outline/*.def)

final-outline-case: scripts/final_outline.tcl $(OUTLINE_CASES)
	@test -n "$(OUTLINE_CASES)"
	@mkdir -p $(CHECK_CASES)/final_outline
	@for case in $(OUTLINE_CASES); do \
	  rule=$$(basename $$case .def); \
	  log=$(CHECK_CASES)/final_outline/$$rule.log; \
	  if OUTLINE_DEF=$$case $(PNR) -exit scripts/final_outline.tcl > $$log 2>&1; then \
	    echo "final outline passed $$case, which breaks the $$rule rule"; exit 1; \
	  fi; \
	  grep "^FAIL final outline: $$rule" $$log || { echo "$$case failed without naming $$rule"; exit 1; }; \
	  echo "case final_outline/$$rule: failed as it should"; \
	done
