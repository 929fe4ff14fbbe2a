# ======================================================================
# tools.mk   tool commands, synthesis and equivalence rules
# ======================================================================
# Included by the top Makefile, from the project root. PNR and SIM are
# the place-and-route and simulator commands. Targets: synth writes
# build/$(DESIGN)/synth/$(DESIGN).v, equiv-synth proves it against the
# RTL, equiv-placed proves build/$(DESIGN)/place/$(DESIGN).v, and
# eqcheck runs both.

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

DESIGN    ?= hortensia_itp
SYNTH_DIR ?= build/$(DESIGN)/synth
SYNTH_SDC := constraints/func.sdc
DESIGN_JSON ?= design.json
RTL_FILES   := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')

# A revision's RTL must never be synthesized into the base netlist, from
# which every layout stage and the ECOs start.
ifneq ($(DESIGN_JSON),design.json)
ifeq ($(SYNTH_DIR),build/$(DESIGN)/synth)
$(error DESIGN_JSON $(DESIGN_JSON) needs a SYNTH_DIR of its own)
endif
endif

.PHONY: synth equiv equiv-synth equiv-placed equiv-final

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its working
# folder, so each job runs in the real build folder with its inputs in
# in/ below it.
EQ_DIR         := $(abspath $(or $(realpath build),build))/eq
PLACED_NETLIST ?= build/$(DESIGN)/place/$(DESIGN).v

# $(call equivalence,JOB,NETLIST,REFERENCE_OPTIONS)
define equivalence
	rm -rf $(EQ_DIR)/$1
	mkdir -p $(EQ_DIR)/$1/in
	$(SYNTH) ref --top $(DESIGN) --lib "$$(tr '\n' ' ' < $(SYNTH_DIR)/liberty.txt)" $3 \
	  -o $(EQ_DIR)/$1/in/ref.v --findings $(EQ_DIR)/$1/in/ref.findings $(RTL_FILES) \
	  > $(EQ_DIR)/$1/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/$1/ref.log; exit 1; }
	tclsh tools/eqcheck/job.tcl $1 $(EQ_DIR)/$1 $2 $(SYNTH_DIR)
	cd $(EQ_DIR)/$1 && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/$1/eqcheck.log
endef

equiv: equiv-synth equiv-placed

equiv-synth: $(SYNTH_DIR)/$(DESIGN).v
	$(call equivalence,synth,$<,)

# Scan is compared in functional mode, with scan_out off both designs.
equiv-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/$(DESIGN).v
	$(call equivalence,placed,$<,--remove-port scan_out)

# A revision's final netlist, in the same way. The caller names the
# netlist, the revision's design description and synthesis folder.
equiv-final: $(FINAL_NETLIST) $(SYNTH_DIR)/$(DESIGN).v
	$(call equivalence,placed,$<,--remove-port scan_out)

# ----------------------------------------------------------------------
# ECO cut logic
# ----------------------------------------------------------------------

# An ECO's new logic, written as a module whose ports are the existing
# registers and ports that it reads or drives, is synthesized alone with
# the block's cells and register rules. The layout's ECO script adds the
# cells to the routed database.
ECO_CUT_DIR := build/eco-cut

$(ECO_CUT_DIR)/%.v: eco/%.sv tools/eco_synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) tools/eco_synth.tcl $@ $* $< > $(ECO_CUT_DIR)/$*.log 2>&1 || { tail -n 30 $(ECO_CUT_DIR)/$*.log; exit 1; }
	@grep -A3 "cells$$" $(ECO_CUT_DIR)/$*.log | head -n 1
