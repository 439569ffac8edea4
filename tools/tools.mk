# Tool commands of the build: synthesis (gatesyn), layout (laypnr) and
# equivalence (eqcheck). The top-level Makefile includes this file after it
# has set DESIGN, BUILD, SYNTH_DIR, NETLIST and THREADS.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard flow/constraints/*.sdc)
SYNTH_SDC := flow/constraints/$(DESIGN)_func.sdc

# Slow-corner Liberty of the three flavours, as synthesis reads them
CELL_LIBS := $(foreach vt,LVT SLVT RVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib

# Layout stages run their scripts in the router's OpenROAD-compatible shell
PNR_RUN ?= laypnr -no_init -no_splash -threads $(THREADS) -exit

# Routed timing repair that the ECO stage sources
ECO_ROUTED_REPAIR := tools/eco_routed_repair.tcl
export ECO_ROUTED_REPAIR

.PHONY: synth_cnu8 eqcheck equivalence

# Synthesis
# $(call synthesize,OUT_DIR,CNU_COUNT)
define synthesize
	@mkdir -p $1
	gatesyn tools/synth.tcl $1 $2 $(THREADS) $(SYNTH_SDC) $(RTL_FILES) > $1/synth.log 2>&1 \
	  || { tail -20 $1/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $1/synth.log
endef

# Cells of each unit and of each flavour. The specification allows at most
# a quarter of the cells in SLVT.
SLVT_LIMIT_PCT := 25

# $(call count_cells,OUT_DIR,CNU_COUNT)
define count_cells
	python3 tools/unit_counts.py --netlist $1/$(DESIGN)_units.v --cnu-count $2 --slvt-limit $(SLVT_LIMIT_PCT) \
	  $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --macro-lib ,$(MACRO_LIBS)) -o $1/counts.txt
	@cat $1/counts.txt
endef

SYNTH_INPUTS := tools/synth.tcl design.json $(RTL_FILES) rtl/ldpc_shift_table.vh $(SDC_FILES)

# The netlist is rebuilt when the content of an input changes (stamp holds their hash).
$(SYNTH_DIR)/synth.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	$(call synthesize,$(SYNTH_DIR),4)

$(SYNTH_DIR)/counts.txt: $(NETLIST) tools/unit_counts.py
	$(call count_cells,$(SYNTH_DIR),4)

synth: $(SYNTH_DIR)/counts.txt

# CNU_COUNT = 8 elaborates and is synthesized for the sizing figures only.
$(SYNTH_DIR)/cnu8/$(DESIGN).v: $(SYNTH_DIR)/synth.sha
	$(call synthesize,$(SYNTH_DIR)/cnu8,8)

$(SYNTH_DIR)/cnu8/counts.txt: $(SYNTH_DIR)/cnu8/$(DESIGN).v tools/unit_counts.py
	$(call count_cells,$(SYNTH_DIR)/cnu8,8)

synth_cnu8: $(SYNTH_DIR)/cnu8/counts.txt

# Equivalence of a netlist with the RTL
#   make eqcheck EQ_NETLIST=build/layout/ldpc_tile_final.v EQ_NAME=final EQ_SCAN=1
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs copied one below.
# With scan stitched (EQ_SCAN=1) the scan outputs leave both designs, and
# scan_en is held at 0 in every case.
EQ_NETLIST ?= $(NETLIST)
EQ_NAME ?= synth
EQ_SCAN ?= 0
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_WALL_S ?= 3600
EQ_DIR = $(realpath $(BUILD))/eqcheck/$(EQ_NAME)

equivalence: eqcheck

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) -I rtl --threads $(THREADS) \
	  $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --lib ,$(MACRO_LIBS)) \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQ_SCAN)), \
	  python3 tools/drop_output.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v, \
	  cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v)
	cp -r $(realpath $(EQ_STAGES)) $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py --findings $(EQ_DIR)/in/ref.findings --threads $(THREADS) \
	  --wall $(EQ_WALL_S) $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --lib ,$(MACRO_LIBS)) \
	  -o $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 $(EQ_DIR)/eqcheck.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL :=
