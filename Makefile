# ===========================================================================
# Makefile: Braunite-TRK flow from RTL to GDS and sign-off
# ===========================================================================

SHELL    := bash
OPENROAD := openroad -no_splash -exit
YOSYS    := yosys -q

# Each level's synthesis reads the files that its flow setup lists: the
# tile's RTL leaves the top's out, so a change at the top rebuilds no tile
RTL_tile   := $(wildcard rtl/lib/*.sv rtl/tile/*.sv)
RTL_top    := $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)
RTL        := $(RTL_top)
SETUP      := flow/lib/kit.tcl flow/lib/setup.tcl
TILE_VIEWS := build/tile/trk_tile.lef $(foreach role,slow typ fast,build/tile/trk_tile_$(role).lib)

# Each step logs beside its database and shows the tail of the log on failure
run = $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the hash of its inputs, and the
# stamp is rewritten only when that hash changes.
stamp = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all synth unit-sizes place place-tile place-top views reports images ci-place early tile top \
        check-floorplan check-floorplan-bad check-exceptions check-exceptions-bad clean FORCE
.DELETE_ON_ERROR:

# Every stage's database is kept, so that a later stage restarts from it
.SECONDARY:

all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
build/%/1_synth.stamp: flow/synth.tcl flow/lib/kit.tcl flow/lib/clock_mux_map.v flow/%/setup.tcl FORCE
	@$(stamp)

build/tile/1_synth.stamp: $(RTL_tile)
build/top/1_synth.stamp: $(RTL_top)

build/%/1_synth.v: build/%/1_synth.stamp
	$(call run,LEVEL=$* $(YOSYS) -c flow/synth.tcl -l build/$*/1_synth.log,build/$*/1_synth.out)

synth: build/tile/1_synth.v build/top/1_synth.v

# Flops and cells by unit, for the specification's size tables
unit-sizes:
	LEVEL=tile $(YOSYS) -c scripts/unit_sizes.tcl
	LEVEL=top $(YOSYS) -c scripts/unit_sizes.tcl

# ---------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ---------------------------------------------------------------------------
build/%/2_floorplan.stamp: build/%/1_synth.v $(SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl \
                           flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl FORCE
	@$(stamp)

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/floorplan.tcl,build/$*/2_floorplan.log)

build/top/2_floorplan.stamp: $(TILE_VIEWS) flow/lib/layers.tcl flow/top/strips.tcl

# The tile's timing views reach the top's timed stages without changing
# its floorplan database, so those stages hash them as well
build/top/3_place.stamp build/top/5_cts.stamp build/top/5_route.stamp build/top/5_eco.stamp \
build/top/5_eco2.stamp: $(TILE_VIEWS)
build/top/3_place.stamp build/top/3_place_func.stamp build/top/3_place_shift.stamp: constraints/top_crossings.sdc
build/top/5_cts.stamp build/top/5_eco.stamp build/top/5_eco2.stamp: flow/top/branches.tcl
build/top/3_place.stamp: flow/top/place.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
build/%/3_place.stamp: build/%/2_floorplan.odb $(SETUP) flow/lib/place.tcl flow/lib/scan_enable.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/3_place.odb: build/%/3_place.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/place.tcl,build/$*/3_place.log)

build/%/3_place_func.stamp: build/%/3_place.odb flow/lib/report.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/3_place_func.rpt: build/%/3_place_func.stamp
	$(call run,LEVEL=$* STAGE=3_place MODE=func $(OPENROAD) flow/lib/report.tcl,$@)

build/%/3_place_shift.stamp: build/%/3_place.odb flow/lib/report.tcl constraints/%_shift.sdc FORCE
	@$(stamp)

build/%/3_place_shift.rpt: build/%/3_place_shift.stamp
	$(call run,LEVEL=$* STAGE=3_place MODE=shift $(OPENROAD) flow/lib/report.tcl,$@)

