# ===========================================================================
# handoff.mk: integration views of trk_top and trk_tile
# ===========================================================================

HANDOFF_DIR          ?= build/handoff
HANDOFF_CHECK_DIR    ?= $(HANDOFF_DIR)_check
HANDOFF_REPORT       ?= build/signoff/LEVEL/report.json
HANDOFF_TOLERANCE_NS ?= 0.001
HANDOFF_LIBRARIES    ?= signoff

HANDOFF_LEVELS  := tile top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_RUNS    := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS), \
                   $(HANDOFF_DIR)/gds/trk_$(level).gds $(HANDOFF_DIR)/lef/trk_$(level).lef $(HANDOFF_DIR)/verilog/trk_$(level).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/trk_$(level)_$(corner).lib $(HANDOFF_DIR)/spef/trk_$(level)_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/trk_$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff check-handoff check-handoff-bad $(addprefix check-handoff-,$(HANDOFF_RUNS))

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "%12d  %s\n", $$5, $$NF}'

# ---------------------------------------------------------------------------
# Signed-off databases
# ---------------------------------------------------------------------------
# The views come from the databases that sign-off judged, so they are never
# rebuilt from here. Their hash stands in for them as a prerequisite, which
# keeps make away from the stage rules, and a missing file fails the hash.
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS), \
                    build/$(level)/6_final.odb build/$(level)/6_final.v build/$(level)/6_final.gds \
                    $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/6_final_$(corner).spef)) \
                  build/tile/trk_tile.lef $(foreach corner,$(HANDOFF_CORNERS),build/tile/trk_tile_$(corner).lib) \
                  $(wildcard constraints/*.sdc) $(SETUP) flow/lib/handoff.tcl

$(HANDOFF_DIR)/inputs.stamp: FORCE
	@mkdir -p $(@D); set -o pipefail; sha256sum $(HANDOFF_INPUTS) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Copied views
# ---------------------------------------------------------------------------
# The top's GDS already holds the tile and SRAM layouts, which the GDS step
# merges in and checks for empty cells
handoff_copy = mkdir -p $(@D); cp $(1) $@

$(HANDOFF_DIR)/gds/trk_%.gds: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/$*/6_final.gds)

$(HANDOFF_DIR)/verilog/trk_%.v: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/$*/6_final.v)

$(HANDOFF_DIR)/spef/trk_tile_%.spef: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/tile/6_final_$*.spef)

$(HANDOFF_DIR)/spef/trk_top_%.spef: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/top/6_final_$*.spef)

$(HANDOFF_DIR)/lef/trk_tile.lef: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/tile/trk_tile.lef)

$(HANDOFF_DIR)/lib/trk_tile_%.lib: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_copy,build/tile/trk_tile_$*.lib)

# ---------------------------------------------------------------------------
# Written views
# ---------------------------------------------------------------------------
# One session for each level, mode and corner writes that SDC. The top's
# functional sessions also write its Liberty view of their corner, and the
# slow one its abstract.
$(HANDOFF_DIR)/sdc/trk_%.sdc: $(HANDOFF_DIR)/inputs.stamp
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call run,LEVEL=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) ROLE=$(word 3,$(subst _, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/lib/handoff.tcl,$(HANDOFF_DIR)/logs/$*.log)

$(HANDOFF_DIR)/lib/trk_top_%.lib: $(HANDOFF_DIR)/sdc/trk_top_func_%.sdc ;

$(HANDOFF_DIR)/lef/trk_top.lef: $(HANDOFF_DIR)/lib/trk_top_slow.lib ;

# ---------------------------------------------------------------------------
# Timing of the hand-off views
# ---------------------------------------------------------------------------
# A fresh timer reads only the hand-off netlist, SPEF and SDC, one corner a
# session, and must find the worst setup and hold of the sign-off report
# within the tolerance. The SDC takes each port budget from the register
# nearest the mean clock arrival, which need not be the register that
# sign-off picked, and that costs under 0.1 ps. 1 ps leaves room for it and
# stays far below any uncertainty, latency or budget that could be lost.
# HANDOFF_LIBRARIES=kit times with the PDK's own cell Liberty instead of the
# files that sign-off read.
handoff_level  = $(word 1,$(subst -, ,$(1)))
handoff_mode   = $(word 2,$(subst -, ,$(1)))
handoff_corner = $(word 3,$(subst -, ,$(1)))
handoff_check  = LEVEL=$(call handoff_level,$(1)) MODE=$(call handoff_mode,$(1)) ROLE=$(call handoff_corner,$(1)) \
                 HANDOFF_DIR=$(HANDOFF_DIR) REPORT=$(subst LEVEL,$(call handoff_level,$(1)),$(HANDOFF_REPORT)) \
                 TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) LIBRARIES=$(HANDOFF_LIBRARIES) $(STA) scripts/check_handoff.tcl

check-handoff: $(addprefix check-handoff-,$(HANDOFF_RUNS))

$(addprefix check-handoff-,$(HANDOFF_RUNS)): check-handoff-%: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR); \
	$(call handoff_check,$*) > $(HANDOFF_CHECK_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK_DIR)/$*.log || tail -n 20 $(HANDOFF_CHECK_DIR)/$*.log; exit $$status

# The bad case deletes the hold uncertainty of core_clk from the tile's
# functional SDC at the fast corner, so hold comes out 50 ps easier than
# signed off
HANDOFF_BAD_SDC := $(HANDOFF_CHECK_DIR)/handoff_bad.sdc

check-handoff-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR); \
	sed -f tests/cases/handoff_bad/edit.sed $(HANDOFF_DIR)/sdc/trk_tile_func_fast.sdc > $(HANDOFF_BAD_SDC); \
	if cmp -s $(HANDOFF_DIR)/sdc/trk_tile_func_fast.sdc $(HANDOFF_BAD_SDC); then \
	  echo "check-handoff-bad: the edit changed nothing in trk_tile_func_fast.sdc"; false; \
	elif SDC=$(HANDOFF_BAD_SDC) $(call handoff_check,tile-func-fast) > $(HANDOFF_CHECK_DIR)/handoff_bad.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK_DIR)/handoff_bad.log; echo "check_handoff passed a bad case"; false; \
	elif grep -E '^FAIL hold ' $(HANDOFF_CHECK_DIR)/handoff_bad.log; then \
	  echo "check_handoff rejected the bad case as expected"; \
	else \
	  tail -n 20 $(HANDOFF_CHECK_DIR)/handoff_bad.log; echo "check_handoff failed without a verdict on hold"; false; \
	fi
