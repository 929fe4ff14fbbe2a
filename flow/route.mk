# ======================================================================
# route.mk   clock tree, routing, finish, GDS and hand-off views
# ======================================================================

CTS   := $(BUILD)/cts
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views

.PHONY: cts route final gds views

# ----------------------------------------------------------------------
# GDS tools
# ----------------------------------------------------------------------

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# Each stage's stamp also holds the settings above that the stage reads,
# so a change of one of them redoes that stage and the ones after it,
# and nothing before.
STAGE_SETTINGS = FAST_LIB_FILES CLOCK_WIRE_LAYER MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
CTS_SETTINGS   = $(STAGE_SETTINGS) ROOT_GATES ROOT_GATE_OFFSET ROOT_GATE_SITE ROOT_GATE_CELL LEAF_GATE_CELL \
                 CTS_ROOT_BUFFER CTS_BUFFERS CTS_BUFFER_DISTANCE CTS_MAX_SKEW CTS_TARGET_SLEW CTS_MAX_SLEW \
                 CLOCK_FREE_BRANCH FREE_BRANCH_GATES FREE_BRANCH_NET FREE_BRANCH_ROOT FREE_BRANCH_DELAY \
                 FREE_BRANCH_MAX_DELAY_CELLS PORT_TRIM PORT_TRIM_CELLS
ROUTE_SETTINGS = $(STAGE_SETTINGS) ROUTE_ADJUSTMENTS ROUTE_SEED RC_RULES
FINAL_SETTINGS = $(STAGE_SETTINGS) FILL_CELLS RC_RULES

settings_of = $(foreach name,$1,$(name)=$($(name)))

$(CTS)/inputs.sha256:   private FLOW_SETTINGS += $(call settings_of,$(CTS_SETTINGS))
$(ROUTE)/inputs.sha256: private FLOW_SETTINGS += $(call settings_of,$(ROUTE_SETTINGS))
$(FINAL)/inputs.sha256: private FLOW_SETTINGS += $(call settings_of,$(FINAL_SETTINGS))

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

CTS_INPUTS := $(PLACE)/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl \
              flow/stage.tcl flow/cts.tcl

$(CTS)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(stamp)

$(CTS)/$(DESIGN).odb $(CTS)/$(DESIGN).def &: $(CTS)/inputs.sha256
	STAGE_DIR=$(CTS) PLACE_DB=$(PLACE)/$(DESIGN).odb \
	  $(PNR) -exit flow/cts.tcl 2>&1 | tee $(CTS)/cts.log

cts: $(CTS)/$(DESIGN).odb

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

ROUTE_INPUTS := $(CTS)/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl \
                flow/stage.tcl flow/route.tcl

$(ROUTE)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(ROUTE)/$(DESIGN).odb $(ROUTE)/$(DESIGN).def &: $(ROUTE)/inputs.sha256
	STAGE_DIR=$(ROUTE) CTS_DB=$(CTS)/$(DESIGN).odb \
	  $(PNR) -exit flow/route.tcl 2>&1 | tee $(ROUTE)/route.log

route: $(ROUTE)/$(DESIGN).odb

# ----------------------------------------------------------------------
# Fill, checks and final database
# ----------------------------------------------------------------------

FINAL_INPUTS := $(ROUTE)/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl \
                flow/stage.tcl flow/finish.tcl

$(FINAL)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(stamp)

$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(FINAL)/inputs.sha256
	STAGE_DIR=$(FINAL) ROUTE_DB=$(ROUTE)/$(DESIGN).odb \
	  $(PNR) -exit flow/finish.tcl 2>&1 | tee $(FINAL)/finish.log

$(FINAL)/layout.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FINAL) DEF_FILE=$< \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $(FINAL)/picture.log

final: $(FINAL)/$(DESIGN).odb $(FINAL)/layout.png

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/gds_merge.py flow/route.mk
	$(GDS_PYTHON) scripts/gds_merge.py --def $< --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(CELL_GDS) \
	  --black-box 'fakeram_*' --out $@ 2>&1 | tee $(FINAL)/gds_merge.log

