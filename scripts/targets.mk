# Layout targets and pin order
#
# Included after flow/flow.mk, which names the layout folders.

TARGETS_DIR ?= $(BUILD)/targets
TARGETS_CHECK = $(PYTHON) scripts/check_targets.py
TARGETS_CHAN_DEF ?= $(CHAN_DIR)/6_final.def
TARGETS_CHAN_START_DEF ?= $(CHAN_DIR)/1_floorplan.def
TARGETS_CHAN_PLACE_DEF ?= $(CHAN_DIR)/3_place.def
TARGETS_ABSTRACT ?= $(CHAN_DIR)/wdb_chan.lef

TARGETS_TOP_DEF ?= $(TOP_DIR)/6_final.def

.PHONY: targets pin-order

# Check one level and keep its output
# $(1) level, $(2) arguments
define check_targets
	@mkdir -p $(TARGETS_DIR)
	@($(TARGETS_CHECK) $(2); echo $$? > $(TARGETS_DIR)/$(1).status) 2>&1 | tee $(TARGETS_DIR)/$(1).log
endef

# Both levels on their final layouts, and the recovery targets of both
# Neither target depends on the layouts, so that a check never starts the
# flow. A missing layout fails the check instead.
targets:
	$(call check_targets,wdb_chan,partition --def $(TARGETS_CHAN_DEF) --start-def $(TARGETS_CHAN_START_DEF) \
	  --place-def $(TARGETS_CHAN_PLACE_DEF) --settings flow/wdb_chan/setup.tcl --lef-dir $(PLATFORM_LEF))
	$(call check_targets,opuwo_wdb,top --def $(TARGETS_TOP_DEF) --partition-def $(TARGETS_CHAN_DEF) \
	  --partition-settings flow/wdb_chan/setup.tcl --abstract $(TARGETS_ABSTRACT))
	$(call check_targets,recovery,recovery --def $(TARGETS_TOP_DEF) --partition-def $(TARGETS_CHAN_DEF) \
	  --pending signoff/pending)
	@status=0; for level in wdb_chan opuwo_wdb recovery; do \
	  test "$$(cat $(TARGETS_DIR)/$$level.status)" = 0 || { echo "targets: $$level failed"; status=1; }; \
	done; exit $$status

# Pin order document from the final layouts of both levels
pin-order:
	$(TARGETS_CHECK) pin-order --def $(TARGETS_TOP_DEF) --partition-def $(TARGETS_CHAN_DEF) --output doc/pin_order.rst
