# Floorplan and placement stages
#
# The including Makefile defines PNR and PNR_FLAGS for the place-and-route tool
# and runs make from the repository root.

BUILD ?= build
FLOW_THREADS ?= 2
PYTHON ?= python3
LAYOUT_VIEWER ?= openroad
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

FLOW_COMMON = flow/common.tcl
FLOW_HOOKS ?= $(wildcard tools/pnr_checks.tcl)

# Channel partition
CHAN_DIR = $(BUILD)/flow/wdb_chan
CHAN_NETLIST ?= $(BUILD)/synth/wdb_chan/synth.v
CHAN_SDC ?= constraints/wdb_chan.func.sdc
CHAN_SETUP = $(FLOW_COMMON) $(FLOW_HOOKS) flow/wdb_chan/setup.tcl
CHAN_ENV = FLOW_RESULTS=$(CHAN_DIR) FLOW_NETLIST=$(CHAN_NETLIST) FLOW_SDC=$(CHAN_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOOKS=$(FLOW_HOOKS)

# Top level
TOP_DIR = $(BUILD)/flow/opuwo_wdb
TOP_NETLIST ?= $(BUILD)/synth/opuwo_wdb/synth.v
TOP_SDC ?= constraints/opuwo_wdb.func.sdc
TOP_SETUP = $(FLOW_COMMON) $(FLOW_HOOKS) flow/opuwo_wdb/setup.tcl
TOP_ENV = FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOOKS=$(FLOW_HOOKS) FLOW_PARTITION=$(CHAN_DIR)

.PHONY: chan-floorplan chan-pdn chan-place chan-cts chan-place-check chan-abstract chan-pictures \
	top-floorplan top-pdn top-place top-place-check top-pictures

# Run one stage and keep its log
# The stage's old database is removed first, so that a run that stops early
# never leaves a stale one for the next stage.
# $(1) environment, $(2) script, $(3) log
define run_stage
	@mkdir -p $(dir $(3))
	@rm -f $(filter %.odb,$@) $(patsubst %.odb,%.def,$(filter %.odb,$@))
	@echo "flow: $(2)"
	env $(1) $(PNR) $(PNR_FLAGS) -exit $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@grep -h "^floorplan:\|^scan \|^constraints:\|^macros:\|^supplies:\|^timing setup:\|^worst slack\|^abstract:\|saved \|^routability:" $(3) || true
endef

chan-floorplan: $(CHAN_DIR)/1_floorplan.odb
chan-pdn: $(CHAN_DIR)/2_pdn.odb
chan-place: $(CHAN_DIR)/3_place.odb
chan-cts: $(CHAN_DIR)/4_cts.odb

$(CHAN_DIR)/1_floorplan.odb: flow/wdb_chan/floorplan.tcl scripts/scan_swap.tcl $(CHAN_SETUP) $(CHAN_NETLIST) $(CHAN_SDC)
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/floorplan.tcl,$(CHAN_DIR)/1_floorplan.log)

$(CHAN_DIR)/2_pdn.odb: flow/wdb_chan/pdn.tcl $(CHAN_DIR)/1_floorplan.odb $(CHAN_SETUP)
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/pdn.tcl,$(CHAN_DIR)/2_pdn.log)

$(CHAN_DIR)/3_place.odb: flow/wdb_chan/place.tcl scripts/scan_stitch.tcl $(CHAN_DIR)/2_pdn.odb $(CHAN_SETUP) $(CHAN_SDC)
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/place.tcl,$(CHAN_DIR)/3_place.log)

$(CHAN_DIR)/4_cts.odb: flow/wdb_chan/cts.tcl $(CHAN_DIR)/3_place.odb $(CHAN_SETUP) $(CHAN_SDC)
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/cts.tcl,$(CHAN_DIR)/4_cts.log)

