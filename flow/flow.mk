# Layout stages of both levels
#
# The including Makefile defines PNR and PNR_FLAGS for the place-and-route tool,
# CHAN_SDC_FILES and TOP_SDC_FILES, and runs make from the repository root.

BUILD ?= build
FLOW_THREADS ?= 2
PYTHON ?= python3
LAYOUT_VIEWER ?= openroad
GDS_WRITER ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_LEF = $(PLATFORM_DIR)/lef

FLOW_COMMON = flow/common.tcl
FLOW_HOOKS ?= $(wildcard tools/pnr_checks.tcl)

# Content stamps
# A stage depends on the stamp of its input files, which is rewritten only when
# their names or contents change. A new date alone, as from a checkout or an
# editor that saves without a change, then redoes nothing. Each stamp lists its
# inputs as prerequisites, so that make still builds a missing one first.
CONTENT_STAMP = $(PYTHON) scripts/content_stamp.py

$(BUILD)/flow/%.sha: FORCE
	@$(CONTENT_STAMP) $@ $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:

# Channel partition
CHAN_DIR = $(BUILD)/flow/wdb_chan
CHAN_NETLIST ?= $(BUILD)/synth/wdb_chan/synth.v
CHAN_SDC ?= constraints/wdb_chan.func.sdc
CHAN_SDC_FILES ?= $(CHAN_SDC) constraints/environment.sdc
CHAN_SETUP = $(FLOW_COMMON) $(FLOW_HOOKS) flow/wdb_chan/setup.tcl
CHAN_ENV = FLOW_RESULTS=$(CHAN_DIR) FLOW_NETLIST=$(CHAN_NETLIST) FLOW_SDC=$(CHAN_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOOKS=$(FLOW_HOOKS)

# Stage whose layout gives the partition's abstract and timing views
# 6_final is the default. 4_cts lets the top start before the partition is
# routed, but its clock latency differs from the routed partition's.
CHAN_VIEW_STAGE ?= 6_final

# Top level
TOP_DIR = $(BUILD)/flow/opuwo_wdb
TOP_NETLIST ?= $(BUILD)/synth/opuwo_wdb/synth.v
TOP_SDC ?= constraints/opuwo_wdb.func.sdc
TOP_SDC_FILES ?= $(TOP_SDC) constraints/opuwo_wdb.async.sdc constraints/environment.sdc
TOP_SETUP = $(FLOW_COMMON) $(FLOW_HOOKS) flow/opuwo_wdb/setup.tcl
TOP_ENV = FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOOKS=$(FLOW_HOOKS) FLOW_PARTITION=$(CHAN_DIR)
CHAN_VIEWS = $(CHAN_DIR)/wdb_chan.lef $(foreach corner,slow typical fast,$(CHAN_DIR)/wdb_chan_$(corner).lib)

.PHONY: chan-floorplan chan-pdn chan-place chan-cts chan-grt chan-route chan-eco chan-final chan-gds chan-place-check \
	chan-abstract chan-pictures chan-route-check top-floorplan top-pdn top-place top-cts top-grt top-route \
	top-final top-gds top-place-check top-route-check top-pictures

# Run one stage and keep its log
# The stage's old database is removed first, so that a run that stops early
# never leaves a stale one for the next stage.
# $(1) environment, $(2) script, $(3) log
define run_stage
	@mkdir -p $(dir $(3))
	@rm -f $(filter %.odb,$@) $(patsubst %.odb,%.def,$(filter %.odb,$@))
	@echo "flow: $(2)"
	env $(1) $(PNR) $(PNR_FLAGS) -exit $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@grep -h "^floorplan:\|^scan \|^constraints:\|^macros:\|^supplies:\|^timing setup:\|^worst slack\|^tns\|^abstract:\|saved \|^routability:\|^clock \|^route:\|^eco:\|^hold pads:\|^final:" $(3) || true
endef

# Merge the cells' layouts into a routed DEF
# $(1) DEF, $(2) GDS, $(3) extra LEF, $(4) extra GDS, $(5) log
define write_gds
	$(GDS_WRITER) -zz -rd def_path=$(1) -rd gds_path=$(2) -rd platform=$(PLATFORM_DIR) \
	  -rd extra_lefs="$(3)" -rd extra_gds="$(4)" -rd allow_empty="fakeregfile_.*" \
	  -r flow/def_to_gds.py > $(5) 2>&1 || (tail -20 $(5); exit 1)
	@grep -h "^gds:" $(5)
endef

chan-floorplan: $(CHAN_DIR)/1_floorplan.odb
chan-pdn: $(CHAN_DIR)/2_pdn.odb
chan-place: $(CHAN_DIR)/3_place.odb
chan-cts: $(CHAN_DIR)/4_cts.odb
chan-grt: $(CHAN_DIR)/5_1_grt.odb
chan-route: $(CHAN_DIR)/5_2_route.odb
chan-eco: $(CHAN_DIR)/5_3_eco.odb
chan-final: $(CHAN_DIR)/6_final.odb
chan-gds: $(CHAN_DIR)/6_final.gds

# Inputs of each partition stage
$(CHAN_DIR)/inputs/floorplan.sha: flow/wdb_chan/floorplan.tcl scripts/scan_swap.tcl $(CHAN_SETUP) $(CHAN_NETLIST) \
	$(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/pdn.sha: flow/wdb_chan/pdn.tcl $(CHAN_SETUP)
$(CHAN_DIR)/inputs/place.sha: flow/wdb_chan/place.tcl scripts/scan_stitch.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/cts.sha: flow/wdb_chan/cts.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/grt.sha: flow/wdb_chan/grt.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/route.sha: flow/wdb_chan/route.tcl $(CHAN_SETUP)
$(CHAN_DIR)/inputs/eco.sha: flow/wdb_chan/eco.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/final.sha: flow/wdb_chan/final.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)
$(CHAN_DIR)/inputs/gds.sha: flow/def_to_gds.py
$(CHAN_DIR)/inputs/abstract.sha: flow/wdb_chan/abstract.tcl $(CHAN_SETUP) $(CHAN_SDC_FILES)

$(CHAN_DIR)/1_floorplan.odb: $(CHAN_DIR)/inputs/floorplan.sha
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/floorplan.tcl,$(CHAN_DIR)/1_floorplan.log)