gds: $(FINAL)/$(DESIGN).gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Typical libraries for the TT timing model, with the same SRAM views.
TT_LIBS = $(foreach vt,RVT LVT SLVT, \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
export TYPICAL_LIB_FILES    = $(TT_LIBS) \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SHIFT_SDC            = constraints/shift.sdc

VIEW_SETTINGS = FAST_LIB_FILES TYPICAL_LIB_FILES FILL_CELLS RC_RULES
VIEW_INPUTS   = $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/views.tcl

# Libraries of each corner's session.
VIEW_LIBS_ss =
VIEW_LIBS_tt = LIB_FILES="$(TYPICAL_LIB_FILES)"
VIEW_LIBS_ff = LIB_FILES="$(FAST_LIB_FILES)"

# Every view file of a revision, by the session that writes it. The
# slow session also writes the abstract and the netlist.
view_files = $1/$(DESIGN).lef $1/$(DESIGN).v \
             $(foreach corner,ss tt ff,$1/$(DESIGN)_$(corner).lib $1/$(DESIGN)_$(corner).spef) \
             $(foreach mode,func shift,$1/$(DESIGN)_$(mode).sdc)

# $(call view_rules,REVISION,TARGET)
# One session for each corner and for each mode's SDC.
define view_rules
$1/views/inputs.sha256: private FLOW_SETTINGS += $$(call settings_of,$$(VIEW_SETTINGS))
$1/views/inputs.sha256: $1/final/$$(DESIGN).odb $$(VIEW_INPUTS) FORCE
	$$(stamp)

$1/views/$$(DESIGN)_ss.lib $1/views/$$(DESIGN)_ss.spef $1/views/$$(DESIGN).lef $1/views/$$(DESIGN).v &: \
  $1/views/inputs.sha256
	STAGE_DIR=$1/views FINAL_DB=$1/final/$$(DESIGN).odb VIEW=ss VIEW_TARGET=$2 \
	  $$(PNR) -exit flow/views.tcl 2>&1 | tee $1/views/views_ss.log

$(foreach corner,tt ff,
$1/views/$$(DESIGN)_$(corner).lib $1/views/$$(DESIGN)_$(corner).spef &: $1/views/inputs.sha256
	STAGE_DIR=$1/views FINAL_DB=$1/final/$$(DESIGN).odb VIEW=$(corner) VIEW_TARGET=$2 $$(VIEW_LIBS_$(corner)) \
	  $$(PNR) -exit flow/views.tcl 2>&1 | tee $1/views/views_$(corner).log
)

$(foreach mode,func shift,
$1/views/$$(DESIGN)_$(mode).sdc: $1/views/inputs.sha256
	STAGE_DIR=$1/views FINAL_DB=$1/final/$$(DESIGN).odb VIEW=$(mode) VIEW_TARGET=$2 \
	  $$(PNR) -exit flow/views.tcl 2>&1 | tee $1/views/views_$(mode).log
)
endef

$(eval $(call view_rules,$(BUILD),views))

views: $(call view_files,$(VIEWS)) $(FINAL)/$(DESIGN).gds

# ----------------------------------------------------------------------
# Clock tree report of any clocked stage
# ----------------------------------------------------------------------

# make clock-report [CLOCK_DB=...] [CLOCK_REPORT_DIR=...]
CLOCK_DB         ?= $(CTS)/$(DESIGN).odb
CLOCK_REPORT_DIR ?= $(dir $(CLOCK_DB))clock
# Ungated registers within this many um of the north or south core edge
# are reported as port registers.
PORT_BAND        ?= 10

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	STAGE_DIR=$(CLOCK_REPORT_DIR) CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) PORT_BAND=$(PORT_BAND) \
	  $(PNR) -exit flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report.log 2>&1 || \
	  { tail -n 20 $(CLOCK_REPORT_DIR)/clock_report.log; exit 1; }
	@cat $(CLOCK_REPORT_DIR)/clock_tree.rpt | head -n 40
	@cat $(CLOCK_REPORT_DIR)/clock_power.rpt

# The idle-ratio check on the stage that clock-report read, with wires
# estimated from its placement: make stage-idle-ratio CLOCK_DB=...
.PHONY: stage-idle-ratio
stage-idle-ratio: clock-report
	$(MAKE) idle-ratio CHECK_NETLIST=$(CLOCK_REPORT_DIR)/$(DESIGN).v CHECK_DEF=$(CLOCK_REPORT_DIR)/$(DESIGN).def \
	  CHECK_SPEF=none CHECKS_DIR=$(CLOCK_REPORT_DIR)/checks
