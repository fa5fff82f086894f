# ===========================================================================
# checks_compare.mk: release 1.1 RTL against release 1.0, cycle by cycle
# ===========================================================================

COMPARE_DIR   ?= build/compare
COMPARE_BASE  ?= d6549df
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_BAD   ?= tests/cases/compare/accumulator_clear.patch
COMPARE_RESET_BAD ?= tests/cases/compare/control_reset.patch

# Start states of every register and memory, as values of
# +verilator+rand+reset: 0 all zeros and 1 all ones, the same in both
# copies. Each run is also made COMPARE_RANDOM times from a random start, in
# which the copies differ.
COMPARE_STARTS ?= 0 1
COMPARE_RANDOM ?= 2

# Kit models of the SRAMs and of the clock gate cell
COMPARE_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COMPARE_SRAMS  := $(addprefix $(COMPARE_KIT)/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    RM_IHPSG13_2P_512x32_c2_bm_bist.v)
COMPARE_CELLS  := $(addprefix $(COMPARE_KIT)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)
COMPARE_MODELS := $(COMPARE_SRAMS) $(COMPARE_CELLS)
COMPARE_BUILD  := scripts/compare_build.sh tb/compare/compare_macros.svh

# Runs of the locked benches as the sign-off configuration gives them, and
# the core period
COMPARE_TILE_RUNS := $(shell python3 -c 'import tomllib; \
  c = tomllib.load(open("signoff/tile.toml", "rb")); \
  print(" ".join(p for b in c.get("extra_bench", []) if b["top"] == "trk_tile_tb" for p in b["plusargs"]))')
COMPARE_TOP_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/top.json"))["bench"]["plusargs"]))')
COMPARE_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("designs/top.json"))["clocks"][0]["period_ns"])')
COMPARE_SEED_RUNS = $(foreach seed,$(COMPARE_SEEDS),+seed=$(seed))

# A run is its plusargs joined by commas, once for each start state. The
# runs of one bench share their start state for one +verilator+seed, so
# every random run gets a seed of its own.
comma := ,
compare_random  = $(shell seed=0; for round in $$(seq 1 $(COMPARE_RANDOM)); do for run in $(1); do \
                    seed=$$((seed + 1)); echo "$$run,+verilator+rand+reset+2,+verilator+seed+$$seed"; done; done)
compare_started = $(foreach start,$(COMPARE_STARTS),$(addsuffix $(comma)+verilator+rand+reset+$(start),$(1))) \
                  $(call compare_random,$(1))