$(CHAN_DIR)/2_pdn.odb: $(CHAN_DIR)/inputs/pdn.sha $(CHAN_DIR)/1_floorplan.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/pdn.tcl,$(CHAN_DIR)/2_pdn.log)

$(CHAN_DIR)/3_place.odb: $(CHAN_DIR)/inputs/place.sha $(CHAN_DIR)/2_pdn.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/place.tcl,$(CHAN_DIR)/3_place.log)

$(CHAN_DIR)/4_cts.odb: $(CHAN_DIR)/inputs/cts.sha $(CHAN_DIR)/3_place.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/cts.tcl,$(CHAN_DIR)/4_cts.log)

$(CHAN_DIR)/5_1_grt.odb: $(CHAN_DIR)/inputs/grt.sha $(CHAN_DIR)/4_cts.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/grt.tcl,$(CHAN_DIR)/5_1_grt.log)

$(CHAN_DIR)/5_2_route.odb: $(CHAN_DIR)/inputs/route.sha $(CHAN_DIR)/5_1_grt.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/route.tcl,$(CHAN_DIR)/5_2_route.log)

$(CHAN_DIR)/5_3_eco.odb: $(CHAN_DIR)/inputs/eco.sha $(CHAN_DIR)/5_2_route.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/eco.tcl,$(CHAN_DIR)/5_3_eco.log)

$(CHAN_DIR)/6_final.odb: $(CHAN_DIR)/inputs/final.sha $(CHAN_DIR)/5_3_eco.odb
	$(call run_stage,$(CHAN_ENV),flow/wdb_chan/final.tcl,$(CHAN_DIR)/6_final.log)

$(CHAN_DIR)/6_final.gds: $(CHAN_DIR)/inputs/gds.sha $(CHAN_DIR)/6_final.odb
	$(call write_gds,$(CHAN_DIR)/6_final.def,$@,,,$(CHAN_DIR)/6_final_gds.log)