place-tile: build/tile/3_place_func.rpt build/tile/3_place_shift.rpt
place-top: build/top/3_place_func.rpt build/top/3_place_shift.rpt
place: place-tile place-top
reports: place
	@grep -h '^REPORT' build/*/3_place_*.rpt

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
build/%/4_scan.stamp: build/%/3_place.odb $(SETUP) flow/lib/scan_chains.tcl FORCE
	@$(stamp)

build/%/4_scan.odb: build/%/4_scan.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/scan_chains.tcl,build/$*/4_scan.log)

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------
build/%/5_cts.stamp: build/%/4_scan.odb $(SETUP) flow/lib/cts.tcl flow/lib/gate_trees.tcl flow/%/clock.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/5_cts.odb: build/%/5_cts.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/cts.tcl,build/$*/5_cts.log)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
build/%/5_route.stamp: build/%/5_cts.odb $(SETUP) flow/lib/route.tcl flow/lib/diodes.tcl flow/lib/layers.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/5_route.odb: build/%/5_route.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/route.tcl,build/$*/5_route.log)

# ---------------------------------------------------------------------------
# Extraction and timing repair on the routed database
# ---------------------------------------------------------------------------
build/%/5_route_extract.stamp: build/%/5_route.odb $(SETUP) flow/lib/extract.tcl FORCE
	@$(stamp)

# One target per recipe: make reran a rule with several targets even when
# its stamp had not changed
build/%/5_route_slow.spef: build/%/5_route_extract.stamp
	$(call run,LEVEL=$* STAGE=5_route $(OPENROAD) flow/lib/extract.tcl,build/$*/5_route_extract.log)

build/%/5_route_typ.spef build/%/5_route_fast.spef: build/%/5_route_slow.spef ;

build/%/5_eco.stamp: build/%/5_route.odb build/%/5_route_slow.spef build/%/5_route_fast.spef $(SETUP) \
                     flow/lib/eco.tcl flow/%/eco.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/5_eco.odb: build/%/5_eco.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/eco.tcl,build/$*/5_eco.log)

# A second round on the first one's extracted routes
build/%/5_eco_extract.stamp: build/%/5_eco.odb $(SETUP) flow/lib/extract.tcl FORCE
	@$(stamp)

build/%/5_eco_slow.spef: build/%/5_eco_extract.stamp
	$(call run,LEVEL=$* STAGE=5_eco $(OPENROAD) flow/lib/extract.tcl,build/$*/5_eco_extract.log)

build/%/5_eco_typ.spef build/%/5_eco_fast.spef: build/%/5_eco_slow.spef ;

build/%/5_eco2.stamp: build/%/5_eco.odb build/%/5_eco_slow.spef build/%/5_eco_fast.spef $(SETUP) \
                      flow/lib/eco.tcl flow/%/eco.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/5_eco2.odb: build/%/5_eco2.stamp
	$(call run,LEVEL=$* ECO_FROM=5_eco ECO_TO=5_eco2 $(OPENROAD) flow/lib/eco.tcl,build/$*/5_eco2.log)

# Each level's last round buffers the nets that the second round's routes
# took over or near a slew or capacitance limit, and repairs no setup
build/%/5_eco2_extract.stamp: build/%/5_eco2.odb $(SETUP) flow/lib/extract.tcl FORCE
	@$(stamp)

build/%/5_eco2_slow.spef: build/%/5_eco2_extract.stamp
	$(call run,LEVEL=$* STAGE=5_eco2 $(OPENROAD) flow/lib/extract.tcl,build/$*/5_eco2_extract.log)

build/%/5_eco2_typ.spef build/%/5_eco2_fast.spef: build/%/5_eco2_slow.spef ;

build/tile/5_eco3.stamp: build/tile/5_eco2.odb build/tile/5_eco2_slow.spef build/tile/5_eco2_fast.spef $(SETUP) \
                         flow/lib/eco.tcl flow/lib/eco_limits.tcl constraints/tile_func.sdc FORCE
	@$(stamp)

build/tile/5_eco3.odb: build/tile/5_eco3.stamp
	$(call run,LEVEL=tile ECO_FROM=5_eco2 ECO_TO=5_eco3 $(OPENROAD) flow/lib/eco_limits.tcl,build/tile/5_eco3.log)

# The top's last round also puts a delay cell before each endpoint still
# under its hold margin
build/top/5_eco3.stamp: build/top/5_eco2.odb build/top/5_eco2_slow.spef build/top/5_eco2_fast.spef $(SETUP) \
                        flow/lib/eco.tcl flow/top/eco_last.tcl constraints/top_func.sdc $(TILE_VIEWS) FORCE
	@$(stamp)

build/top/5_eco3.odb: build/top/5_eco3.stamp
	$(call run,LEVEL=top ECO_FROM=5_eco2 ECO_TO=5_eco3 $(OPENROAD) flow/top/eco_last.tcl,build/top/5_eco3.log)

