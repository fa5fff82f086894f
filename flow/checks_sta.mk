# ===========================================================================
# checks_sta.mk: clock tree, hold-buffer and flat timing checks
# ===========================================================================

STA       := sta -no_splash -exit
CHECK_DIR := build/stacheck

# Final views of both levels. CORNER in a SPEF name stands for slow, typ or
# fast, and MODE in a report name for func or shift. An empty SPEF gives
# estimates from placement on a database and no parasitics on a netlist.
CHECK_TILE_DB      ?= build/tile/6_final.odb
CHECK_TOP_DB       ?= build/top/6_final.odb
CHECK_TILE_NETLIST ?= build/tile/6_final.v
CHECK_TOP_NETLIST  ?= build/top/6_final.v
CHECK_TILE_SPEF    ?= build/tile/6_final_CORNER.spef
CHECK_TOP_SPEF     ?= build/top/6_final_CORNER.spef
CHECK_TILE_REPORT  ?= build/tile/6_final_MODE.rpt
CHECK_TOP_REPORT   ?= build/top/6_final_MODE.rpt

CHECK_MODES   := func shift
CHECK_CORNERS := slow typ fast
CHECK_RUNS    := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

TILE_CLOCK_RUNS := $(addprefix check-clocks-tile-,$(CHECK_RUNS))
FLAT_CLOCK_RUNS := $(addprefix check-clocks-flat-,$(CHECK_RUNS))
FLAT_RUNS       := $(addprefix check-flat-,$(CHECK_RUNS))

.PHONY: check-clocks check-clocks-bad check-hold check-hold-bad check-flat check-flat-bad \
        $(TILE_CLOCK_RUNS) $(FLAT_CLOCK_RUNS) $(FLAT_RUNS)

# Mode and corner of a run, and a view named for them
run_mode   = $(word 1,$(subst -, ,$(1)))
run_corner = $(word 2,$(subst -, ,$(1)))
for_run    = $(subst MODE,$(call run_mode,$(2)),$(subst CORNER,$(call run_corner,$(2)),$(1)))

# One session into its log, showing its verdicts, or the tail of the log when
# it ends without any. The status is the session's own.
session = (mkdir -p $(CHECK_DIR); $(1) > $(2) 2>&1; status=$$?; \
          grep -E '^(PASS|FAIL|INFO)' $(2) || tail -n 20 $(2); exit $$status)

# A bad case passes only when the session fails on the verdict named
expect_fail = mkdir -p $(CHECK_DIR); \
  if $(1) > $(2) 2>&1; then \
    grep -E '^(PASS|FAIL)' $(2); echo "$(3) passed a bad case"; false; \
  elif grep -E '^FAIL ($(4))' $(2); then \
    echo "$(3) rejected the bad case as expected"; \
  else \
    tail -n 20 $(2); echo "$(3) failed without a verdict on $(4)"; false; \
  fi

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Each mode and corner is a session of its own, and make -j2 runs two at once
check-clocks: $(TILE_CLOCK_RUNS) $(FLAT_CLOCK_RUNS)

$(TILE_CLOCK_RUNS): check-clocks-tile-%:
	@$(call session,LEVEL=tile MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) \
	  DB=$(CHECK_TILE_DB) SPEF=$(call for_run,$(CHECK_TILE_SPEF),$*) \
	  $(OPENROAD) scripts/clock_trees.tcl,$(CHECK_DIR)/clocks_tile_$*.log)

$(FLAT_CLOCK_RUNS): check-clocks-flat-%:
	@$(call session,LEVEL=flat MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(call for_run,$(CHECK_TOP_SPEF),$*) TILE_SPEF=$(call for_run,$(CHECK_TILE_SPEF),$*) \
	  $(STA) scripts/clock_trees.tcl,$(CHECK_DIR)/clocks_flat_$*.log)