# Hold the placed partition to the floorplan and scan targets
chan-place-check: $(CHAN_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(CHAN_DIR)/3_place.def \
	  --start-def $(CHAN_DIR)/1_floorplan.def --settings flow/wdb_chan/setup.tcl --scan

# Hold the routed partition to its layers and the free M6 bands
chan-route-check: $(CHAN_DIR)/6_final.odb
	$(PYTHON) scripts/check_floorplan.py --def $(CHAN_DIR)/6_final.def \
	  --start-def $(CHAN_DIR)/1_floorplan.def --settings flow/wdb_chan/setup.tcl --scan --routed

# CI stage: the partition from its netlist through placement on four threads
# Each stage stops on its own checks (constraints read without warnings, legal
# macros, connected supplies, every endpoint timed). The placed DEF is the one
# that the early sign-off run reads.
.PHONY: ci-place
ci-place: FLOW_THREADS = 4
ci-place: chan-place-check
	@echo "ci-place: $(CHAN_DIR)/3_place.def passed"

# Abstract and timing views for the top
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output delays.
chan-abstract: $(CHAN_VIEWS)

$(CHAN_DIR)/wdb_chan_%.lib: $(CHAN_DIR)/inputs/abstract.sha $(CHAN_DIR)/$(CHAN_VIEW_STAGE).odb
	$(call run_stage,$(CHAN_ENV) FLOW_CORNER=$* FLOW_VIEW_STAGE=$(CHAN_VIEW_STAGE),flow/wdb_chan/abstract.tcl,\
	  $(CHAN_DIR)/abstract_$*.log)

$(CHAN_DIR)/wdb_chan.lef: $(CHAN_DIR)/wdb_chan_slow.lib ;
$(CHAN_DIR)/wdb_chan_%.clock: $(CHAN_DIR)/wdb_chan_%.lib ;

# Every stage writes its DEF beside its database, and both are kept
$(CHAN_DIR)/%.def: $(CHAN_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;
.PRECIOUS: $(CHAN_DIR)/%.def $(TOP_DIR)/%.def $(BUILD)/flow/%.sha

# Draw each saved stage
LAYOUT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

$(BUILD)/flow/%.png: $(BUILD)/flow/%.def scripts/layout_png.tcl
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
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# Inputs of each top stage
$(TOP_DIR)/inputs/floorplan.sha: flow/opuwo_wdb/floorplan.tcl scripts/scan_swap.tcl $(TOP_SETUP) $(TOP_NETLIST) \
	$(TOP_SDC_FILES) $(CHAN_VIEWS)
$(TOP_DIR)/inputs/pdn.sha: flow/opuwo_wdb/pdn.tcl $(TOP_SETUP)
$(TOP_DIR)/inputs/place.sha: flow/opuwo_wdb/place.tcl scripts/scan_stitch.tcl $(TOP_SETUP) $(TOP_SDC_FILES)
$(TOP_DIR)/inputs/cts.sha: flow/opuwo_wdb/cts.tcl $(TOP_SETUP) $(TOP_SDC_FILES) \
	$(foreach corner,slow fast,$(CHAN_DIR)/wdb_chan_$(corner).clock)
$(TOP_DIR)/inputs/grt.sha: flow/opuwo_wdb/grt.tcl $(TOP_SETUP) $(TOP_SDC_FILES)
$(TOP_DIR)/inputs/route.sha: flow/opuwo_wdb/route.tcl $(TOP_SETUP)
$(TOP_DIR)/inputs/final.sha: flow/opuwo_wdb/final.tcl $(TOP_SETUP) $(TOP_SDC_FILES)
$(TOP_DIR)/inputs/gds.sha: flow/def_to_gds.py $(CHAN_DIR)/6_final.gds

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/inputs/floorplan.sha
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/inputs/pdn.sha $(TOP_DIR)/1_floorplan.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/pdn.tcl,$(TOP_DIR)/2_pdn.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/inputs/place.sha $(TOP_DIR)/2_pdn.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/inputs/cts.sha $(TOP_DIR)/3_place.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/cts.tcl,$(TOP_DIR)/4_cts.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/inputs/grt.sha $(TOP_DIR)/4_cts.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/grt.tcl,$(TOP_DIR)/5_1_grt.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/inputs/route.sha $(TOP_DIR)/5_1_grt.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/route.tcl,$(TOP_DIR)/5_2_route.log)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/inputs/final.sha $(TOP_DIR)/5_2_route.odb
	$(call run_stage,$(TOP_ENV),flow/opuwo_wdb/final.tcl,$(TOP_DIR)/6_final.log)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/inputs/gds.sha $(TOP_DIR)/6_final.odb
	$(call write_gds,$(TOP_DIR)/6_final.def,$@,$(abspath $(CHAN_DIR)/wdb_chan.lef),\
	  $(abspath $(CHAN_DIR)/6_final.gds),$(TOP_DIR)/6_final_gds.log)

top-place-check: $(TOP_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP_DIR)/3_place.def \
	  --settings flow/opuwo_wdb/setup.tcl --abstract $(CHAN_DIR)/wdb_chan.lef --top --scan

top-route-check: $(TOP_DIR)/6_final.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP_DIR)/6_final.def \
	  --settings flow/opuwo_wdb/setup.tcl --abstract $(CHAN_DIR)/wdb_chan.lef --top --scan --routed

top-pictures: $(TOP_DIR)/1_floorplan.png $(TOP_DIR)/2_pdn.png $(TOP_DIR)/3_place.png

# Copy the placed layouts of both levels into the documents
.PHONY: doc-pictures
doc-pictures: doc/floorplan_wdb_chan.png doc/floorplan_opuwo_wdb.png

doc/floorplan_%.png: $(BUILD)/flow/%/3_place.png
	cp $< $@