# The top's antenna round gives diodes to the gates that the project's
# antenna deck flags on a GDS of the last round (flow/checks_antenna.mk)
build/top/5_ant.stamp: build/top/5_eco3.odb build/top/5_eco3_antenna.txt build/tile/port_gates.txt $(SETUP) \
                       flow/top/antenna_eco.tcl constraints/top_func.sdc $(TILE_VIEWS) FORCE
	@$(stamp)

build/top/5_ant.odb: build/top/5_ant.stamp
	$(call run,LEVEL=top ECO_FROM=5_eco3 ECO_TO=5_ant ANTENNA_POINTS=build/top/5_eco3_antenna.txt \
	  PORT_GATES=build/tile/port_gates.txt $(OPENROAD) flow/top/antenna_eco.tcl,build/top/5_ant.log)

# ---------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ---------------------------------------------------------------------------
# Each level finishes from its last ECO round
FINISH_FROM_tile := 5_eco3
FINISH_FROM_top  := 5_ant
build/%/6_final.stamp: build/%/5_eco2.odb $(SETUP) flow/lib/finish.tcl FORCE
	@$(stamp)

build/tile/6_final.stamp: build/tile/5_eco3.odb
build/top/6_final.stamp: build/top/5_ant.odb

build/%/6_final.odb: build/%/6_final.stamp
	$(call run,LEVEL=$* FINISH_FROM=$(FINISH_FROM_$*) $(OPENROAD) flow/lib/finish.tcl,build/$*/6_final.log)

build/%/6_final.def build/%/6_final.v: build/%/6_final.odb ;

build/%/6_final_extract.stamp: build/%/6_final.odb $(SETUP) flow/lib/extract.tcl FORCE
	@$(stamp)

build/%/6_final_slow.spef: build/%/6_final_extract.stamp
	$(call run,LEVEL=$* STAGE=6_final $(OPENROAD) flow/lib/extract.tcl,build/$*/6_final_extract.log)

build/%/6_final_typ.spef build/%/6_final_fast.spef: build/%/6_final_slow.spef ;

build/%/6_final_func.stamp: build/%/6_final.odb build/%/6_final_slow.spef flow/lib/timing.tcl constraints/%_func.sdc FORCE
	@$(stamp)

build/%/6_final_func.rpt: build/%/6_final_func.stamp
	$(call run,LEVEL=$* MODE=func $(OPENROAD) flow/lib/timing.tcl,$@)

build/%/6_final_shift.stamp: build/%/6_final.odb build/%/6_final_slow.spef flow/lib/timing.tcl constraints/%_shift.sdc FORCE
	@$(stamp)

build/%/6_final_shift.rpt: build/%/6_final_shift.stamp
	$(call run,LEVEL=$* MODE=shift $(OPENROAD) flow/lib/timing.tcl,$@)

build/top/6_final_func.stamp build/top/6_final_shift.stamp: constraints/top_crossings.sdc

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
DESIGN_tile := trk_tile
DESIGN_top  := trk_top

# A level streams in only the macros that its DEF places
MACRO_GDS      = $(wildcard $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_*_c2_bm_bist.gds) $(MACRO_GDS_$*)
MACRO_GDS_top  = build/tile/6_final.gds
MACRO_LEFS_top = build/tile/trk_tile.lef

build/%/6_final_gds.stamp: build/%/6_final.def flow/lib/gds.py FORCE
	@$(stamp)

build/top/6_final_gds.stamp: build/tile/6_final.gds build/tile/trk_tile.lef

build/%/6_final.gds: build/%/6_final_gds.stamp
	$(call run,klayout -b -r flow/lib/gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd def_file=build/$*/6_final.def -rd design=$(DESIGN_$*) -rd gds_file=$@ \
	  -rd "lefs=$(KIT_LEFS) $(MACRO_LEFS_$*)" \
	  -rd cell_gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd "macro_gds=$(MACRO_GDS)",build/$*/6_final_gds.log)

tile: build/tile/6_final.gds build/tile/6_final_func.rpt build/tile/6_final_shift.rpt views
top: build/top/6_final.gds build/top/6_final_func.rpt build/top/6_final_shift.rpt

