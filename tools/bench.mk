# Testbench runs outside the sign-off: Verilator (as the sign-off runs it) and
# the four-state simulator (poppy). Included by the top-level Makefile.
#
#   make bench            every run in Verilator
#   make bench4 SEED=N    every run in poppy, four states
#   make handshake_race   the counter snapshot crossing swept against clk resets, in poppy
#   make ring_reset_race  the ring reset swept against a packet's last edge, in poppy

BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_TOP := ldpc_tile_tb
BENCH_FILES := tb/ldpc_tile_tb.sv $(RTL_FILES) tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_DIR := $(BUILD)/bench
PERIOD_NS := 0.6779
SEED ?= 1

.PHONY: bench bench4 handshake_race ring_reset_race

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_FILES) rtl/ldpc_shift_table.vh
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -j 3 --timescale 1ns/1ps -Irtl --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR).build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR).build.log; exit 1; }

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "$$run: $$last"; \
	  echo "$$last" | grep -q '^BENCH PASS' || status=1; \
	done; exit $$status

$(BENCH_DIR)/files4.f: $(BENCH_FILES)
	@mkdir -p $(@D)
	@{ echo "--timescale 1ns/1ps"; echo "+incdir+rtl"; for f in $(BENCH_FILES); do echo $$f; done; } > $@

bench4: $(BENCH_DIR)/files4.f
	@status=0; for run in $(BENCH_RUNS); do \
	  poppy sim -f $(BENCH_DIR)/files4.f --top $(BENCH_TOP) --seed $(SEED) --threads 2 \
	    +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.4state.log 2>&1 || status=1; \
	  echo "$$run: $$(tail -1 $(BENCH_DIR)/$$run.4state.log)"; \
	done; exit $$status

# HANDSHAKE_RTL points the unit at another copy of the RTL
HANDSHAKE_RTL ?= rtl
HANDSHAKE_FILES := tb/ldpc_ring_handshake_tb.sv $(addprefix $(HANDSHAKE_RTL)/,ldpc_sync.v ldpc_reset_sync.v ldpc_ring_node.v)

handshake_race: $(HANDSHAKE_FILES)
	@mkdir -p $(BENCH_DIR)
	@status=0; timeout 600 poppy sim $(HANDSHAKE_FILES) --top ldpc_ring_handshake_tb --seed $(SEED) --threads 2 \
	  > $(BENCH_DIR)/handshake_race.log 2>&1 || status=1; \
	  line=$$(grep -E '^HANDSHAKE (PASS|FAIL)' $(BENCH_DIR)/handshake_race.log | tail -1); \
	  echo "$${line:-HANDSHAKE FAIL: no summary, see $(BENCH_DIR)/handshake_race.log}"; \
	  echo "$$line" | grep -q '^HANDSHAKE PASS' || status=1; exit $$status

# RING_RACE_RTL points the check at another copy of the RTL
RING_RACE_RTL ?= rtl
RING_RACE_FILES := tb/ldpc_ring_reset_race_tb.sv $(patsubst rtl/%,$(RING_RACE_RTL)/%,$(RTL_FILES)) \
  tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v

ring_reset_race: $(RING_RACE_FILES)
	@mkdir -p $(BENCH_DIR)
	@status=0; timeout 300 poppy sim +incdir+$(RING_RACE_RTL) $(RING_RACE_FILES) --top ldpc_ring_reset_race_tb \
	    --seed $(SEED) --threads 2 > $(BENCH_DIR)/ring_reset_race.log 2>&1 || status=1; \
	  line=$$(grep -E '^RING RESET RACE (PASS|FAIL)' $(BENCH_DIR)/ring_reset_race.log | tail -1); \
	  echo "$${line:-RING RESET RACE FAIL: no summary, see $(BENCH_DIR)/ring_reset_race.log}"; \
	  echo "$$line" | grep -q '^RING RESET RACE PASS' || status=1; exit $$status
