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