# ---------------------------------------------------------------------------
# Tile views for the top
# ---------------------------------------------------------------------------
# The views come from the routed tile with its extracted parasitics. An
# earlier stage (VIEW_STAGE=3_place) gives estimated views for a top that
# starts before the tile is routed.
VIEW_STAGE ?= 6_final

build/tile/views.stamp: build/tile/$(VIEW_STAGE).odb $(if $(filter 6_final,$(VIEW_STAGE)),build/tile/6_final_slow.spef) flow/lib/views.tcl constraints/tile_func.sdc FORCE
	@$(stamp)

build/tile/trk_tile_%.lib: build/tile/views.stamp
	$(call run,LEVEL=tile STAGE=$(VIEW_STAGE) ROLE=$* $(OPENROAD) flow/lib/views.tcl,build/tile/views_$*.log)

build/tile/trk_tile.lef: build/tile/trk_tile_slow.lib

views: $(TILE_VIEWS)

# ---------------------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------------------
KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS  = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef)

build/%/3_place.def: build/%/3_place.odb flow/lib/write_def.tcl
	$(call run,LEVEL=$* STAGE=3_place $(OPENROAD) flow/lib/write_def.tcl,build/$*/write_def.log)

runs/%_place.png: build/%/3_place.def flow/lib/image.py
	klayout -b -r flow/lib/image.py -rd def_file=$< -rd "lefs=$(KIT_LEFS) $(wildcard build/tile/trk_tile.lef)" \
	  -rd layers= -rd png=$@ -rd width=800 -rd height=$(if $(filter top,$*),420,600)

# The routed picture adds the signal layers
runs/%_final.png: build/%/6_final.def flow/lib/image.py
	klayout -b -r flow/lib/image.py -rd def_file=$< -rd "lefs=$(KIT_LEFS) $(wildcard build/tile/trk_tile.lef)" \
	  -rd "layers=Metal2 Metal3 Metal4" -rd png=$@ -rd width=800 -rd height=$(if $(filter top,$*),420,600)

# The README's picture of the routed top shows the tiles, the SRAMs and the
# center column by their outlines and names
runs/top_plan.png: build/top/6_final.def flow/lib/plan_image.py
	klayout -b -r flow/lib/plan_image.py -rd def_file=$< -rd "lefs=$(KIT_LEFS) build/tile/trk_tile.lef" \
	  -rd png=$@ -rd width=800 -rd height=380

images: runs/tile_place.png runs/top_place.png runs/tile_final.png runs/top_final.png runs/top_plan.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The top's column density is held on its final database, or on the placed
# one when FLOORPLAN_FINAL_DB is empty
FLOORPLAN_FINAL_DB ?= build/top/6_final.odb

check-floorplan: build/tile/3_place.odb
	LEVEL=tile DB=build/tile/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f build/top/3_place.odb ]; then \
	  LEVEL=top DB=build/top/3_place.odb $(if $(FLOORPLAN_FINAL_DB),FINAL_DB=$(FLOORPLAN_FINAL_DB)) \
	    $(OPENROAD) scripts/check_floorplan.tcl; \
	fi

# Every rule named must fail in the log
expect_each_fail = for rule in $(2); do \
                     grep "^FAIL $$rule:" $(1) || { cat $(1); echo "check_floorplan passed the bad $$rule"; exit 1; }; \
                   done

# The tile's bad case moves its pins to the west edge and shortens their
# span. The top's cases run once the top is placed, as above: settings
# that the placed top does not meet, and a copy with a wider die and two
# SRAMs moved or turned.
check-floorplan-bad: build/tile/3_place.odb
	@LEVEL=tile DB=build/tile/3_place.odb SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/tile/check_floorplan_bad.log 2>&1; \
	$(call expect_each_fail,build/tile/check_floorplan_bad.log,pin_sides pin_span)
	@if [ ! -f build/top/3_place.odb ]; then echo "no placed top, so its bad cases were not run"; exit 0; fi; \
	LEVEL=top DB=build/top/3_place.odb SETTINGS=tests/cases/floorplan_bad_top/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/top/check_floorplan_bad.log 2>&1; \
	$(call expect_each_fail,build/top/check_floorplan_bad.log,macro_orientation sram_pairs strip_counts pin_regions); \
	DB=build/top/3_place.odb BAD_DB=build/top/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad_top/database.tcl > build/top/floorplan_bad.log 2>&1 || \
	  { tail -n 30 build/top/floorplan_bad.log; exit 1; }; \
	LEVEL=top DB=build/top/floorplan_bad.odb FINAL_DB=build/top/floorplan_bad.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/top/check_floorplan_bad_database.log 2>&1; \
	$(call expect_each_fail,build/top/check_floorplan_bad_database.log,sram_facing outline column_density tile_pins_facing)
	@echo "check_floorplan rejected the bad cases as expected"

