# ======================================================================
# eco.mk   revision B0, ECO A and ECO B on the routed database
# ======================================================================

# ECO A starts from the base revision's routed database and ECO B from
# ECO A's. Each revision has its own sources, synthesis (for the
# equivalence checks only), layout stages, views and checks.
ECO_A := build/$(DESIGN)-eco_a
ECO_B := build/$(DESIGN)-eco_b

.PHONY: eco-a eco-b synth-eco-a synth-eco-b signoff-eco-a signoff-eco-b equiv-eco-a equiv-eco-b checks-eco-a checks-eco-b

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# rtl/ and tb/ are copied and the patches applied in order. The copy is
# redone only when a patch or a source changes in content.
SOURCES := $(wildcard rtl/*.sv tb/*.sv) design.json scripts/eco_design.py

$(ECO_A)/src/inputs.sha256: eco/eco_a.patch $(SOURCES) FORCE
	$(stamp)

$(ECO_B)/src/inputs.sha256: eco/eco_a.patch eco/eco_b.patch eco/eco_b.plusargs $(SOURCES) FORCE
	$(stamp)

# $(call patched_sources,REVISION,PATCHES,PLUSARGS)
define patched_sources
	rm -rf $1/src/rtl $1/src/tb
	cp -r rtl tb $1/src/
	for patch in $2; do patch -p1 --batch --forward --silent -d $1/src < $$patch; done
	$(PYTHON) scripts/eco_design.py --base design.json --src $1/src $(if $3,--plusargs $3) --out $1/design.json
endef

$(ECO_A)/design.json: $(ECO_A)/src/inputs.sha256
	$(call patched_sources,$(ECO_A),eco/eco_a.patch,)

$(ECO_B)/design.json: $(ECO_B)/src/inputs.sha256
	$(call patched_sources,$(ECO_B),eco/eco_a.patch eco/eco_b.patch,eco/eco_b.plusargs)

# ----------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------

# Sign-off proves each revision's final netlist equal to this netlist,
# and the equivalence check takes its hints from it. The layout does not
# use it.
# The synthesis rule itself lies in the sub-make, which sees the
# revision's files and redoes nothing that is up to date.
synth-eco-a: $(ECO_A)/design.json
	$(MAKE) synth DESIGN_JSON=$< SYNTH_DIR=$(ECO_A)/synth

synth-eco-b: $(ECO_B)/design.json
	$(MAKE) synth DESIGN_JSON=$< SYNTH_DIR=$(ECO_B)/synth

# ----------------------------------------------------------------------
# Changes on the routed database
# ----------------------------------------------------------------------

ECO_INPUTS := $(FUNC_SDC) flow/setup.tcl flow/stage.tcl flow/eco.tcl

$(ECO_A)/route/inputs.sha256: private FLOW_SETTINGS += $(call settings_of,$(ROUTE_SETTINGS))
$(ECO_A)/route/inputs.sha256: $(ROUTE)/$(DESIGN).odb flow/eco_a.tcl $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_A)/route/$(DESIGN).odb: $(ECO_A)/route/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(ROUTE)/$(DESIGN).odb \
	  $(PNR) -exit flow/eco_a.tcl 2>&1 | tee $(@D)/eco.log

# ECO B's logic is synthesized alone, cut at the registers and ports
# that it reads, and its cells are then added to the database.
ECO_B_CUT := $(ECO_B)/cut/itp_barrier_cut.tcl

$(ECO_B_CUT): $(ECO_CUT_DIR)/itp_barrier_cut.v scripts/eco_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cells.py --netlist $< --top itp_barrier_cut --out $@

$(ECO_B)/route/inputs.sha256: private FLOW_SETTINGS += $(call settings_of,$(ROUTE_SETTINGS) SCAN_FLOP_MAP ECO_LEAF_SLEW)
# New registers take their names from the register record of the
# changed RTL's synthesis.
ECO_B_RECORD := $(ECO_B)/synth/$(DESIGN).registers.tsv

$(ECO_B_RECORD): $(ECO_B)/design.json
	$(MAKE) synth DESIGN_JSON=$< SYNTH_DIR=$(@D)

$(ECO_B)/route/inputs.sha256: $(ECO_A)/route/$(DESIGN).odb $(ECO_B_CUT) $(ECO_B_RECORD) flow/eco_b.tcl \
                              $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_B)/route/$(DESIGN).odb: $(ECO_B)/route/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(ECO_A)/route/$(DESIGN).odb ECO_CELLS=$(ECO_B_CUT) REGISTER_RECORD=$(ECO_B_RECORD) \
	  $(PNR) -exit flow/eco_b.tcl 2>&1 | tee $(@D)/eco.log

# ----------------------------------------------------------------------
# Fill, GDS and views of each revision
# ----------------------------------------------------------------------

# $(call revision_layout,REVISION)
define revision_layout
$1/final/inputs.sha256: private FLOW_SETTINGS += $$(call settings_of,$$(FINAL_SETTINGS))
$1/final/inputs.sha256: $1/route/$$(DESIGN).odb $$(FUNC_SDC) flow/setup.tcl \
                        flow/stage.tcl flow/finish.tcl FORCE
	$$(stamp)

$1/final/$$(DESIGN).odb $1/final/$$(DESIGN).def $1/final/$$(DESIGN).v &: $1/final/inputs.sha256
	STAGE_DIR=$1/final ROUTE_DB=$1/route/$$(DESIGN).odb \
	  $$(PNR) -exit flow/finish.tcl 2>&1 | tee $1/final/finish.log

$1/final/layout.png: $1/final/$$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$1/final DEF_FILE=$$< \
	  $$(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $1/final/picture.log

$1/final/$$(DESIGN).gds: $1/final/$$(DESIGN).def scripts/gds_merge.py flow/route.mk
	$$(GDS_PYTHON) scripts/gds_merge.py --def $$< --tech $$(KLAYOUT_TECH) \
	  --lef $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEF) --gds $$(CELL_GDS) \
	  --black-box 'fakeram_*' --out $$@ 2>&1 | tee $1/final/gds_merge.log
endef

$(eval $(call revision_layout,$(ECO_A)))
$(eval $(call revision_layout,$(ECO_B)))
$(eval $(call view_rules,$(ECO_A),eco-a))
$(eval $(call view_rules,$(ECO_B),eco-b))

eco-a: synth-eco-a $(ECO_A)/final/$(DESIGN).gds $(ECO_A)/final/layout.png $(call view_files,$(ECO_A)/views)
eco-b: synth-eco-b $(ECO_B)/final/$(DESIGN).gds $(ECO_B)/final/layout.png $(call view_files,$(ECO_B)/views)

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

# The abstract and the timing models of each revision are committed
# under views/, and each sign-off configuration compares them with the
# ones just built.
.PHONY: handoff commit-views
REVISIONS := $(DESIGN) $(DESIGN)-eco_a $(DESIGN)-eco_b

handoff: views eco-a eco-b

commit-views: handoff
	for revision in $(REVISIONS); do \
	  mkdir -p views/$$revision; \
	  cp build/$$revision/views/$(DESIGN).lef $(foreach corner,ss tt ff,build/$$revision/views/$(DESIGN)_$(corner).lib) \
	    views/$$revision/; \
	done

# ----------------------------------------------------------------------
# Equivalence, checks and sign-off of each revision
# ----------------------------------------------------------------------

# Each revision's final netlist against its changed RTL, with the hints
# of that RTL's synthesis.
equiv-eco-a: $(ECO_A)/final/$(DESIGN).v synth-eco-a
	$(MAKE) equiv-final DESIGN_JSON=$(ECO_A)/design.json SYNTH_DIR=$(ECO_A)/synth \
	  FINAL_NETLIST=$< EQ_DIR=$(abspath $(or $(realpath build),build))/eq/eco_a

equiv-eco-b: $(ECO_B)/final/$(DESIGN).v synth-eco-b
	$(MAKE) equiv-final DESIGN_JSON=$(ECO_B)/design.json SYNTH_DIR=$(ECO_B)/synth \
	  FINAL_NETLIST=$< EQ_DIR=$(abspath $(or $(realpath build),build))/eq/eco_b

# $(call revision_checks,REVISION)
# The four-state run takes the revision's design description. The layout
# checks must not, since their files lead back to the base synthesis,
# whose rule would then read the revision's RTL.
revision_checks = status=0; \
  $(MAKE) fourstate DESIGN_JSON=$1/design.json SYNTH_DIR=$1/synth FOURSTATE_DIR=$1/fourstate || status=1; \
  $(MAKE) -k final-checks CHECKS_DIR=$1/checks CHECK_NETLIST=$1/final/$(DESIGN).v \
    CHECK_DEF=$1/final/$(DESIGN).def CHECK_SPEF=$1/views/$(DESIGN)_ss.spef CHECK_BENCH=$1/src/tb || status=1; \
  exit $$status

checks-eco-a: eco-a
	$(call revision_checks,$(ECO_A))

checks-eco-b: eco-b
	$(call revision_checks,$(ECO_B))

signoff-eco-a: eco-a
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN)-eco_a.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) | tee build/signoff/$(DESIGN)-eco_a.txt

signoff-eco-b: eco-b
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN)-eco_b.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) | tee build/signoff/$(DESIGN)-eco_b.txt
