# ======================================================================
# config.mk   layout settings of hortensia_itp by stage
# ======================================================================

export DESIGN                = hortensia_itp
export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

export TECH_LEF              = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF             = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                               $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Slow corner (SS, 0.63 V, 100 C). The SRAM views are typical only.
SS_LIBS = $(foreach vt,RVT LVT SLVT, \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export LIB_FILES             = $(SS_LIBS) \
                               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SLVT is barred from synthesis and from every repair, so no SLVT logic
# cell is placed. Its views stay loaded with the RVT and LVT ones.
export DONT_USE              = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* ICG* SDF*
export SET_RC_TCL            = $(PLATFORM_DIR)/setRC.tcl
export FUNC_SDC              = constraints/func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core outline, width by height, in um. Both sides are whole multiples
# of 0.432 (site and M5 pitch) and 2.16 (row and M4 pitch). The growth
# from synthesis is 34%, above the plan's 15 to 25%, because registers
# are 45% of the cells and each gains 0.0729 um2 in the scan swap.
#
#   synthesized cells       4,775 um2   24,925 cells, 11,422 registers
#   scan swap                 833 um2   11,418 flops, +17.4%
#   placement repair          274 um2   +4.9%, first placement
#   tree and hold buffers     400 um2   +8.4%, estimate
#   taps                      132 um2
#   macros                  8,427 um2   2 x 1,404.5 + 8 x 702.2
#   final total            14,841 um2
#   core at 46%            32,263 um2
#   core chosen            32,836 um2   220.3 x 149.0 um at 1.48 : 1
#
# The die, with the pin margin, is 224.64 x 153.36 um (34,451 um2).
export CORE_WIDTH            = 220.32
export CORE_HEIGHT           = 149.04

# The pins sit in a margin of one 2.16 um step around the core.
export CORE_MARGIN           = 2.16
export PLACE_SITE            = asap7sc7p5t
export MAKE_TRACKS           = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro band. Every macro position is snapped to 2.16 um in y and
# 0.432 um in x from the die origin, so rows and M4 pin tracks line up.
export ITT_MASTER            = fakeram_256x128
export ITT_NAME              = itt
export BANK_MASTER           = fakeram_256x64
export BANK_NAME             = bank
export NORTH_BAND            = 16.0
export CHANNEL_WIDTH         = 22.0
export GROUP_GAP             = 2.16
export MACRO_HALO            = 1.08

# Tapcell distance gives a tap within 30 um along both wells.
export TAP_CELL              = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export TAP_ROW_MIN           = 14.0

# Pins by edge (glob patterns on port names).
export PINS_NORTH            = fetch_* btb0_* btb1_*
export PINS_SOUTH            = upd_*
export PINS_WEST             = apb_* pclk presetn clk rst_n scan_en scan_in* scan_out*
export PIN_CLOCK             = clk
export PIN_CLOCK_SPAN        = 8.0
export PIN_CORNER_AVOIDANCE  = 10.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

export PDN_TCL               = flow/pdn.tcl
export PDN_TOP_LAYER         = M7

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_FLOP_MAP         = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE           = scan_en
export SCAN_CLOCKS           = clk clk clk clk clk clk clk clk pclk
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.45

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ======================================================================
# Stages after placement
# ======================================================================
#
# The settings above are hashed into the stamp of every stage. Those
# below are read from the clock tree on, and each stage's stamp holds
# only the ones that it reads (flow/route.mk, CTS_SETTINGS and after),
# so a change here redoes that stage and the ones after it, and nothing
# before.

# ----------------------------------------------------------------------
# Fast corner
# ----------------------------------------------------------------------

# FF libraries for hold. The SRAM views are typical only, as in the
# slow list.
FF_LIBS = $(foreach vt,RVT LVT SLVT, \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
export FAST_LIB_FILES       = $(FF_LIBS) \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The structure (specification, section 7.1):
#
#   clk pin -- root buffer -- root gates, beside the pin -- gated trees
#           \
#            -- delay chain -- branch root -- ungated branch tree
#                                            (ungated registers, and the
#                                             leaf gates on the ungated
#                                             clock with their trees)
#
# Root gates by instance name, as the top-level RTL names them. They
# stand in a column beside the clock pin (ROOT_GATE_SITE = pin), so the
# wire that toggles in every cycle ends there; ROOT_GATE_SITE = sinks
# puts each at the mean position of its loads instead.
export ROOT_GATES           = u_fetch_gate.* u_btb_gate.* u_update_gate.* \
                              u_train_gate.* g_ckpt_gate*u_ckpt_gate.*
export ROOT_GATE_OFFSET     = 3.0
export ROOT_GATE_SITE       = pin
export ROOT_GATE_CELL       = ICGx4_ASAP7_75t_L
export LEAF_GATE_CELL       = ICGx2_ASAP7_75t_L

# LVT buffers and gates keep the insertion delay near 300 ps at SS, and
# with it the OCV share of every hold check between two branches. The
# list runs from BUFx4f up, so that a leaf that drives a dozen flops
# over a few microns, or a buffer that only delays, gets a cell sized to
# its load rather than a BUFx12f.
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_BUFFER_DISTANCE  = 80

# Skew and slew in ps. CTS_TARGET_SLEW is the aim at the register pins
# and CTS_MAX_SLEW the bound.
export CTS_MAX_SKEW         = 30
export CTS_TARGET_SLEW      = 55
export CTS_MAX_SLEW         = 60

# Ungated branch. With CLOCK_FREE_BRANCH = 1 the registers on the
# ungated clock, and with FREE_BRANCH_GATES = 1 the leaf gates hung on
# it, are taken off the port net while the gated trees are built. They
# then get a tree of their own on FREE_BRANCH_NET, whose root
# (FREE_BRANCH_ROOT) is fed from the pin through a chain of
# FREE_BRANCH_DELAY cells, one added at a time until the mean arrival at
# SS of the branch's port registers is nearest that of the other port
# registers. The chain delays once
# for the whole branch what the builder would otherwise delay with a
# chain of large buffers at each leaf.
export CLOCK_FREE_BRANCH    = 1
export FREE_BRANCH_GATES    = 1
export FREE_BRANCH_NET      = free_clk
export FREE_BRANCH_ROOT     = BUFx12f_ASAP7_75t_L
export FREE_BRANCH_DELAY    = BUFx2_ASAP7_75t_L
export FREE_BRANCH_MAX_DELAY_CELLS = 40

# Port-register trim after the tree: leaf nets whose port registers
# arrive more than PORT_TRIM ps before the mean of all port registers
# may get one buffer, of the size in PORT_TRIM_CELLS that lowers the
# port-register skew most, in front of them; 0 turns the trim off.
export PORT_TRIM            = 4
export PORT_TRIM_CELLS      = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                              BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Clock wires are estimated on M5 and routed on M4 and up.
export CLOCK_WIRE_LAYER     = M5
export MIN_CLOCK_LAYER      = M4

# Slack kept in hand by every repair, in ps.
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 20

# Hold repair may use the kit's delay cells, which DONT_USE bars along
# with every other *xp* cell.
export HOLD_CELLS           = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                              HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to detailed
# routing. The upper layers carry no pin access and need less.
export ROUTE_ADJUSTMENTS    = M2-M3:0.20 M4-M7:0.10
export ROUTE_SEED           = 1

# ----------------------------------------------------------------------
# Finish and GDS settings
# ----------------------------------------------------------------------

# Each threshold voltage has its own implant, so each needs its own fill.
export FILL_CELLS           = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RC_RULES             = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------
# Functional changes on the routed database
# ----------------------------------------------------------------------

# Clock slew at SS, in ps, that a leaf of the tree may reach when an ECO
# hangs a new flop on it, 7 ps under the tree builder's aim at the
# registers (CTS_TARGET_SLEW).
export ECO_LEAF_SLEW        = 48