# The first bad case puts one leaf net of the tile's tree behind delay
# cells. Its new nets are not in the SPEF, so the session runs on estimates.
# The second clocks one top register late in the flat design. The third
# gives the tile's scan enable a scan clock period that it cannot meet.
check-clocks-bad:
	@$(call expect_fail,LEVEL=tile MODE=func CORNER=slow DB=$(CHECK_TILE_DB) SPEF= \
	  TREE_EDIT=tests/cases/clocks_bad/tree_edit.tcl $(OPENROAD) scripts/clock_trees.tcl,$(CHECK_DIR)/clocks_bad.log,clock_trees,skew|insertion)
	@$(call expect_fail,LEVEL=flat MODE=func CORNER=slow \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(subst CORNER,slow,$(CHECK_TOP_SPEF)) TILE_SPEF=$(subst CORNER,slow,$(CHECK_TILE_SPEF)) \
	  TREE_EDIT=tests/cases/clocks_bad/late_top_register.tcl $(STA) scripts/clock_trees.tcl,$(CHECK_DIR)/clocks_bad_top.log,clock_trees,top registers)
	@$(call expect_fail,LEVEL=tile MODE=shift CORNER=slow DB=$(CHECK_TILE_DB) SPEF=$(subst CORNER,slow,$(CHECK_TILE_SPEF)) \
	  TREE_EDIT=tests/cases/clocks_bad/short_scan_period.tcl $(OPENROAD) scripts/clock_trees.tcl,$(CHECK_DIR)/clocks_bad_scan.log,clock_trees,scan enable)

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
# The tile's session leaves its figures for the top's, which adds them once
# for every tile placed. Both sessions run whatever the first one finds.
check-hold:
	@rm -f $(CHECK_DIR)/hold_tile.txt; \
	$(call session,LEVEL=tile DB=$(CHECK_TILE_DB) SPEF=$(subst CORNER,fast,$(CHECK_TILE_SPEF)) \
	  TILE_SUMMARY=$(CHECK_DIR)/hold_tile.txt $(OPENROAD) scripts/hold_buffers.tcl,$(CHECK_DIR)/hold_tile.log); \
	tile=$$?; \
	$(call session,LEVEL=top DB=$(CHECK_TOP_DB) SPEF=$(subst CORNER,fast,$(CHECK_TOP_SPEF)) \
	  TILE_SUMMARY=$(CHECK_DIR)/hold_tile.txt $(OPENROAD) scripts/hold_buffers.tcl,$(CHECK_DIR)/hold_top.log); \
	top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

# The first bad case puts a delay cell named as the repair's in front of
# every flop of the tile, which takes about a tenth of its cell area. The
# second puts one on a clock gate's enable, which must be charged to the
# gate enables and so break a limit of none on them.
check-hold-bad:
	@$(call expect_fail,LEVEL=tile DB=$(CHECK_TILE_DB) SPEF= HOLD_EDIT=tests/cases/hold_bad/hold_edit.tcl \
	  TILE_SUMMARY=$(CHECK_DIR)/hold_bad.txt $(OPENROAD) scripts/hold_buffers.tcl,$(CHECK_DIR)/hold_bad.log,hold_buffers,hold area tile)
	@$(call expect_fail,LEVEL=tile DB=$(CHECK_TILE_DB) SPEF= HOLD_EDIT=tests/cases/hold_bad/gate_enable.tcl \
	  CAUSE_LIMITS='{clock-gate enable} 0' TILE_SUMMARY=$(CHECK_DIR)/hold_gate_bad.txt \
	  $(OPENROAD) scripts/hold_buffers.tcl,$(CHECK_DIR)/hold_gate_bad.log,hold_buffers,hold cause tile)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
check-flat: $(FLAT_RUNS)

$(FLAT_RUNS): check-flat-%:
	@$(call session,MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(call for_run,$(CHECK_TOP_SPEF),$*) TILE_SPEF=$(call for_run,$(CHECK_TILE_SPEF),$*) \
	  TOP_REPORT=$(call for_run,$(CHECK_TOP_REPORT),$*) TILE_REPORT=$(call for_run,$(CHECK_TILE_REPORT),$*) \
	  $(STA) scripts/flat_timing.tcl,$(CHECK_DIR)/flat_$*.log)

# The bad case delays the clock of one tile copy at its port, so the top's
# paths into that tile fail hold at the fast corner
check-flat-bad:
	@$(call expect_fail,MODE=func CORNER=fast \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(subst CORNER,fast,$(CHECK_TOP_SPEF)) TILE_SPEF=$(subst CORNER,fast,$(CHECK_TILE_SPEF)) \
	  TOP_REPORT= TILE_REPORT= FLAT_EDIT=tests/cases/flat_bad/clock_edit.tcl \
	  $(STA) scripts/flat_timing.tcl,$(CHECK_DIR)/flat_bad.log,flat_timing,hold)
