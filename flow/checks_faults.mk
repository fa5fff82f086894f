# ===========================================================================
# checks_faults.mk: directed runs of mended RTL faults
# ===========================================================================

FAULTS_DIR  ?= build/faults
FAULT_RUNS  ?= e5_late e5_window_1ms e5_half_close e5_phase_sweep tile_answer core_reset_read absent_band_lock e1_reset_half job_overrun
FAULT_RTL    = $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)

FAULT_JOBS  ?= 4
fault_build = timeout 1200 verilator --binary --timing -j $(FAULT_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
              --top-module $(1)_tb --Mdir $(2) -o $(1)_tb -Itb/faults tb/faults/$(1)_tb.sv $(3) $(DRIFT_SRAMS) $(DRIFT_CELLS)

.PHONY: check-faults check-faults-bad

# ---------------------------------------------------------------------------
# Benches on the RTL and on the RTL with the mend taken out
# ---------------------------------------------------------------------------
$(FAULTS_DIR)/%/obj/sim: tb/faults/%_tb.sv tb/faults/fault_harness.svh $(FAULT_RTL)
	@mkdir -p $(@D)
	$(call run,$(call fault_build,$*,$(@D),$(FAULT_RTL)),$(FAULTS_DIR)/$*/build.log)
	ln -sf $*_tb $@

# The bad copy is the RTL with the run's patch applied, which restores the fault
$(FAULTS_DIR)/%/bad/obj/sim: tb/faults/%_tb.sv tb/faults/fault_harness.svh tests/cases/faults/%.patch $(FAULT_RTL)
	@rm -rf $(FAULTS_DIR)/$*/bad/rtl && mkdir -p $(FAULTS_DIR)/$*/bad/rtl $(@D)
	cp -r rtl/lib rtl/tile rtl/top $(FAULTS_DIR)/$*/bad/rtl/
	patch -s -d $(FAULTS_DIR)/$*/bad -p1 < tests/cases/faults/$*.patch
	$(call run,$(call fault_build,$*,$(@D),$(FAULTS_DIR)/$*/bad/rtl/*/*.sv),$(FAULTS_DIR)/$*/bad/build.log)
	ln -sf $*_tb $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A run passes when its last line, before the simulator's own summary lines
# ("- "), is BENCH PASS and no line reports a failure
check-fault-%: $(FAULTS_DIR)/%/obj/sim
	@timeout 1200 $< > $(FAULTS_DIR)/$*/run.log 2>&1; \
	grep '^FIGURE\|^BENCH' $(FAULTS_DIR)/$*/run.log; \
	if [ "$$(grep -v '^- ' $(FAULTS_DIR)/$*/run.log | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(FAULTS_DIR)/$*/run.log; then \
	  echo "fault run $* failed, see $(FAULTS_DIR)/$*/run.log"; false; \
	fi

check-fault-%-bad: $(FAULTS_DIR)/%/bad/obj/sim
	@timeout 1200 $< > $(FAULTS_DIR)/$*/bad/run.log 2>&1; \
	grep -m3 '^BENCH FAIL' $(FAULTS_DIR)/$*/bad/run.log; \
	if [ "$$(grep -v '^- ' $(FAULTS_DIR)/$*/bad/run.log | tail -n 1)" = "BENCH PASS" ] || ! grep -q '^BENCH FAIL' $(FAULTS_DIR)/$*/bad/run.log; then \
	  echo "fault run $* passed the RTL without its mend"; false; \
	fi

check-faults:
	@failed=""; \
	for run in $(FAULT_RUNS); do $(MAKE) --no-print-directory check-fault-$$run || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "fault runs failed:$$failed"; false; fi

check-faults-bad:
	@failed=""; \
	for run in $(FAULT_RUNS); do $(MAKE) --no-print-directory check-fault-$$run-bad || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "fault runs passed a bad case:$$failed"; false; fi
