# ===========================================================================
# supply.mk: supply feed points of the top's IR-drop check
# ===========================================================================

SUPPLY_DB      ?= build/top/6_final.odb
SUPPLY_SOURCES ?= signoff/top_sources.toml
SUPPLY_BAD_DIR ?= build/supply_bad

.PHONY: supply-sources supply-sources-bad

# The database is read as it stands and is not a prerequisite, so that this
# target never starts a rebuild of the top
supply-sources:
	SUPPLY_DB=$(SUPPLY_DB) SUPPLY_SOURCES=$(SUPPLY_SOURCES) $(OPENROAD) -no_init flow/lib/supply_sources.tcl

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------
# Damaged copies of the database: one VDD strap cut back 10 um from its west
# end, and every VSS strap removed
define supply_cut_strap
read_db $(SUPPLY_DB)
set block [ord::get_db_block]
set dbu   [$$block getDbUnitsPerMicron]
set cut   0
foreach swire [[$$block findNet VDD] getSWires] {
  foreach box [$$swire getWires] {
    if {$$cut || [$$box isVia] || [[$$box getTechLayer] getName] ne "TopMetal2"} {
      continue
    }
    set layer  [$$box getTechLayer]
    set bounds [list [expr {[$$box xMin] + 10 * $$dbu}] [$$box yMin] [$$box xMax] [$$box yMax]]
    odb::dbSBox_destroy $$box
    odb::dbSBox_create $$swire $$layer {*}$$bounds STRIPE
    set cut 1
  }
}
write_db $(SUPPLY_BAD_DIR)/cut_strap.odb
endef

define supply_no_straps
read_db $(SUPPLY_DB)
set block [ord::get_db_block]
foreach swire [[$$block findNet VSS] getSWires] {
  foreach box [$$swire getWires] {
    if {![$$box isVia] && [[$$box getTechLayer] getName] eq "TopMetal2"} {
      odb::dbSBox_destroy $$box
    }
  }
}
write_db $(SUPPLY_BAD_DIR)/no_straps.odb
endef

export supply_cut_strap supply_no_straps

# A case passes only when the generator stops with its message and writes no
# file. $(1) database, $(2) case, $(3) message.
supply_expect_fail = rm -f $(SUPPLY_BAD_DIR)/$(2).toml; \
  if SUPPLY_DB=$(1) SUPPLY_SOURCES=$(SUPPLY_BAD_DIR)/$(2).toml $(OPENROAD) -no_init flow/lib/supply_sources.tcl \
       > $(SUPPLY_BAD_DIR)/$(2).log 2>&1; then \
    echo "$(2): supply_sources passed a bad case"; false; \
  elif ! grep -q '$(3)' $(SUPPLY_BAD_DIR)/$(2).log; then \
    tail -n 20 $(SUPPLY_BAD_DIR)/$(2).log; echo "$(2): supply_sources failed without '$(3)'"; false; \
  elif [ -e $(SUPPLY_BAD_DIR)/$(2).toml ]; then \
    echo "$(2): supply_sources failed but wrote $(SUPPLY_BAD_DIR)/$(2).toml"; false; \
  else \
    echo "$(2): rejected as expected, $$(grep -o '$(3).*' $(SUPPLY_BAD_DIR)/$(2).log | head -n 1)"; \
  fi

supply-sources-bad:
	@mkdir -p $(SUPPLY_BAD_DIR)
	@printf '%s\n' "$$supply_cut_strap" > $(SUPPLY_BAD_DIR)/cut_strap.tcl
	@printf '%s\n' "$$supply_no_straps" > $(SUPPLY_BAD_DIR)/no_straps.tcl
	@$(call run,$(OPENROAD) -no_init $(SUPPLY_BAD_DIR)/cut_strap.tcl,$(SUPPLY_BAD_DIR)/cut_strap_edit.log)
	@$(call run,$(OPENROAD) -no_init $(SUPPLY_BAD_DIR)/no_straps.tcl,$(SUPPLY_BAD_DIR)/no_straps_edit.log)
	@status=0; \
	{ $(call supply_expect_fail,$(SUPPLY_BAD_DIR)/cut_strap.odb,cut_strap,no wire at the west end); } || status=1; \
	{ $(call supply_expect_fail,$(SUPPLY_BAD_DIR)/no_straps.odb,no_straps,has no TopMetal2 straps); } || status=1; \
	{ $(call supply_expect_fail,$(SUPPLY_BAD_DIR)/missing.odb,missing_database,no database at); } || status=1; \
	exit $$status
