# ===========================================================================
# checks_antenna.mk: antenna ratios on the GDS, diodes by layer
# ===========================================================================

# The kit's antenna deck counts a diode or driver on any metal of its net,
# so it passes a gate whose metal rose above a driver that only a higher
# layer joins. This copy, made at run time, counts a diode only from the
# metal that joins it, and sees the metal and gates inside the macros.
ANTENNA_DIR     ?= build/antenna
ANTENNA_THREADS ?= 8
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TOP_tile = trk_tile
ANTENNA_TOP_top  = trk_top

.PHONY: check-antennas check-antennas-bad

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc flow/checks_antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@grep -q '"d" => diode, var =>' $@ || { echo "the kit's antenna deck changed: $@ counts no diode by layer"; rm -f $@; false; }

# Paths are absolute, since the deck writes its report beside its input
antenna_run = timeout 5400 klayout -b -r $(CURDIR)/$(ANTENNA_DIR)/strict.drc -rd input=$(CURDIR)/$(1) -rd topcell=$(2) \
              -rd report=$(CURDIR)/$(3).lyrdb -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1

check-antennas-tile check-antennas-top: check-antennas-%: build/%/6_final.gds $(ANTENNA_DIR)/strict.drc
	@rm -f $(ANTENNA_DIR)/$*.lyrdb
	@$(call antenna_run,$<,$(ANTENNA_TOP_$*),$(ANTENNA_DIR)/$*) || echo "klayout stopped, see $(ANTENNA_DIR)/$*.log"
	@python3 scripts/antenna_items.py $(ANTENNA_DIR)/$*.lyrdb $(ANTENNA_DIR)/$*.log

check-antennas:
	@failed=""; \
	for level in tile top; do $(MAKE) --no-print-directory check-antennas-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "antenna check failed:$$failed"; false; fi

# A gate under a Metal4 plate fails, and passes with a diode on Metal1
check-antennas-bad: $(ANTENNA_DIR)/strict.drc tests/cases/antenna/plate_gate.py
	@rm -rf $(ANTENNA_DIR)/cases && mkdir -p $(ANTENNA_DIR)/cases
	@klayout -b -r tests/cases/antenna/plate_gate.py -rd out=$(ANTENNA_DIR)/cases
	@$(call antenna_run,$(ANTENNA_DIR)/cases/plate_bare.gds,plate_bare,$(ANTENNA_DIR)/cases/plate_bare)
	@$(call antenna_run,$(ANTENNA_DIR)/cases/plate_diode.gds,plate_diode,$(ANTENNA_DIR)/cases/plate_diode)
	@python3 scripts/antenna_items.py $(ANTENNA_DIR)/cases/plate_bare.lyrdb $(ANTENNA_DIR)/cases/plate_bare.log --expect-fail
	@python3 scripts/antenna_items.py $(ANTENNA_DIR)/cases/plate_diode.lyrdb $(ANTENNA_DIR)/cases/plate_diode.log

# ---------------------------------------------------------------------------
# The top's antenna ECO
# ---------------------------------------------------------------------------
# The top's last ECO round is streamed to GDS and read by this deck, and
# the round 5_ant (flow/top/antenna_eco.tcl) gives the net of each gate
# over the limit a diode beside the gate, or beside the tile's pin for a
# gate inside a tile. The tile's list of the cells on its ports maps such a
# gate to its pin.
build/tile/port_gates.stamp: build/tile/6_final.odb flow/lib/port_gates.tcl FORCE
	@$(stamp)

build/tile/port_gates.txt: build/tile/port_gates.stamp
	$(call run,LEVEL=tile $(OPENROAD) flow/lib/port_gates.tcl,build/tile/port_gates.log)

build/top/5_eco3_def.stamp: build/top/5_eco3.odb flow/lib/write_def.tcl FORCE
	@$(stamp)

build/top/5_eco3.def: build/top/5_eco3_def.stamp
	$(call run,LEVEL=top STAGE=5_eco3 $(OPENROAD) flow/lib/write_def.tcl,build/top/5_eco3_def.log)

build/top/5_eco3_gds.stamp: build/top/5_eco3.def flow/lib/gds.py build/tile/6_final.gds build/tile/trk_tile.lef FORCE
	@$(stamp)

build/top/5_eco3.gds: build/top/5_eco3_gds.stamp
	$(call run,klayout -b -r flow/lib/gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd def_file=build/top/5_eco3.def -rd design=trk_top -rd gds_file=$@ \
	  -rd "lefs=$(KIT_LEFS) $(MACRO_LEFS_top)" \
	  -rd cell_gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd "macro_gds=$(wildcard $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_*_c2_bm_bist.gds) $(MACRO_GDS_top)",build/top/5_eco3_gds.log)

build/top/5_eco3_antenna.stamp: build/top/5_eco3.gds $(ANTENNA_DIR)/strict.drc scripts/antenna_items.py FORCE
	@$(stamp)

# The deck's gates as points; a deck that did not finish stops the flow
build/top/5_eco3_antenna.txt: build/top/5_eco3_antenna.stamp
	@rm -f build/top/5_eco3_antenna.lyrdb
	$(call antenna_run,build/top/5_eco3.gds,trk_top,build/top/5_eco3_antenna) || echo "klayout stopped, see build/top/5_eco3_antenna.log"
	python3 scripts/antenna_items.py build/top/5_eco3_antenna.lyrdb build/top/5_eco3_antenna.log --points $@