# Sources of one renamed copy by level
compare_tile_rtl = $(COMPARE_DIR)/$(1)/rtl/lib/*.sv $(COMPARE_DIR)/$(1)/rtl/tile/*.sv
compare_top_rtl  = $(call compare_tile_rtl,$(1)) $(COMPARE_DIR)/$(1)/rtl/top/*.sv

.PHONY: check-compare check-compare-bad FORCE

# ---------------------------------------------------------------------------
# Renamed copies
# ---------------------------------------------------------------------------
# Each stamp changes only with the content of its copy
# Release 1.0's copy takes the later mends of its faults, so that only the
# clock gating and the layout changes are left to compare
COMPARE_MENDS ?= tests/cases/compare/mends_1_0.patch

$(COMPARE_DIR)/r10/rtl.sha: scripts/rtl_copy.py $(COMPARE_MENDS) FORCE
	@python3 scripts/rtl_copy.py --commit $(COMPARE_BASE) --suffix _r10 --out $(COMPARE_DIR)/r10 --patch $(COMPARE_MENDS)

$(COMPARE_DIR)/r11/rtl.sha: scripts/rtl_copy.py FORCE
	@python3 scripts/rtl_copy.py --tree rtl --suffix _r11 --out $(COMPARE_DIR)/r11

$(COMPARE_DIR)/bad/rtl.sha: scripts/rtl_copy.py $(COMPARE_BAD) FORCE
	@python3 scripts/rtl_copy.py --tree rtl --suffix _r11 --out $(COMPARE_DIR)/bad --patch $(COMPARE_BAD)

$(COMPARE_DIR)/reset_bad/rtl.sha: scripts/rtl_copy.py $(COMPARE_RESET_BAD) FORCE
	@python3 scripts/rtl_copy.py --tree rtl --suffix _r11 --out $(COMPARE_DIR)/reset_bad --patch $(COMPARE_RESET_BAD)

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
# A flop behind the kit's gate cell must take the old value of a flop on
# the root clock, as it does behind a hold multiplexer
$(COMPARE_DIR)/gate_order/obj/bench: tb/compare/gate_order_tb.sv rtl/lib/clk_gate.sv rtl/lib/clk_mux.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh gate_order_tb $(COMPARE_DIR)/gate_order \
	  $(COMPARE_CELLS) rtl/lib/clk_gate.sv rtl/lib/clk_mux.sv tb/compare/gate_order_tb.sv

$(COMPARE_DIR)/tile_locked/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/r11/rtl.sha tb/compare/trk_tile.sv \
                                      tb/tile/trk_tile_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh trk_tile_tb $(COMPARE_DIR)/tile_locked $(COMPARE_MODELS) \
	  $(call compare_tile_rtl,r10) $(call compare_tile_rtl,r11) tb/compare/trk_tile.sv tb/tile/trk_tile_tb.sv

$(COMPARE_DIR)/tile_directed/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/r11/rtl.sha tb/compare/trk_tile.sv \
                                        tb/compare/tile_compare_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh tile_compare_tb $(COMPARE_DIR)/tile_directed $(COMPARE_MODELS) \
	  $(call compare_tile_rtl,r10) $(call compare_tile_rtl,r11) tb/compare/trk_tile.sv tb/compare/tile_compare_tb.sv

$(COMPARE_DIR)/top_locked/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/r11/rtl.sha tb/compare/trk_top.sv \
                                     tb/trk_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh trk_tb $(COMPARE_DIR)/top_locked $(COMPARE_MODELS) \
	  $(call compare_top_rtl,r10) $(call compare_top_rtl,r11) tb/compare/trk_top.sv tb/trk_tb.sv

$(COMPARE_DIR)/top_directed/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/r11/rtl.sha tb/compare/trk_top.sv \
                                       tb/compare/top_compare_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh top_compare_tb $(COMPARE_DIR)/top_directed $(COMPARE_MODELS) \
	  $(call compare_top_rtl,r10) $(call compare_top_rtl,r11) tb/compare/trk_top.sv tb/compare/top_compare_tb.sv

# The bad copy in place of 1.1
$(COMPARE_DIR)/bad_tile/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/bad/rtl.sha tb/compare/trk_tile.sv \
                                   tb/compare/tile_compare_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh tile_compare_tb $(COMPARE_DIR)/bad_tile $(COMPARE_MODELS) \
	  $(call compare_tile_rtl,r10) $(call compare_tile_rtl,bad) tb/compare/trk_tile.sv tb/compare/tile_compare_tb.sv

$(COMPARE_DIR)/bad_top/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/bad/rtl.sha tb/compare/trk_top.sv \
                                  tb/compare/top_compare_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh top_compare_tb $(COMPARE_DIR)/bad_top $(COMPARE_MODELS) \
	  $(call compare_top_rtl,r10) $(call compare_top_rtl,bad) tb/compare/trk_top.sv tb/compare/top_compare_tb.sv

# The reset case under the locked top bench, whose random starts leave the
# register file's reset synchronizer low in some runs
$(COMPARE_DIR)/reset_bad_top/obj/bench: $(COMPARE_DIR)/r10/rtl.sha $(COMPARE_DIR)/reset_bad/rtl.sha tb/compare/trk_top.sv \
                                        tb/trk_tb.sv $(COMPARE_BUILD)
	@scripts/compare_build.sh trk_tb $(COMPARE_DIR)/reset_bad_top $(COMPARE_MODELS) \
	  $(call compare_top_rtl,r10) $(call compare_top_rtl,reset_bad) tb/compare/trk_top.sv tb/trk_tb.sv

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# $(1) bench folder, $(2) plusargs of each run. A run passes when it exits
# cleanly, the bench's own verdict is BENCH PASS and the wrapper ends in
# COMPARE PASS. Each run's line in verdicts.txt says PASS, or FAIL with the
# first difference, the bench's failure, or the crash or time-out.
compare_runs = for run in $(2); do \
    log=$(1)/run.$$(echo $$run | sed 's/+verilator+rand+reset+2,+verilator+seed+/random/; s/+verilator+rand+reset+/start/; s/[^a-zA-Z0-9=]\+/_/g; s/^_//').log; \
    start=$$(date +%s); \
    timeout 300 $(1)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(COMPARE_PERIOD) > $$log 2>&1; status=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    verdict=$$(grep -v '^- \|^COMPARE\|^%' $$log | tail -n 1); \
    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && grep -q '^COMPARE PASS' $$log \
       && ! grep -q 'BENCH FAIL\|COMPARE FAIL' $$log; then \
      echo "$$run: PASS, $$(grep -o '[0-9]* core cycles' $$log), $$seconds s"; \
    elif grep -q '^COMPARE FAIL' $$log; then \
      echo "$$run: FAIL $$(grep -m1 '^COMPARE FAIL' $$log)"; \
    elif [ $$status -eq 124 ]; then \
      echo "$$run: FAIL timed out after 300 s"; \
    else \
      echo "$$run: FAIL exit $$status, $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $$log || tail -n 1 $$log)"; \
    fi; \
  done > $(1)/verdicts.txt

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------
check-compare: $(COMPARE_DIR)/gate_order/obj/bench $(COMPARE_DIR)/tile_locked/obj/bench \
               $(COMPARE_DIR)/tile_directed/obj/bench $(COMPARE_DIR)/top_locked/obj/bench \
               $(COMPARE_DIR)/top_directed/obj/bench
	@test -n "$(COMPARE_TILE_RUNS)" || { echo "signoff/tile.toml has no runs of trk_tile_tb"; false; }
	@test -n "$(COMPARE_TOP_RUNS)" || { echo "designs/top.json has no bench runs"; false; }
	@timeout 60 $(COMPARE_DIR)/gate_order/obj/bench > $(COMPARE_DIR)/gate_order/run.log 2>&1; \
	grep '^GATE ORDER' $(COMPARE_DIR)/gate_order/run.log; grep -q '^GATE ORDER PASS' $(COMPARE_DIR)/gate_order/run.log
	@$(call compare_runs,$(COMPARE_DIR)/tile_locked,$(call compare_started,$(COMPARE_TILE_RUNS)))
	@$(call compare_runs,$(COMPARE_DIR)/tile_directed,$(call compare_started,$(COMPARE_SEED_RUNS)))
	@$(call compare_runs,$(COMPARE_DIR)/top_locked,$(call compare_started,$(COMPARE_TOP_RUNS)))
	@$(call compare_runs,$(COMPARE_DIR)/top_directed,$(call compare_started,$(COMPARE_SEED_RUNS)))
	@status=0; \
	for bench in tile_locked tile_directed top_locked top_directed; do \
	  echo "$$bench:"; sed 's/^/  /' $(COMPARE_DIR)/$$bench/verdicts.txt; \
	  [ -s $(COMPARE_DIR)/$$bench/verdicts.txt ] || { echo "  no runs"; status=1; }; \
	  grep -qv ': PASS' $(COMPARE_DIR)/$$bench/verdicts.txt && status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "release 1.1 differs from release $(COMPARE_BASE) or a run failed"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------
# The first patch takes a clear out of a gate enable in a copy of the 1.1
# RTL. At each level some directed run must stop on a difference, and no run
# may fail otherwise. The kit's gate cell without its latch must fail the
# order case. The reset case closes the control registers' gate during the
# reset, and some random start of the locked top bench must stop on the
# register file.
check-compare-bad: $(COMPARE_DIR)/bad_tile/obj/bench $(COMPARE_DIR)/bad_top/obj/bench \
                   $(COMPARE_DIR)/reset_bad_top/obj/bench tb/compare/gate_order_tb.sv $(COMPARE_BUILD)
	@mkdir -p $(COMPARE_DIR)/gate_order_bad
	@awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(word 2,$(COMPARE_CELLS)) \
	  | sed 's/and (GCLK, delayed_CLK, int_fwire_int_GATE);/and (GCLK, delayed_CLK, int_fwire_test);/' \
	  > $(COMPARE_DIR)/gate_order_bad/sg13g2_slgcp_1.v
	@grep -q 'and (GCLK, delayed_CLK, int_fwire_test);' $(COMPARE_DIR)/gate_order_bad/sg13g2_slgcp_1.v \
	  || { echo "the gate cell edit found no AND of the latch in $(word 2,$(COMPARE_CELLS))"; false; }
	@scripts/compare_build.sh gate_order_tb $(COMPARE_DIR)/gate_order_bad $(word 1,$(COMPARE_CELLS)) \
	  $(COMPARE_DIR)/gate_order_bad/sg13g2_slgcp_1.v rtl/lib/clk_gate.sv rtl/lib/clk_mux.sv tb/compare/gate_order_tb.sv
	@timeout 60 $(COMPARE_DIR)/gate_order_bad/obj/bench > $(COMPARE_DIR)/gate_order_bad/run.log 2>&1; \
	if grep -q '^GATE ORDER FAIL .*mismatching cycles' $(COMPARE_DIR)/gate_order_bad/run.log; then \
	  grep -m1 '^GATE ORDER FAIL cycle' $(COMPARE_DIR)/gate_order_bad/run.log; \
	  echo "gate order case rejected the gate cell without its latch as expected"; \
	else \
	  cat $(COMPARE_DIR)/gate_order_bad/run.log; echo "gate order case passed the gate cell without its latch"; false; \
	fi
	@$(call compare_runs,$(COMPARE_DIR)/bad_tile,$(call compare_started,$(COMPARE_SEED_RUNS)))
	@$(call compare_runs,$(COMPARE_DIR)/bad_top,$(call compare_started,$(firstword $(COMPARE_SEED_RUNS))))
	@status=0; \
	for bench in bad_tile bad_top; do \
	  echo "$$bench:"; sed 's/^/  /' $(COMPARE_DIR)/$$bench/verdicts.txt; \
	  if grep -v ': PASS\|: FAIL COMPARE FAIL' $(COMPARE_DIR)/$$bench/verdicts.txt > /dev/null; then \
	    echo "$$bench: a run failed before any comparison"; status=1; \
	  elif ! grep -q ': FAIL COMPARE FAIL' $(COMPARE_DIR)/$$bench/verdicts.txt; then \
	    echo "$$bench: the comparison passed a bad case"; status=1; \
	  else \
	    grep -h '^COMPARE FAIL trk_[a-z]* ' $(COMPARE_DIR)/$$bench/run.*.log | head -n 3; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the comparison rejected $(COMPARE_BAD) at both levels as expected"; fi; \
	exit $$status
	@$(call compare_runs,$(COMPARE_DIR)/reset_bad_top,$(call compare_random,$(COMPARE_TOP_RUNS)))
	@echo "reset_bad_top:"; sed 's/^/  /' $(COMPARE_DIR)/reset_bad_top/verdicts.txt; \
	if grep -v ': PASS\|: FAIL COMPARE FAIL' $(COMPARE_DIR)/reset_bad_top/verdicts.txt > /dev/null; then \
	  echo "reset_bad_top: a run failed before any comparison"; false; \
	elif ! grep -q ': FAIL COMPARE FAIL trk_top u_reg_file' $(COMPARE_DIR)/reset_bad_top/verdicts.txt; then \
	  echo "reset_bad_top: no random start stopped on the register file"; false; \
	else \
	  echo "the comparison rejected $(COMPARE_RESET_BAD) as expected"; \
	fi
