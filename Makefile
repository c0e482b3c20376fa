# Opuwo-WDB build

BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

# Sources, package first
RTL_FILES := rtl/wdb_pkg.sv $(filter-out rtl/wdb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Slow corner libraries of the three flavors, SRAMs last
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

SYNTH_DIR := $(BUILD)/synth
CHAN_SDC_FILES := constraints/wdb_chan.func.sdc constraints/environment.sdc
TOP_SDC_FILES := constraints/opuwo_wdb.func.sdc constraints/opuwo_wdb.async.sdc constraints/environment.sdc

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include scripts/targets.mk
include scripts/flat_timing.mk
include model/model.mk
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include scripts/handoff.mk
include scripts/pictures.mk

.DEFAULT_GOAL := synth
.PHONY: synth synth-chan synth-top synth-flat counts equiv-chan equiv-chan-place bench early-chan early-top

# Synthesis of the partition, of the top around it, and of the whole for counting
synth: synth-chan synth-top
synth-chan: $(SYNTH_DIR)/wdb_chan/synth.v
synth-top: $(SYNTH_DIR)/opuwo_wdb/synth.v
synth-flat: $(SYNTH_DIR)/opuwo_wdb_flat/synth.v

# Each netlist is redone when the content of its inputs changes, not their dates
$(SYNTH_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/content_stamp.py $@ $(filter-out FORCE,$^)

$(SYNTH_DIR)/wdb_chan/inputs.sha: $(RTL_FILES) $(CHAN_SDC_FILES) tools/synth.tcl tools/tools.mk
$(SYNTH_DIR)/opuwo_wdb/inputs.sha: $(RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk
$(SYNTH_DIR)/opuwo_wdb_flat/inputs.sha: $(RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/wdb_chan/synth.v: $(SYNTH_DIR)/wdb_chan/inputs.sha
	$(call synthesize,wdb_chan,constraints/wdb_chan.func.sdc,$(SYNTH_DIR)/wdb_chan,,rst_n,0)

$(SYNTH_DIR)/opuwo_wdb/synth.v: $(SYNTH_DIR)/opuwo_wdb/inputs.sha
	$(call synthesize,opuwo_wdb,constraints/opuwo_wdb.func.sdc,$(SYNTH_DIR)/opuwo_wdb,wdb_chan,rst_n apb_presetn,0)

$(SYNTH_DIR)/opuwo_wdb_flat/synth.v: $(SYNTH_DIR)/opuwo_wdb_flat/inputs.sha
	$(call synthesize,opuwo_wdb,constraints/opuwo_wdb.func.sdc,$(SYNTH_DIR)/opuwo_wdb_flat,,rst_n apb_presetn,1)

# Cell counts in all and by unit
counts: runs/cell_counts.csv

runs/cell_counts.csv: scripts/cell_counts.py $(SYNTH_DIR)/wdb_chan/synth.v $(SYNTH_DIR)/opuwo_wdb/synth.v \
		$(SYNTH_DIR)/opuwo_wdb_flat/synth.v
	@python3 scripts/cell_counts.py --libs "$(SLOW_LIBS)" --output $@ --expand u_chan0 \
	    wdb_chan=$(SYNTH_DIR)/wdb_chan/synth.v opuwo_wdb=$(SYNTH_DIR)/opuwo_wdb/synth.v \
	    flat=$(SYNTH_DIR)/opuwo_wdb_flat/synth.v:units

# Placed cells by unit and role, from the final layouts and their netlists
# Nothing here is a prerequisite, so the target never starts synthesis or layout.
COUNTS_CHAN_DEF ?= $(CHAN_DIR)/6_final.def
COUNTS_TOP_DEF ?= $(TOP_DIR)/6_final.def
COUNTS_FLAT_NETLIST ?= $(SYNTH_DIR)/opuwo_wdb_flat/synth.v
.PHONY: counts-placed
counts-placed:
	@python3 scripts/cell_counts_placed.py --libs "$(SLOW_LIBS)" --output runs/cell_counts_placed.csv \
	    --layout wdb_chan $(COUNTS_CHAN_DEF) $(CHAN_NETLIST) --layout opuwo_wdb $(COUNTS_TOP_DEF) $(TOP_NETLIST) \
	    --compare $(COUNTS_FLAT_NETLIST)

# Equivalence of the partition's netlists with its RTL
equiv-chan: $(SYNTH_DIR)/wdb_chan/synth.v
	$(call prove_equal,wdb_chan,$(SYNTH_DIR)/wdb_chan,$(BUILD)/equiv/wdb_chan,clk,$<,)

equiv-chan-place: $(CHAN_DIR)/3_place.odb
	$(call prove_equal,wdb_chan,$(SYNTH_DIR)/wdb_chan,$(BUILD)/equiv/wdb_chan_place,clk,$(CHAN_DIR)/3_place.v,scan_out)

# Testbench and mutants on the RTL, as sign-off runs them
JOBS ?= 8
SIGNOFF_RUN = signoff run -j $(JOBS)

bench:
	$(SIGNOFF_RUN) signoff/wdb_chan.toml --only lock,design,bench --out $(BUILD)/bench/wdb_chan
	$(SIGNOFF_RUN) signoff/opuwo_wdb.toml --only lock,design,bench --out $(BUILD)/bench/opuwo_wdb

mutants:
	$(SIGNOFF_RUN) signoff/wdb_chan.toml --only mutants --out $(BUILD)/mutants/wdb_chan
	$(SIGNOFF_RUN) signoff/opuwo_wdb.toml --only mutants --out $(BUILD)/mutants/opuwo_wdb

coverage:
	$(SIGNOFF_RUN) signoff/wdb_chan.toml --only coverage --out $(BUILD)/coverage/wdb_chan
	$(SIGNOFF_RUN) signoff/opuwo_wdb.toml --only coverage --out $(BUILD)/coverage/opuwo_wdb

# Top-level feed points of the drop analysis, from the top's grid
.PHONY: power-sources
power-sources: $(TOP_DIR)/2_pdn.def
	$(PYTHON) scripts/power_sources.py --def $< --config signoff/opuwo_wdb.toml

# Constraints of each level against its limits
# The partition is judged once placed: its scan_out false path matches no path
# in the synthesized netlist, and only the placed design's open scan inputs show
# that the chains are still to come. The top is judged on its netlist.
early-chan: $(CHAN_DIR)/3_place.odb
	$(SIGNOFF_RUN) signoff/wdb_chan.toml --early $(CHAN_DIR)/3_place.def --out $(BUILD)/early/wdb_chan

early-top: $(SYNTH_DIR)/opuwo_wdb/synth.v
	$(SIGNOFF_RUN) signoff/opuwo_wdb.toml --early $< --out $(BUILD)/early/opuwo_wdb

# Debian packages that the checks use beyond the installed tools
# The protocol models need the model checker rumur, and the top's sign-off runs
# the message model for one planted fault. The planted faults are applied with
# patch, and the reference model's tests run with pytest. make signoff and make
# release install them first on a machine that lacks them.
PACKAGES := rumur patch python3-pytest
.PHONY: packages
packages:
	@missing=""; for package in $(PACKAGES); do \
	  dpkg -s $$package >/dev/null 2>&1 || missing="$$missing $$package"; \
	done; \
	if [ -z "$$missing" ]; then echo "packages: installed:$(foreach p,$(PACKAGES), $(p))"; exit 0; fi; \
	echo "packages: installing$$missing"; \
	export DEBIAN_FRONTEND=noninteractive; \
	apt-get install -y --no-install-recommends $$missing >/tmp/opuwo-packages.log 2>&1 || \
	{ apt-get update >>/tmp/opuwo-packages.log 2>&1 && \
	  apt-get install -y --no-install-recommends $$missing >>/tmp/opuwo-packages.log 2>&1; } || \
	{ tail -20 /tmp/opuwo-packages.log; echo "packages: could not install$$missing"; exit 1; }

# Sign-off from the committed files
# make signoff rebuilds both levels to GDS with their views, pictures and cell
# counts. It runs the whole sign-off of both levels one at a time, the
# partition first, and then the project's own checks. Every step runs, and the
# target fails if any of them fails or a verdict is not SIGNOFF PASS.
SIGNOFF_LEVELS = wdb_chan opuwo_wdb
.PHONY: signoff results signoff-all own-checks pin-order-check
signoff:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) packages || status=1; \
	$(MAKE) results || status=1; \
	$(MAKE) signoff-all || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status = 0 ]; then echo "signoff: both levels SIGNOFF PASS, own checks passed"; \
	else echo "signoff: FAIL, see the steps above"; fi; exit $$status

results:
	$(MAKE) synth counts
	$(MAKE) chan-gds chan-abstract
	$(MAKE) top-gds power-sources
	$(MAKE) doc-pictures routed-pictures counts-placed

# SIGNOFF_RECORD=1 renews runs/signoff.csv with the figures of these runs.
signoff-all:
	@mkdir -p $(BUILD)/signoff
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_RUN) $(if $(SIGNOFF_RECORD),--record) signoff/$$level.toml 2>&1 | tee $(BUILD)/signoff/$$level.log; \
	  tail -1 $(BUILD)/signoff/$$level.log | grep -q "^SIGNOFF PASS" || { echo "signoff: $$level is not signed off"; status=1; }; \
	done; exit $$status

# Release bars of both levels, after make signoff and make handoff
# Each level runs into a folder of its own, so that the sign-off reports of
# make signoff stay beside it. Nothing may be open at a release, and a release
# compares its figures with the committed record, so it writes none itself.
RELEASE_LEVELS ?= wdb_chan opuwo_wdb
.PHONY: release
release: packages
	@mkdir -p $(BUILD)/release
	@status=0; for level in $(RELEASE_LEVELS); do \
	  $(SIGNOFF_RUN) --release --out $(BUILD)/release/$$level \
	    signoff/$$level.toml 2>&1 | tee $(BUILD)/release/$$level.log; \
	  tail -1 $(BUILD)/release/$$level.log | grep -q "^SIGNOFF PASS" || { echo "release: $$level fails the release bars"; status=1; }; \
	done; exit $$status

# Own checks of what sign-off does not judge
own-checks:
	@status=0; for check in scan-shift-final xcheck flat-timing targets pin-order-check; do \
	  $(MAKE) $$check || { echo "own checks: $$check failed"; status=1; }; \
	done; exit $$status

# The committed pin order document must equal the one the final layouts give
pin-order-check:
	@mkdir -p $(TARGETS_DIR)
	$(TARGETS_CHECK) pin-order --def $(TARGETS_TOP_DEF) --partition-def $(TARGETS_CHAN_DEF) \
	  --output $(TARGETS_DIR)/pin_order.rst
	diff -u doc/pin_order.rst $(TARGETS_DIR)/pin_order.rst
	@echo "pin order: doc/pin_order.rst matches the final layouts"

# Reference model and unit testbenches
PYTEST ?= /usr/bin/python3 -m pytest

model-tests:
	$(PYTEST) -q tests/test_model.py tests/test_check_targets.py tests/test_cell_counts.py tests/test_handoff_pins.py \
	  tests/test_added_cells.py

unit:
	bash tests/unit/run.sh
	bash tests/unit/run_chan.sh
	bash tests/unit/run_top.sh

# Everything that continuous integration runs
.PHONY: ci model-tests unit mutants coverage
ci:
	$(MAKE) model-tests
	$(MAKE) unit
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) ci-place
	$(MAKE) equiv-chan-place
	$(MAKE) early-chan
	$(MAKE) early-top
	@echo "ci: every stage passed"
