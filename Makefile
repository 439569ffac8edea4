# Fagnano-LDPC tile build
#
# A stage is redone when the content of one of its inputs changes. Each
# stage has a stamp file holding the hash of its inputs, rewritten only when
# that hash changes, and the stage's outputs depend on the stamp alone.

DESIGN := ldpc_tile
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SDC_FILE := flow/constraints/$(DESIGN)_func.sdc
RTL_DIR := rtl
FLOW_DIR := flow/$(DESIGN)
THREADS := 8
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/bench.mk

export LAYOUT_DIR NETLIST SDC_FILE RTL_DIR THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: reset_cones all synth floorplan place picture picture_routed check_floorplan cts route eco gds views eco_src eco_bench eco_synth eco_layout picture_eco eco_equivalence eco_checks eco_signoff scan_check check_cts final_checks power_sources signoff FORCE

all: place

synth: $(NETLIST)

# $(call stamp,FILE,INPUTS)
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 | sha256sum | cut -d' ' -f1 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# $(call layout_stage,STAGE,SCRIPT)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f '$1: %e s, %M kB' -o $(LAYOUT_DIR)/logs/$1.time \
	  $(PNR_RUN) $(FLOW_DIR)/$2.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/$1.log > /dev/null
	@cat $(LAYOUT_DIR)/logs/$1.time
endef

