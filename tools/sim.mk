# ======================================================================
# sim.mk   simulator recipes for the project's own runs
# ======================================================================

SIM          ?= poppy
SIM_SEED     ?= 1
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog
FOURSTATE_DIR = build/fourstate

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
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   echo tb/itp_fourstate_tb.sv; } > $(FOURSTATE_DIR)/files.f
	$(SIM) sim -f $(FOURSTATE_DIR)/files.f --top itp_fourstate_tb --seed $(SIM_SEED) -nospecify \
	  > $(FOURSTATE_DIR)/sim.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log || { tail -20 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@grep '^FOURSTATE' $(FOURSTATE_DIR)/sim.log
