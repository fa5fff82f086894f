# ===========================================================================
# Makefile: Braunite-TRK flow from RTL to placement
# ===========================================================================

SHELL    := bash
OPENROAD := openroad -no_splash -exit
YOSYS    := yosys -q

RTL        := $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)
SETUP      := flow/lib/kit.tcl flow/lib/setup.tcl
TILE_VIEWS := build/tile/trk_tile.lef $(foreach role,slow typ fast,build/tile/trk_tile_$(role).lib)

# Each step logs beside its database and shows the tail of the log on failure
run = $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }

.PHONY: all synth place place-tile place-top views reports images ci-place early \
        check-floorplan check-floorplan-bad clean
.DELETE_ON_ERROR:

# Every stage's database is kept, so that a later stage restarts from it
.SECONDARY:

all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
build/%/1_synth.v: $(RTL) flow/synth.tcl flow/lib/kit.tcl flow/lib/clock_mux_map.v flow/%/setup.tcl
	@mkdir -p build/$*
	$(call run,LEVEL=$* $(YOSYS) -c flow/synth.tcl -l build/$*/1_synth.log,build/$*/1_synth.out)

synth: build/tile/1_synth.v build/top/1_synth.v

# ---------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ---------------------------------------------------------------------------
build/%/2_floorplan.odb: build/%/1_synth.v $(SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl \
                         flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/floorplan.tcl,build/$*/2_floorplan.log)

build/top/2_floorplan.odb: $(TILE_VIEWS)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
build/%/3_place.odb: build/%/2_floorplan.odb $(SETUP) flow/lib/place.tcl constraints/%_func.sdc
	$(call run,LEVEL=$* $(OPENROAD) flow/lib/place.tcl,build/$*/3_place.log)

build/%/3_place_func.rpt: build/%/3_place.odb flow/lib/report.tcl constraints/%_func.sdc
	$(call run,LEVEL=$* STAGE=3_place MODE=func $(OPENROAD) flow/lib/report.tcl,$@)

build/%/3_place_shift.rpt: build/%/3_place.odb flow/lib/report.tcl constraints/%_shift.sdc
	$(call run,LEVEL=$* STAGE=3_place MODE=shift $(OPENROAD) flow/lib/report.tcl,$@)

place-tile: build/tile/3_place_func.rpt build/tile/3_place_shift.rpt
place-top: build/top/3_place_func.rpt build/top/3_place_shift.rpt
place: place-tile place-top
reports: place
	@grep -h '^REPORT' build/*/3_place_*.rpt

# ---------------------------------------------------------------------------
# Tile views for the top
# ---------------------------------------------------------------------------
build/tile/trk_tile_%.lib: build/tile/3_place.odb flow/lib/views.tcl constraints/tile_func.sdc
	$(call run,LEVEL=tile STAGE=3_place ROLE=$* $(OPENROAD) flow/lib/views.tcl,build/tile/views_$*.log)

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
	  -rd png=$@ -rd width=800 -rd height=$(if $(filter top,$*),420,600)

images: runs/tile_place.png runs/top_place.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check-floorplan: build/tile/3_place.odb
	LEVEL=tile DB=build/tile/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f build/top/3_place.odb ]; then \
	  LEVEL=top DB=build/top/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	fi

# The bad case moves the tile's pins to the west edge, so the check must fail
check-floorplan-bad: build/tile/3_place.odb
	@if LEVEL=tile DB=build/tile/3_place.odb SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/tile/check_floorplan_bad.log 2>&1; then \
	  cat build/tile/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; false; \
	else \
	  grep '^FAIL' build/tile/check_floorplan_bad.log; echo "check_floorplan rejected the bad case as expected"; \
	fi

ci-place: place-tile views build/top/1_synth.v

early: ci-place
	signoff run signoff/tile.toml --early build/tile/3_place.odb
	signoff run signoff/top.toml --early build/top/1_synth.v

clean:
	rm -rf build/tile build/top