LAYOUT_COMMON := flow/lib/stage.tcl $(FLOW_DIR)/setup.tcl $(wildcard flow/constraints/*.sdc)

# Floorplan: die and rows, scan flops, pins, macros, taps, power grid
$(LAYOUT_DIR)/1_floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/floorplan.tcl $(NETLIST))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan)

# The scan swap reads the synchronizer instances from the RTL.
$(LAYOUT_DIR)/synchronizers.txt: FORCE
	@mkdir -p $(@D)
	@grep -hE '^\s*ldpc_(reset_)?sync\b' $(RTL_DIR)/*.v | sort > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/2_scan.sha: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/synchronizers.txt FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_DIR)/synchronizers.txt $(LAYOUT_DIR)/1_floorplan.sha)
$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.sha
	$(call layout_stage,2_scan,scan_swap)

$(LAYOUT_DIR)/3_pins.sha: $(LAYOUT_DIR)/2_scan.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/pins.tcl $(LAYOUT_DIR)/2_scan.sha)
$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/3_pins.sha
	$(call layout_stage,3_pins,pins)

$(LAYOUT_DIR)/4_macros.sha: $(LAYOUT_DIR)/3_pins.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/macros.tcl $(LAYOUT_DIR)/3_pins.sha)
$(LAYOUT_DIR)/4_macros.odb: $(LAYOUT_DIR)/4_macros.sha
	$(call layout_stage,4_macros,macros)

$(LAYOUT_DIR)/5_taps.sha: $(LAYOUT_DIR)/4_macros.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/taps.tcl $(LAYOUT_DIR)/4_macros.sha)
$(LAYOUT_DIR)/5_taps.odb: $(LAYOUT_DIR)/5_taps.sha
	$(call layout_stage,5_taps,taps)

$(LAYOUT_DIR)/6_pdn.sha: $(LAYOUT_DIR)/5_taps.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_grid.tcl $(LAYOUT_DIR)/5_taps.sha)
$(LAYOUT_DIR)/6_pdn.odb: $(LAYOUT_DIR)/6_pdn.sha
	$(call layout_stage,6_pdn,pdn)

floorplan: $(LAYOUT_DIR)/6_pdn.odb

# Placement
$(LAYOUT_DIR)/7_place.sha: $(LAYOUT_DIR)/6_pdn.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl $(LAYOUT_DIR)/6_pdn.sha)
$(LAYOUT_DIR)/7_place.odb: $(LAYOUT_DIR)/7_place.sha
	$(call layout_stage,7_place,place)

# Scan chains stitched by location on the placed tile
$(LAYOUT_DIR)/8_scan_chains.sha: $(LAYOUT_DIR)/7_place.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_DIR)/7_place.sha)
$(LAYOUT_DIR)/8_scan_chains.odb: $(LAYOUT_DIR)/8_scan_chains.sha
	$(call layout_stage,8_scan_chains,scan_stitch)

place: $(LAYOUT_DIR)/8_scan_chains.odb picture

# Picture of the placed tile, with a routing demand map
PICTURE := $(LAYOUT_DIR)/$(DESIGN)_place.png
PICTURE_RUDY := $(LAYOUT_DIR)/$(DESIGN)_place_rudy.png

$(PICTURE): $(LAYOUT_DIR)/7_place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/7_place.def PICTURE_PNG=$@ PICTURE_RUDY_PNG=$(PICTURE_RUDY) \
	PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1

picture: $(PICTURE)

# Picture of the routed tile, committed as doc/layout.png
PICTURE_ROUTED := $(LAYOUT_DIR)/$(DESIGN)_routed.png

$(PICTURE_ROUTED): $(LAYOUT_DIR)/5_2_route.odb flow/lib/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/5_2_route.def PICTURE_PNG=$@ \
	PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1

picture_routed: $(PICTURE_ROUTED)

check_floorplan: $(LAYOUT_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/7_place.def --flow $(FLOW_DIR)

# Clock trees, the memories' clocks ahead of the registers
$(LAYOUT_DIR)/4_cts.sha: $(LAYOUT_DIR)/8_scan_chains.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/cts.tcl $(LAYOUT_DIR)/8_scan_chains.sha)
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha
	$(call layout_stage,4_cts,cts)

cts: $(LAYOUT_DIR)/4_cts.odb

# Global and detailed routing; stops on global-route overflow
$(LAYOUT_DIR)/5_2_route.sha: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/route.tcl $(LAYOUT_DIR)/4_cts.sha)
$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_2_route.sha
	$(call layout_stage,5_2_route,route)

route: $(LAYOUT_DIR)/5_2_route.odb

# Timing ECO on the routed tile, fill and the final database
$(LAYOUT_DIR)/ldpc_tile_final.sha: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/top_straps.tcl $(FLOW_DIR)/pdn_grid.tcl $(ECO_ROUTED_REPAIR) $(LAYOUT_DIR)/5_2_route.sha)
$(LAYOUT_DIR)/ldpc_tile_final.odb: $(LAYOUT_DIR)/ldpc_tile_final.sha
	$(call layout_stage,ldpc_tile_final,eco)

eco: $(LAYOUT_DIR)/ldpc_tile_final.odb

$(LAYOUT_DIR)/ldpc_tile_final.gds: $(LAYOUT_DIR)/ldpc_tile_final.odb $(FLOW_DIR)/gds_merge.py design.json
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py $(LAYOUT_DIR)/ldpc_tile_final.def $@

gds: $(LAYOUT_DIR)/ldpc_tile_final.gds


# A0 repairs
# The frozen sources stay as they are. The repairs are the patches in
# eco/a0_repairs, applied to a copy of the project, in which the bench and
# the handshake check run and the repaired RTL is synthesized. The sign-off
# of the repaired tile reads the copy through a design file whose paths
# lead into it.
ECO_NAME := a0_repairs
ECO_DIR := $(abspath $(BUILD))/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_REL := $(BUILD)/eco/$(ECO_NAME)

# The copy holds what builds and tests the design, and is made again only
# when that content changes, so that runs inside it are not pulled from
# under them.
ECO_FILES = find Makefile design.json rtl tb tests tools flow scripts model eco -type f -print0 | sort -z

eco_src: $(ECO_DIR)/src.sha

$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@$(ECO_FILES) | xargs -0 sha256sum | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC); then rm $@.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_BUILD) && \
	  $(ECO_FILES) | xargs -0 cp --parents -t $(ECO_SRC) && \
	  for patch in $(sort $(wildcard eco/$(ECO_NAME)/*.patch)); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_REL)/src > $(ECO_DIR)/design.json && \
	  mv $@.new $@; fi

eco_bench: eco_src
	$(MAKE) -C $(ECO_SRC) bench handshake_race ring_reset_race BUILD=$(ECO_BUILD)

eco_synth: eco_src
	$(MAKE) -C $(ECO_SRC) synth BUILD=$(ECO_BUILD)

# The repairs drawn as gates on the final A0 database
$(ECO_LAYOUT)/ldpc_tile_eco.sha: $(LAYOUT_DIR)/ldpc_tile_final.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/eco_a0_repairs.tcl $(FLOW_DIR)/eco_common.tcl $(ECO_ROUTED_REPAIR) $(LAYOUT_DIR)/ldpc_tile_final.sha)
$(ECO_LAYOUT)/ldpc_tile_eco.odb: $(ECO_LAYOUT)/ldpc_tile_eco.sha
	@mkdir -p $(ECO_LAYOUT)/logs
	ECO_BASE=$(LAYOUT_DIR)/ldpc_tile_final.odb LAYOUT_DIR=$(ECO_LAYOUT) \
	/usr/bin/time -f 'ldpc_tile_eco: %e s, %M kB' -o $(ECO_LAYOUT)/logs/ldpc_tile_eco.time \
	  $(PNR_RUN) $(FLOW_DIR)/eco_a0_repairs.tcl 2>&1 | tee $(ECO_LAYOUT)/logs/ldpc_tile_eco.log > /dev/null
	@cat $(ECO_LAYOUT)/logs/ldpc_tile_eco.time

$(ECO_LAYOUT)/ldpc_tile_eco.gds: $(ECO_LAYOUT)/ldpc_tile_eco.odb $(FLOW_DIR)/gds_merge.py design.json
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py $(ECO_LAYOUT)/ldpc_tile_eco.def $@

eco_layout: $(ECO_LAYOUT)/ldpc_tile_eco.gds

# Picture of the repaired tile, committed as doc/layout.png
$(ECO_LAYOUT)/ldpc_tile_eco.png: $(ECO_LAYOUT)/ldpc_tile_eco.odb flow/lib/picture.tcl
	PICTURE_DEF=$(ECO_LAYOUT)/ldpc_tile_eco.def PICTURE_PNG=$@ \
	PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl \
	  > $(ECO_LAYOUT)/logs/picture.log 2>&1

picture_eco: $(ECO_LAYOUT)/ldpc_tile_eco.png

# Hand-off views of the tile as delivered, with the A0 repairs: abstract LEF
# and a timing model for each corner, each corner in a session of its own.
# Their constraints leave out the driving cell of the inputs, which the chip
# supplies.
VIEW_DIR := $(ECO_LAYOUT)/views
VIEW_SDC := $(VIEW_DIR)/$(DESIGN)_views.sdc

$(VIEW_DIR)/views.sha: $(ECO_LAYOUT)/ldpc_tile_eco.odb FORCE
	$(call stamp,$@,$(LAYOUT_COMMON) $(FLOW_DIR)/views.tcl $(ECO_LAYOUT)/ldpc_tile_eco.sha)
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/views.sha
	grep -v '^set_driving_cell' flow/constraints/$(DESIGN).sdc > $(VIEW_SDC)
	@for corner in slow typical fast; do \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_SOURCE=$(ECO_LAYOUT)/ldpc_tile_eco SDC_FILE=$(VIEW_SDC) \
	    $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  test -s $(VIEW_DIR)/$(DESIGN)_$$corner.lib || { echo "views: no $$corner model"; exit 1; }; \
	done

views: $(VIEW_DIR)/$(DESIGN).lef

# The ECO netlist against the repaired RTL, and the own checks on it
eco_equivalence: eco_src $(ECO_LAYOUT)/ldpc_tile_eco.odb
	$(MAKE) -C $(ECO_SRC) equivalence BUILD=$(ECO_BUILD) EQ_NETLIST=$(ECO_LAYOUT)/ldpc_tile_eco.v \
	  EQ_NAME=eco EQ_SCAN=1 EQ_STAGES=$(abspath $(SYNTH_DIR))/stages THREADS=$(THREADS)

# Whole sign-off of the repaired tile, with the own checks on it
eco_signoff: eco_layout eco_synth
	$(MAKE) eco_checks
	signoff run signoff/$(DESIGN)_a0_repairs.toml --out $(BUILD)/signoff/$(DESIGN)_a0_repairs

eco_checks: $(ECO_LAYOUT)/ldpc_tile_eco.odb
	scripts/scan_shift_check --netlist $(ECO_LAYOUT)/ldpc_tile_eco.v --map $(LAYOUT_DIR)/scan_chains.txt \
	  --work $(BUILD)/scan_shift/ldpc_tile_eco --threads $(THREADS)
	python3 scripts/check_vt_share.py $(ECO_LAYOUT)/ldpc_tile_eco.def
	python3 scripts/check_hold_buffers.py $(ECO_LAYOUT)/ldpc_tile_eco.def

# Reset cones: every register without reset, memory write and clock gate
# enable that the clk reset reaches combinationally, with its value while the
# reset is high. The listing is read, not judged. It must first flag the held
# register of a small case and pass over that case's reset register.
RESET_CONES_DIR := $(BUILD)/reset_cones
RESET_CONES_READ := read_slang -I $(RTL_DIR) --allow-use-before-declare \
  --blackboxed-module fakeram7_64x256 --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_R
RESET_CONES_PASSES := hierarchy -top ldpc_tile; proc; flatten; opt; opt_dff; opt_clean

reset_cones:
	@mkdir -p $(RESET_CONES_DIR)
	yosys -q -l $(RESET_CONES_DIR)/case.log -p "$(RESET_CONES_READ) $(RTL_DIR)/ldpc_reset_sync.v \
	  tests/cases/reset_cones_held.v; $(RESET_CONES_PASSES); write_json $(RESET_CONES_DIR)/case.json"
	python3 scripts/reset_cones.py $(RESET_CONES_DIR)/case.json > $(RESET_CONES_DIR)/case.txt
	@grep -q '^  held  \$$dffe .*EN=0' $(RESET_CONES_DIR)/case.txt && ! grep -q '^  clean ' $(RESET_CONES_DIR)/case.txt \
	  || { echo "reset_cones: the held register of the case was not flagged alone"; exit 1; }
	yosys -q -l $(RESET_CONES_DIR)/tile.log -p "$(RESET_CONES_READ) $(RTL_FILES) tb/models/fakeram7_64x256.v \
	  tb/models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v; $(RESET_CONES_PASSES); write_json $(RESET_CONES_DIR)/tile.json"
	python3 scripts/reset_cones.py $(RESET_CONES_DIR)/tile.json > $(RESET_CONES_DIR)/cones.txt
	@sed -n '1,/^$$/p' $(RESET_CONES_DIR)/cones.txt

# Own checks: scan shift through every chain, SLVT share, hold-buffer area
SCAN_STAGE ?= 8_scan_chains
scan_check: $(LAYOUT_DIR)/$(SCAN_STAGE).odb
	scripts/scan_shift_check --netlist $(LAYOUT_DIR)/$(SCAN_STAGE).v --map $(LAYOUT_DIR)/scan_chains.txt \
	  --work $(BUILD)/scan_shift/$(SCAN_STAGE) --threads $(THREADS)

check_cts: $(LAYOUT_DIR)/4_cts.odb
	python3 scripts/check_vt_share.py $(LAYOUT_DIR)/4_cts.def
	python3 scripts/check_hold_buffers.py $(LAYOUT_DIR)/4_cts.def

# Own checks on the final layout: scan shift through every chain, SLVT share,
# hold-buffer area
final_checks: $(LAYOUT_DIR)/ldpc_tile_final.odb
	$(MAKE) scan_check SCAN_STAGE=ldpc_tile_final
	python3 scripts/check_vt_share.py $(LAYOUT_DIR)/ldpc_tile_final.def
	python3 scripts/check_hold_buffers.py $(LAYOUT_DIR)/ldpc_tile_final.def

# Supply feed points of the bump array for the sign-off IR analysis,
# generated from the power grid and committed
power_sources: $(LAYOUT_DIR)/ldpc_tile_final.odb
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/ldpc_tile_final.def -o signoff/$(DESIGN).power.toml

# Whole sign-off from a clean checkout: the layout to GDS, the sign-off
# command and the project's own checks on the final layout
signoff: gds
	$(MAKE) check_floorplan
	$(MAKE) final_checks
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN)

FORCE:
