# ===========================================================================
# checks_sim.mk: scan shift and reset simulations of the netlists
# ===========================================================================

# Netlists under test, by level. The top's run also takes the tile's.
SIM_NETLIST_tile ?= build/tile/6_final.v
SIM_NETLIST_top  ?= build/top/6_final.v
SCAN_BAD_DB      ?= build/tile/6_final.odb

# Both levels unless LEVEL names one
SIM_LEVELS = $(or $(LEVEL),tile top)
SIM_INPUTS = $(SIM_NETLIST_tile) $(if $(filter top,$(SIM_LEVELS)),$(SIM_NETLIST_top))
sim_netlists = $(SIM_NETLIST_$(1)) $(if $(filter top,$(1)),$(SIM_NETLIST_tile))

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# ---------------------------------------------------------------------------
# Netlists of earlier stages
# ---------------------------------------------------------------------------
# For runs ahead of the final netlist, for example
# make check-scan LEVEL=tile SIM_NETLIST_tile=build/simcheck/tile/4_scan.v
build/simcheck/tile/%.v: build/tile/%.odb scripts/write_sim_netlist.tcl
	@mkdir -p $(@D)
	$(call run,DB=$< NETLIST=$@ $(OPENROAD) scripts/write_sim_netlist.tcl,$(@:.v=.log))

build/simcheck/top/%.v: build/top/%.odb scripts/write_sim_netlist.tcl
	@mkdir -p $(@D)
	$(call run,DB=$< NETLIST=$@ $(OPENROAD) scripts/write_sim_netlist.tcl,$(@:.v=.log))

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
check-scan: $(SIM_INPUTS) tb/netlist/scan_shift_tb.sv scripts/scan_shift.sh
	$(foreach level,$(SIM_LEVELS),scripts/scan_shift.sh $(level) $(call sim_netlists,$(level)) &&) true

# The bad case leaves one flop out of a tile chain, so the check must fail
# on that chain's length
check-scan-bad: $(SCAN_BAD_DB) tests/cases/scan_bad/skip_flop.tcl tb/netlist/scan_shift_tb.sv scripts/scan_shift.sh
	@mkdir -p build/simcheck/scan_bad
	$(call run,DB=$(SCAN_BAD_DB) EDIT=tests/cases/scan_bad/skip_flop.tcl NETLIST=build/simcheck/scan_bad/trk_tile.v \
	  $(OPENROAD) scripts/write_sim_netlist.tcl,build/simcheck/scan_bad/netlist.log)
	@if SIM_DIR=build/simcheck/scan_bad scripts/scan_shift.sh tile build/simcheck/scan_bad/trk_tile.v \
	    > build/simcheck/scan_bad/check.log 2>&1; then \
	  cat build/simcheck/scan_bad/check.log; echo "scan_shift passed a bad case"; false; \
	elif grep -q '^CHAIN.*FAIL' build/simcheck/scan_bad/check.log; then \
	  grep -m1 '^Skipped' build/simcheck/scan_bad/netlist.log; \
	  grep '^CHAIN.*FAIL\|^SCAN FAIL' build/simcheck/scan_bad/check.log | sort -u; \
	  echo "scan_shift rejected the bad case as expected"; \
	else \
	  cat build/simcheck/scan_bad/check.log; echo "scan_shift failed before it checked the chains"; false; \
	fi

# ---------------------------------------------------------------------------
# Unknown values after reset
# ---------------------------------------------------------------------------
check-reset-x: $(SIM_INPUTS) tb/netlist/reset_x_tb.sv scripts/reset_x.sh
	$(foreach level,$(SIM_LEVELS),scripts/reset_x.sh $(level) $(call sim_netlists,$(level)) &&) true

# The bad case ties the reset of the tile's pmt_valid flop inactive, so the
# check must find pmt_valid unknown
check-reset-x-bad: $(SIM_NETLIST_tile) tests/cases/reset_x_bad/tie_reset.sed tb/netlist/reset_x_tb.sv scripts/reset_x.sh
	@mkdir -p build/simcheck/reset_x_bad
	sed -f tests/cases/reset_x_bad/tie_reset.sed $(SIM_NETLIST_tile) > build/simcheck/reset_x_bad/trk_tile.v
	@if cmp -s $(SIM_NETLIST_tile) build/simcheck/reset_x_bad/trk_tile.v; then \
	  echo "tie_reset.sed found no pmt_valid flop in $(SIM_NETLIST_tile)"; false; \
	fi
	@if SIM_DIR=build/simcheck/reset_x_bad scripts/reset_x.sh tile build/simcheck/reset_x_bad/trk_tile.v \
	    > build/simcheck/reset_x_bad/check.log 2>&1; then \
	  cat build/simcheck/reset_x_bad/check.log; echo "reset_x passed a bad case"; false; \
	elif grep -q '^UNKNOWN.* pmt_valid ' build/simcheck/reset_x_bad/check.log; then \
	  grep -m3 '^UNKNOWN' build/simcheck/reset_x_bad/check.log; \
	  grep '^RESET_X' build/simcheck/reset_x_bad/check.log; \
	  echo "reset_x rejected the bad case as expected"; \
	else \
	  cat build/simcheck/reset_x_bad/check.log; echo "reset_x failed before it found pmt_valid unknown"; false; \
	fi