# The crossings' hold exceptions in shift, on the top's scan flops
check-exceptions: build/top/2_floorplan.odb
	DB=$< $(OPENROAD) scripts/check_exceptions.tcl

# The bad case cuts the hold of a scan enable pin, so the check must fail
check-exceptions-bad: build/top/2_floorplan.odb
	@if DB=$< SDC=tests/cases/exceptions_bad/top_crossings.sdc \
	    $(OPENROAD) scripts/check_exceptions.tcl > build/top/check_exceptions_bad.log 2>&1; then \
	  cat build/top/check_exceptions_bad.log; echo "check_exceptions passed a bad case"; false; \
	else \
	  grep '^FAIL' build/top/check_exceptions_bad.log; echo "check_exceptions rejected the bad case as expected"; \
	fi

# CI stops at placement, so it runs with VIEW_STAGE=3_place
ci-place: place-tile views build/top/2_floorplan.odb

early: ci-place
	signoff run signoff/tile.toml --early build/tile/3_place.odb
	signoff run signoff/top.toml --early build/top/1_synth.v

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
include flow/checks_sim.mk
include flow/checks_sta.mk
include flow/checks_drift.mk
include flow/checks_faults.mk
include flow/checks_tile_ports.mk
include flow/handoff.mk
include flow/checks_compare.mk
include flow/supply.mk
include flow/checks_antenna.mk

# Both levels to GDS, the sign-off command on each, then the project's own
# checks and their bad cases. The tile's sign-off runs beside the top's
# build, as a job of the recipe's shell: under make -j2 the top's build
# waited for the tile's sign-off to end. The top's sign-off runs alone,
# since its DRC decks take about 38 GB of the machine's 47, and the kernel
# ended them, and the own checks, when they ran side by side. A level whose build fails
# stops the run before anything signs off or reads the databases that an
# earlier run left in build/. Past the builds, every step runs whatever an
# earlier one found, and the target fails when any of them failed.
# SIGNOFF_FLAGS takes --record. A run under the release bars compares its
# figures with the record and can't write it, so RELEASE=1 adds one after
# each level's first run and keeps that run's folder beside it.
SIGNOFF_FLAGS ?=
RELEASE       ?=
SIGNOFF_CORES ?= 6
OWN_CHECKS = check-scan check-reset-x check-clocks check-hold check-flat check-floorplan check-epoch-drift \
             check-tile-ports check-compare check-faults check-antennas \
             check-scan-bad check-reset-x-bad check-clocks-bad check-hold-bad check-flat-bad check-floorplan-bad \
             check-epoch-drift-bad check-tile-ports-bad check-compare-bad check-faults-bad check-antennas-bad supply-sources-bad

.PHONY: signoff signoff-tile signoff-top own-checks release
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory tile || { echo "make signoff stopped: the tile build failed"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-tile & tile_signoff=$$!; \
	$(MAKE) --no-print-directory top; top_status=$$?; \
	wait $$tile_signoff || failed="$$failed signoff-tile"; \
	if [ $$top_status -ne 0 ]; then echo "make signoff stopped: the top build failed"; exit 1; fi; \
	$(MAKE) --no-print-directory supply-sources || failed="$$failed supply-sources"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; false; fi

own-checks:
	@failed=""; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; false; fi

# The sign-off command's own Verilator builds run make, which must not
# join a job server of this make, so it runs without MAKEFLAGS
signoff-tile signoff-top: signoff-%:
	env -u MAKEFLAGS -u MFLAGS signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
ifneq ($(RELEASE),)
	rm -rf build/signoff/$*_first && cp -a build/signoff/$* build/signoff/$*_first
	env -u MAKEFLAGS -u MFLAGS signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --release
endif

# Release from a clean checkout: both levels recorded and then judged under
# the release bars, the own checks, the hand-off views and their retiming
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record RELEASE=1
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-bad

clean:
	rm -rf build/tile build/top
