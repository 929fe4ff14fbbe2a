# ======================================================================
# Makefile   build, layout and checks of hortensia_itp
# ======================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export NUM_CORES ?= 8

include flow/config.mk
include tools/tools.mk
include tools/sim.mk

BUILD     := build/$(DESIGN)
SIGNOFF   := signoff/$(DESIGN).toml
OPENROAD  ?= openroad
PYTHON    ?= python3

export NETLIST ?= $(BUILD)/synth/$(DESIGN).v

FLOORPLAN := $(BUILD)/floorplan
PLACE     := $(BUILD)/place
CHECK     := $(BUILD)/check

.PHONY: all floorplan place picture check check-cases early signoff-bench signoff test ci clean-layout FORCE
all: place picture check

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's stamp holds a hash of its input files and of the flow
# settings, and is rewritten only when that hash changes. Stages depend
# on the stamp, so a new date on an unchanged input redoes nothing.
FLOW_VARIABLES := $(shell sed -n '1,/^\# Stages after placement/s/^export \([A-Z_]*\) .*/\1/p' flow/config.mk) NUM_CORES PNR
FLOW_SETTINGS   = $(foreach name,$(FLOW_VARIABLES),$(name)=$($(name)))

define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo '$(FLOW_SETTINGS)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@D) changed"; fi
endef

# ----------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) flow/setup.tcl \
                    flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(FLOORPLAN)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(FLOORPLAN)/$(DESIGN).odb $(FLOORPLAN)/$(DESIGN).def &: $(FLOORPLAN)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN) $(PNR) -exit flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN)/floorplan.log

floorplan: $(FLOORPLAN)/$(DESIGN).odb

# ----------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------

PLACE_INPUTS := $(FLOORPLAN)/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl \
                flow/place.tcl flow/scan_stitch.tcl

$(PLACE)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(stamp)

$(PLACE)/$(DESIGN).odb $(PLACE)/$(DESIGN).def $(PLACE)/$(DESIGN).v &: $(PLACE)/inputs.sha256
	STAGE_DIR=$(PLACE) FLOORPLAN_DB=$(FLOORPLAN)/$(DESIGN).odb \
	  $(PNR) -exit flow/place.tcl 2>&1 | tee $(PLACE)/place.log

place: $(PLACE)/$(DESIGN).odb

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(PLACE)/layout.png: $(PLACE)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PLACE) DEF_FILE=$< \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $(PLACE)/picture.log

picture: $(PLACE)/layout.png

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

check: $(PLACE)/$(DESIGN).def
	@mkdir -p $(CHECK)
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) | tee $(CHECK)/check_floorplan.txt

# Each case breaks the rule that its file is named after, and the check
# must fail on it and name that rule.
CASES := $(wildcard tests/cases/floorplan/*.def)

check-cases:
	@mkdir -p $(CHECK)
	@for case in $(CASES); do \
	  rule=$$(basename $$case .def); \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case --config flow/config.mk --only $$rule \
	       --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(CHECK)/case_$$rule.txt 2>&1; then \
	    echo "check passed $$case, which breaks '$$rule'"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule" $(CHECK)/case_$$rule.txt || \
	    { echo "check failed $$case without naming '$$rule'"; cat $(CHECK)/case_$$rule.txt; exit 1; }; \
	  echo "case $$rule: failed as it should"; \
	done
	@test -n "$(CASES)"

# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

early: $(PLACE)/$(DESIGN).def
	signoff run $(SIGNOFF) --early $< --out build/signoff/early -j $(NUM_CORES)

signoff-bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# ----------------------------------------------------------------------
# Test and CI
# ----------------------------------------------------------------------

# Steps run in this order, and the first failure stops the test. The
# equivalence check covers the placed, stitched netlist.
test:
	$(MAKE) signoff-bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-cases
	$(MAKE) bench-cases
	$(MAKE) eco-bench-cases

ci:
	.ci/run

# The whole sign-off: every stage to GDS and the views, the sign-off
# command, then the project's own checks, for the base revision and then
# for ECO A and ECO B of revision B0. -k lets every check report.
signoff:
	$(MAKE) synth
	$(MAKE) gds views
	@mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_FLAGS) | tee build/signoff/$(DESIGN).txt || status=1; \
	$(MAKE) -k fourstate fourstate-case bench-cases check check-cases final-checks final-check-cases || status=1; \
	$(MAKE) signoff-eco-a || status=1; \
	$(MAKE) -k checks-eco-a equiv-eco-a bench-cases-eco-a || status=1; \
	$(MAKE) signoff-eco-b || status=1; \
	$(MAKE) -k checks-eco-b equiv-eco-b bench-cases-eco-b || status=1; \
	exit $$status

clean-layout:
	rm -rf $(FLOORPLAN) $(PLACE) $(CHECK)

include flow/route.mk
include flow/eco.mk
include tools/checks.mk

# The README's picture is the final layout, scaled down.
doc/layout.png: $(BUILD)/final/layout.png
	convert $< -resize 800x -strip -colors 128 $@
