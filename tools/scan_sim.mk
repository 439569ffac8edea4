# Scan shift simulation of a stitched netlist, for scripts/scan_shift_check
#
#   make -f tools/scan_sim.mk scan_sim SCAN_SIM_DIR=DIR SCAN_SIM_FILES=DIR/files.f [SCAN_SIM_THREADS=4]
#
# The file list holds the cell models, the netlist, the testbench and its
# include folder. poppy compiles and runs the testbench in one call and
# exits 1 on $error.

SCAN_SIM_THREADS ?= 4
SCAN_SIM_SEED ?= 1

.PHONY: scan_sim
scan_sim:
	cd $(SCAN_SIM_DIR) && poppy sim -f $(SCAN_SIM_FILES) --top scan_shift_tb --seed $(SCAN_SIM_SEED) \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
