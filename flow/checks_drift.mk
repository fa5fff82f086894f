# ===========================================================================
# checks_drift.mk: 1 ms integrations across many code epochs
# ===========================================================================

DRIFT_DIR    ?= build/epoch_drift
DRIFT_CASE    = $(DRIFT_DIR)/epoch_drift
DRIFT_BAD     = tests/cases/epoch_drift_bad/misplace_epoch.sed
DRIFT_RTL     = $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)
DRIFT_SRAMS   = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
DRIFT_CELLS   = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

# The bad run stops after this many epochs, past several sign changes
DRIFT_BAD_EPOCHS ?= 12

# The model is built at -O2, which runs the full case in about two thirds
# of the time of the default -Os
drift_build = timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
              -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
              --top-module epoch_drift_tb --Mdir $(1) -o epoch_drift_tb tb/drift/epoch_drift_tb.sv $(2) $(DRIFT_SRAMS) \
              $(DRIFT_CELLS)

.PHONY: check-epoch-drift check-epoch-drift-bad

# ---------------------------------------------------------------------------
# Case and benches
# ---------------------------------------------------------------------------
# The streams take about 65 MB, so the case is generated here and not kept
# in tests/cases
$(DRIFT_CASE)/dumps.hex: model/gen_cases.py model/trk_model.py
	@mkdir -p $(DRIFT_DIR)
	$(call run,python3 model/gen_cases.py epoch_drift --out $(DRIFT_DIR),$(DRIFT_DIR)/gen_cases.log)
	@cat $(DRIFT_DIR)/gen_cases.log

$(DRIFT_DIR)/obj/epoch_drift_tb: tb/drift/epoch_drift_tb.sv $(DRIFT_RTL)
	@mkdir -p $(DRIFT_DIR)
	$(call run,$(call drift_build,$(DRIFT_DIR)/obj,$(DRIFT_RTL)),$(DRIFT_DIR)/build.log)

$(DRIFT_DIR)/bad/rtl/chan_band.sv: rtl/tile/chan_band.sv $(DRIFT_BAD)
	@mkdir -p $(@D)
	sed -f $(DRIFT_BAD) $< > $@
	@if cmp -s $< $@; then echo "$(DRIFT_BAD) changed nothing in $<"; rm -f $@; false; fi

$(DRIFT_DIR)/bad/obj/epoch_drift_tb: tb/drift/epoch_drift_tb.sv $(DRIFT_RTL) $(DRIFT_DIR)/bad/rtl/chan_band.sv
	$(call run,$(call drift_build,$(DRIFT_DIR)/bad/obj,$(filter-out rtl/tile/chan_band.sv,$(DRIFT_RTL)) \
	  $(DRIFT_DIR)/bad/rtl/chan_band.sv),$(DRIFT_DIR)/bad/build.log)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
check-epoch-drift: $(DRIFT_DIR)/obj/epoch_drift_tb $(DRIFT_CASE)/dumps.hex
	@timeout 3600 stdbuf -oL $< +case=$(DRIFT_CASE)/ > $(DRIFT_DIR)/run.log 2>&1; \
	grep '^FIGURE\|^satellite\|^BENCH\|matched' $(DRIFT_DIR)/run.log; \
	if [ "$$(grep -v '^- ' $(DRIFT_DIR)/run.log | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(DRIFT_DIR)/run.log; then \
	  echo "epoch drift run failed, see $(DRIFT_DIR)/run.log"; false; \
	fi

# The bad RTL must fail on prompt power, which the good RTL holds
check-epoch-drift-bad: $(DRIFT_DIR)/bad/obj/epoch_drift_tb $(DRIFT_CASE)/dumps.hex
	@timeout 3600 stdbuf -oL $< +case=$(DRIFT_CASE)/ +epochs=$(DRIFT_BAD_EPOCHS) > $(DRIFT_DIR)/bad/run.log 2>&1; \
	if [ "$$(grep -v '^- ' $(DRIFT_DIR)/bad/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "epoch drift run passed a bad case"; false; \
	elif grep -q '^BENCH FAIL epoch_drift: prompt power' $(DRIFT_DIR)/bad/run.log; then \
	  grep -m3 '^BENCH FAIL epoch_drift: prompt power' $(DRIFT_DIR)/bad/run.log; \
	  grep '^FIGURE epoch_drift_power' $(DRIFT_DIR)/bad/run.log; \
	  echo "epoch drift run rejected the bad case as expected"; \
	else \
	  tail -n 20 $(DRIFT_DIR)/bad/run.log; echo "epoch drift run failed before it judged prompt power"; false; \
	fi
