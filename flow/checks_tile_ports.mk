# ===========================================================================
# checks_tile_ports.mk: testbench of the tile at its own ports
# ===========================================================================

TILE_PORTS_DIR   ?= build/tile_ports
TILE_PORTS_BENCH := tb/tile/trk_tile_tb.sv
TILE_PORTS_BAD   := $(wildcard tests/cases/tile_ports_bad/*.sed)
TILE_PORTS_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TILE_PORTS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Runs and core period as the sign-off configuration gives them
TILE_PORTS_RUNS := $(shell python3 -c 'import tomllib; \
  c = tomllib.load(open("signoff/tile.toml", "rb")); \
  print(" ".join(p for b in c.get("extra_bench", []) if b["top"] == "trk_tile_tb" for p in b["plusargs"]))')
TILE_PORTS_PERIOD := $(shell python3 -c 'import json; \
  print(json.load(open("designs/tile.json"))["clocks"][0]["period_ns"])')

.PHONY: check-tile-ports check-tile-ports-bad

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------
# $(1) RTL folder, $(2) output folder. The tile's own sources in the order of
# designs/tile.json, with the kit's models of the code SRAM and the clock
# gate cell.
tile_ports_build = verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --top-module trk_tile_tb --Mdir $(2)/obj -o bench \
  $(TILE_PORTS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TILE_PORTS_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TILE_PORTS_CELLS)/sg13g2_udp.v $(TILE_PORTS_CELLS)/sg13g2_stdcell.v \
  $(1)/lib/bit_sync.sv $(1)/lib/clk_gate.sv $(1)/lib/clk_mux.sv $(1)/lib/rst_sync.sv $(1)/lib/sram_1p_512x64.sv \
  $(1)/tile/*.sv $(TILE_PORTS_BENCH) > $(2)/build.log 2>&1

# Each run's log ends in its verdict, or in CRASH when the run died or
# timed out
tile_ports_runs = for run in $(TILE_PORTS_RUNS); do \
    log=$(2)/run.$${run\#+}.log; \
    timeout 60 $(2)/obj/bench $$run +period_ns=$(TILE_PORTS_PERIOD) > $$log 2>&1 || echo CRASH >> $$log; \
    grep -v '^- ' $$log | tail -n 1 | sed "s|^|$$run: |"; \
  done > $(2)/verdicts.txt

# ---------------------------------------------------------------------------
# Unmodified RTL
# ---------------------------------------------------------------------------
check-tile-ports: $(TILE_PORTS_BENCH) $(RTL)
	@test -n "$(TILE_PORTS_RUNS)" || { echo "signoff/tile.toml has no runs of trk_tile_tb"; false; }
	@mkdir -p $(TILE_PORTS_DIR)/rtl
	@$(call tile_ports_build,rtl,$(TILE_PORTS_DIR)/rtl) || { tail -n 20 $(TILE_PORTS_DIR)/rtl/build.log; false; }
	@$(call tile_ports_runs,rtl,$(TILE_PORTS_DIR)/rtl)
	@cat $(TILE_PORTS_DIR)/rtl/verdicts.txt
	@! grep -v ': BENCH PASS$$' $(TILE_PORTS_DIR)/rtl/verdicts.txt > /dev/null

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------
# A case is CHECK.MODULE.sed and breaks one rule in a copy of MODULE. Some
# run must end in BENCH FAIL naming CHECK, and every run must reach a
# verdict, so a case that crashes or fails only on other checks is an error.
check-tile-ports-bad: $(TILE_PORTS_BENCH) $(RTL) $(TILE_PORTS_BAD)
	@test -n "$(TILE_PORTS_BAD)" || { echo "no bad cases in tests/cases/tile_ports_bad"; false; }
	@status=0; \
	for case in $(TILE_PORTS_BAD); do \
	  name=$$(basename $$case .sed); check=$${name%%.*}; module=$${name#*.}; \
	  dir=$(TILE_PORTS_DIR)/bad/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  source=$$(ls $$dir/rtl/*/$$module.sv); \
	  sed -f $$case rtl/$${source#$$dir/rtl/} > $$source; \
	  if cmp -s $$source rtl/$${source#$$dir/rtl/}; then \
	    echo "$$name: the script changed nothing in $$module.sv"; status=1; continue; \
	  fi; \
	  if ! $(call tile_ports_build,$$dir/rtl,$$dir); then \
	    echo "$$name: the broken copy does not build"; status=1; continue; \
	  fi; \
	  $(call tile_ports_runs,$$dir/rtl,$$dir); \
	  if grep -v ': BENCH PASS$$\|: BENCH FAIL checks:' $$dir/verdicts.txt; then \
	    echo "$$name: a run ended without a verdict"; status=1; \
	  elif grep -q ": BENCH FAIL checks:.* $$check \|: BENCH FAIL checks:.* $$check\$$" $$dir/verdicts.txt; then \
	    echo "$$name: rejected, $$(grep -o 'BENCH FAIL checks:.*' $$dir/verdicts.txt | sort -u | tr '\n' ' ')"; \
	  else \
	    echo "$$name: not rejected on $$check"; cat $$dir/verdicts.txt; status=1; \
	  fi; \
	done; \
	exit $$status