# Hold the placed partition to the floorplan and scan targets
chan-place-check: $(CHAN_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(CHAN_DIR)/3_place.def \
	  --start-def $(CHAN_DIR)/1_floorplan.def --settings flow/wdb_chan/setup.tcl --scan

# CI stage: the partition from its netlist through placement on four threads
# Each stage stops on its own checks (constraints read without warnings, legal
# macros, connected supplies, every endpoint timed). The placed DEF is the one
# that the early sign-off run reads.
.PHONY: ci-place
ci-place: FLOW_THREADS = 4
ci-place: chan-place-check
	@echo "ci-place: $(CHAN_DIR)/3_place.def passed"

# Abstract and timing views for the top
chan-abstract: $(CHAN_DIR)/wdb_chan.lef

# Each corner's timing view is written in a session of its own.
$(CHAN_DIR)/wdb_chan.lef: flow/wdb_chan/abstract.tcl $(CHAN_DIR)/4_cts.odb $(CHAN_SETUP) $(CHAN_SDC)
	$(call run_stage,$(CHAN_ENV) FLOW_CORNER=fast,flow/wdb_chan/abstract.tcl,$(CHAN_DIR)/abstract_fast.log)
	$(call run_stage,$(CHAN_ENV) FLOW_CORNER=slow,flow/wdb_chan/abstract.tcl,$(CHAN_DIR)/abstract_slow.log)

# Every stage writes its DEF beside its database, and both are kept
$(CHAN_DIR)/%.def: $(CHAN_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;
.PRECIOUS: $(CHAN_DIR)/%.def $(TOP_DIR)/%.def

# Draw each saved stage
LAYOUT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

$(BUILD)/flow/%.png: $(BUILD)/flow/%.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEFS="$(LAYOUT_LEFS) $(EXTRA_LEFS)" \
	  LAYOUT_HIDDEN_LAYERS="$(HIDDEN_LAYERS)" \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/layout_png.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	@$(PYTHON) -c "import os, sys; size = os.path.getsize('$@'); print('picture: $@ %d kB' % (size // 1024)); \
	  sys.exit(size > $(PICTURE_LIMIT))"

# The top hides the partitions' own layers and M7 and M8, so that the
# partitions, the spine and the M9 straps stay readable.
PICTURE_LIMIT = 300000
HIDDEN_LAYERS = M1 M2 M3 M4
$(TOP_DIR)/%.png: EXTRA_LEFS = $(abspath $(CHAN_DIR)/wdb_chan.lef)
$(TOP_DIR)/%.png: HIDDEN_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8

chan-pictures: $(CHAN_DIR)/1_floorplan.png $(CHAN_DIR)/2_pdn.png $(CHAN_DIR)/3_place.png

# Top level on the partition's abstract
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_floorplan.odb: flow/opuwo_wdb/floorplan.tcl scripts/scan_swap.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) \
		$(CHAN_DIR)/wdb_chan.lef
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_pdn.odb: flow/opuwo_wdb/pdn.tcl $(TOP_DIR)/1_floorplan.odb $(TOP_SETUP)
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/pdn.tcl,$(TOP_DIR)/2_pdn.log)

$(TOP_DIR)/3_place.odb: flow/opuwo_wdb/place.tcl scripts/scan_stitch.tcl $(TOP_DIR)/2_pdn.odb $(TOP_SETUP) $(TOP_SDC)
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/place.tcl,$(TOP_DIR)/3_place.log)

top-place-check: $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP_DIR)/3_place.def \
	  --settings flow/opuwo_wdb/setup.tcl --abstract $(CHAN_DIR)/wdb_chan.lef --top --scan

top-pictures: $(TOP_DIR)/1_floorplan.png $(TOP_DIR)/2_pdn.png $(TOP_DIR)/3_place.png

# Copy the placed layouts of both levels into the documents
.PHONY: doc-pictures
doc-pictures: doc/floorplan_wdb_chan.png doc/floorplan_opuwo_wdb.png

doc/floorplan_%.png: $(BUILD)/flow/%/3_place.png
	cp $< $@
