# Hand-off views of both levels for chip integration

# The views are built from the final layouts. The scan chains are stitched in
# placement, so their stitch log is that stage's.
HANDOFF_RELEASE ?= 1.5
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHAN_DIR ?= $(BUILD)/flow/wdb_chan
HANDOFF_TOP_DIR ?= $(BUILD)/flow/opuwo_wdb
HANDOFF_TOP_GDS ?= $(BUILD)/flow/opuwo_wdb/6_final.gds
HANDOFF_CHAN_STITCH_LOG ?= $(BUILD)/flow/wdb_chan/3_place.log
HANDOFF_TOP_STITCH_LOG ?= $(BUILD)/flow/opuwo_wdb/3_place.log
TIMER ?= sta

HANDOFF_CHAN = $(HANDOFF_DIR)/wdb_chan
HANDOFF_TOP = $(HANDOFF_DIR)/opuwo_wdb
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Files of each folder
CHAN_HANDOFF_FILES = wdb_chan.gds wdb_chan.lef wdb_chan.v scan_chains.csv sdc_check.txt \
	$(foreach mode,$(HANDOFF_MODES),wdb_chan.$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),wdb_chan_$(corner).lib wdb_chan_$(corner).spef)
TOP_HANDOFF_FILES = opuwo_wdb.gds opuwo_wdb.lef opuwo_wdb.v wdb_chan.v scan_chains.csv sdc_check.txt \
	$(foreach mode,$(HANDOFF_MODES),opuwo_wdb.$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),opuwo_wdb_$(corner).lib opuwo_wdb_$(corner).spef)

# Keep the sessions' figures, which only pattern rules name
HANDOFF_SESSION_FILES = $(foreach design,wdb_chan opuwo_wdb,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach kind,slow_fast typical flow_timing handoff_timing,$(HANDOFF_LOGS)/$(design).$(mode).$(kind))))
.SECONDARY: $(HANDOFF_SESSION_FILES)

.PHONY: handoff handoff-chan handoff-top
handoff: handoff-chan handoff-top

handoff-chan: $(HANDOFF_CHAN)/MANIFEST
handoff-top: $(HANDOFF_TOP)/MANIFEST

# Run the layout tool on a hand-off script and keep its log
# $(1) environment, $(2) script, $(3) log
define handoff_session
	@mkdir -p $(dir $(3)) $(@D)
	@echo "handoff: $(2) for $@"
	@env $(1) FLOW_THREADS=$(FLOW_THREADS) $(PNR) $(PNR_FLAGS) -exit $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); rm -f $@; exit 1; }
	@grep -h "^clock: \|^views: \|^timing: " $(3) || true
endef

# Environment of each level's sessions
# The top reads the partition's views from the partition's hand-off folder.
CHAN_HANDOFF_ENV = HANDOFF_DESIGN=wdb_chan FLOW_RESULTS=$(HANDOFF_CHAN_DIR)
TOP_HANDOFF_ENV = HANDOFF_DESIGN=opuwo_wdb FLOW_RESULTS=$(HANDOFF_TOP_DIR) FLOW_PARTITION=$(HANDOFF_CHAN)
CHAN_HANDOFF_VIEWS = $(HANDOFF_CHAN)/wdb_chan.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAN)/wdb_chan_$(corner).lib)

# Copy the flow's layouts and views
HANDOFF_COPY = @mkdir -p $(@D) && cp $< $@ && echo "handoff: copied $< to $@"

$(HANDOFF_CHAN)/wdb_chan.gds: $(HANDOFF_CHAN_DIR)/6_final.gds
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/opuwo_wdb.gds: $(HANDOFF_TOP_GDS)
	$(HANDOFF_COPY)

$(HANDOFF_CHAN)/wdb_chan.lef: $(HANDOFF_CHAN_DIR)/wdb_chan.lef
	$(HANDOFF_COPY)

$(HANDOFF_CHAN)/wdb_chan_%.lib: $(HANDOFF_CHAN_DIR)/wdb_chan_%.lib
	$(HANDOFF_COPY)

# Give every corner the flow's one extraction
# The kit has a single set of extraction rules, so the final stage reads the
# same SPEF at every corner. The SPEF and the netlist have no rules of their
# own and follow the final database.
$(HANDOFF_CHAN)/wdb_chan_%.spef: $(HANDOFF_CHAN_DIR)/6_final.spef $(HANDOFF_CHAN_DIR)/6_final.odb
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/opuwo_wdb_%.spef: $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_TOP_DIR)/6_final.odb
	$(HANDOFF_COPY)

# Write the netlists without fill and tap cells
# The top's folder holds the partition's netlist beside its own.
$(HANDOFF_CHAN)/wdb_chan.v: $(HANDOFF_CHAN_DIR)/6_final.v $(HANDOFF_CHAN_DIR)/6_final.odb scripts/handoff_netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_netlist.py $< --layout $(HANDOFF_CHAN_DIR) --output $@

$(HANDOFF_TOP)/opuwo_wdb.v: $(HANDOFF_TOP_DIR)/6_final.v $(HANDOFF_TOP_DIR)/6_final.odb scripts/handoff_netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_netlist.py $< --layout $(HANDOFF_TOP_DIR) --output $@

$(HANDOFF_TOP)/wdb_chan.v: $(HANDOFF_CHAN)/wdb_chan.v
	$(HANDOFF_COPY)

# Trace the scan chains and hold them to the stitch logs
HANDOFF_SCAN = $(PYTHON) scripts/handoff_scan.py $(addprefix --lef ,$(LAYOUT_LEFS))

$(HANDOFF_CHAN)/scan_chains.csv: scripts/handoff_scan.py $(HANDOFF_CHAN)/wdb_chan.v $(HANDOFF_CHAN_STITCH_LOG)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_SCAN) $(HANDOFF_CHAN)/wdb_chan.v --top wdb_chan --chains 8 \
	  --stitch-log wdb_chan=$(HANDOFF_CHAN_STITCH_LOG) --output $@ > $(HANDOFF_LOGS)/wdb_chan.scan.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/wdb_chan.scan.log; rm -f $@; exit 1; }
	@tail -2 $(HANDOFF_LOGS)/wdb_chan.scan.log

$(HANDOFF_TOP)/scan_chains.csv: scripts/handoff_scan.py $(HANDOFF_TOP)/wdb_chan.v $(HANDOFF_TOP)/opuwo_wdb.v \
		$(HANDOFF_CHAN_STITCH_LOG) $(HANDOFF_TOP_STITCH_LOG)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_SCAN) $(HANDOFF_TOP)/wdb_chan.v $(HANDOFF_TOP)/opuwo_wdb.v --top opuwo_wdb --chains 40 \
	  --stitch-log wdb_chan=$(HANDOFF_CHAN_STITCH_LOG) --stitch-log opuwo_wdb=$(HANDOFF_TOP_STITCH_LOG) \
	  --output $@ > $(HANDOFF_LOGS)/opuwo_wdb.scan.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/opuwo_wdb.scan.log; rm -f $@; exit 1; }
	@tail -3 $(HANDOFF_LOGS)/opuwo_wdb.scan.log

# Write the top's Liberty at each corner and its abstract
# Each corner has a session of its own, like the partition's views.
$(HANDOFF_TOP)/opuwo_wdb_%.lib: scripts/handoff_views.tcl $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
		$(TOP_SDC_FILES) $(CHAN_HANDOFF_VIEWS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) FLOW_SDC=constraints/opuwo_wdb.func.sdc HANDOFF_CORNER=$* \
	  HANDOFF_FOLDER=$(@D),scripts/handoff_views.tcl,$(HANDOFF_LOGS)/opuwo_wdb_$*.views.log)

$(HANDOFF_TOP)/opuwo_wdb.lef: $(HANDOFF_TOP)/opuwo_wdb_slow.lib ;

# Find each mode's reference registers and clock latency
# The reference register is chosen at SS and FF together, as the final stage
# loads them, and then measured alone at TT.
$(HANDOFF_LOGS)/wdb_chan.%.slow_fast: scripts/handoff_clock.tcl constraints/wdb_chan.%.sdc constraints/environment.sdc \
		$(HANDOFF_CHAN_DIR)/6_final.odb $(HANDOFF_CHAN_DIR)/6_final.spef
	$(call handoff_session,$(CHAN_HANDOFF_ENV) FLOW_SDC=constraints/wdb_chan.$*.sdc HANDOFF_CORNERS="slow fast" \
	  HANDOFF_FIGURES=$@,scripts/handoff_clock.tcl,$@.log)

$(HANDOFF_LOGS)/wdb_chan.%.typical: $(HANDOFF_LOGS)/wdb_chan.%.slow_fast
	$(call handoff_session,$(CHAN_HANDOFF_ENV) FLOW_SDC=constraints/wdb_chan.$*.sdc HANDOFF_CORNERS=typical \
	  HANDOFF_REFERENCES=$< HANDOFF_FIGURES=$@,scripts/handoff_clock.tcl,$@.log)

$(HANDOFF_LOGS)/opuwo_wdb.%.slow_fast: scripts/handoff_clock.tcl constraints/opuwo_wdb.%.sdc $(TOP_SDC_FILES) \
		$(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef $(CHAN_HANDOFF_VIEWS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) FLOW_SDC=constraints/opuwo_wdb.$*.sdc HANDOFF_CORNERS="slow fast" \
	  HANDOFF_FIGURES=$@,scripts/handoff_clock.tcl,$@.log)

$(HANDOFF_LOGS)/opuwo_wdb.%.typical: $(HANDOFF_LOGS)/opuwo_wdb.%.slow_fast
	$(call handoff_session,$(TOP_HANDOFF_ENV) FLOW_SDC=constraints/opuwo_wdb.$*.sdc HANDOFF_CORNERS=typical \
	  HANDOFF_REFERENCES=$< HANDOFF_FIGURES=$@,scripts/handoff_clock.tcl,$@.log)

# Write the stand-alone constraints
# The top's carry the flow's derate reset on the partitions' timing views.
$(HANDOFF_CHAN)/wdb_chan.%.sdc: scripts/handoff_sdc.py $(HANDOFF_LOGS)/wdb_chan.%.slow_fast $(HANDOFF_LOGS)/wdb_chan.%.typical
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_sdc.py constraints/wdb_chan.$*.sdc --layout $(HANDOFF_CHAN_DIR) \
	  $(addprefix --figures ,$(filter $(HANDOFF_LOGS)/%,$^)) --output $@

$(HANDOFF_TOP)/opuwo_wdb.%.sdc: scripts/handoff_sdc.py $(HANDOFF_LOGS)/opuwo_wdb.%.slow_fast \
		$(HANDOFF_LOGS)/opuwo_wdb.%.typical
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_sdc.py constraints/opuwo_wdb.$*.sdc --layout $(HANDOFF_TOP_DIR) --views wdb_chan \
	  $(addprefix --figures ,$(filter $(HANDOFF_LOGS)/%,$^)) --output $@

# Time the final layout with the flow's constraints and with the written ones
# Both sessions read the routed DEF and the hand-off SPEF at SS and FF.
$(HANDOFF_LOGS)/wdb_chan.%.flow_timing: scripts/handoff_timing.tcl constraints/wdb_chan.%.sdc constraints/environment.sdc \
		$(HANDOFF_CHAN_DIR)/6_final.def $(HANDOFF_CHAN)/wdb_chan_slow.spef $(HANDOFF_CHAN)/wdb_chan_fast.spef
	$(call handoff_session,$(CHAN_HANDOFF_ENV) HANDOFF_SDC=constraints/wdb_chan.$*.sdc HANDOFF_FLOW_SDC=1 \
	  HANDOFF_SPEF_DIR=$(HANDOFF_CHAN) HANDOFF_FIGURES=$@,scripts/handoff_timing.tcl,$@.log)

$(HANDOFF_LOGS)/wdb_chan.%.handoff_timing: scripts/handoff_timing.tcl $(HANDOFF_CHAN)/wdb_chan.%.sdc \
		$(HANDOFF_CHAN_DIR)/6_final.def $(HANDOFF_CHAN)/wdb_chan_slow.spef $(HANDOFF_CHAN)/wdb_chan_fast.spef
	$(call handoff_session,$(CHAN_HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_CHAN)/wdb_chan.$*.sdc HANDOFF_FLOW_SDC=0 \
	  HANDOFF_SPEF_DIR=$(HANDOFF_CHAN) HANDOFF_FIGURES=$@,scripts/handoff_timing.tcl,$@.log)

$(HANDOFF_LOGS)/opuwo_wdb.%.flow_timing: scripts/handoff_timing.tcl constraints/opuwo_wdb.%.sdc $(TOP_SDC_FILES) \
		$(HANDOFF_TOP_DIR)/6_final.def $(HANDOFF_TOP)/opuwo_wdb_slow.spef $(HANDOFF_TOP)/opuwo_wdb_fast.spef \
		$(CHAN_HANDOFF_VIEWS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) HANDOFF_SDC=constraints/opuwo_wdb.$*.sdc HANDOFF_FLOW_SDC=1 \
	  HANDOFF_SPEF_DIR=$(HANDOFF_TOP) HANDOFF_FIGURES=$@,scripts/handoff_timing.tcl,$@.log)

$(HANDOFF_LOGS)/opuwo_wdb.%.handoff_timing: scripts/handoff_timing.tcl $(HANDOFF_TOP)/opuwo_wdb.%.sdc \
		$(HANDOFF_TOP_DIR)/6_final.def $(HANDOFF_TOP)/opuwo_wdb_slow.spef $(HANDOFF_TOP)/opuwo_wdb_fast.spef \
		$(CHAN_HANDOFF_VIEWS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_TOP)/opuwo_wdb.$*.sdc HANDOFF_FLOW_SDC=0 \
	  HANDOFF_SPEF_DIR=$(HANDOFF_TOP) HANDOFF_FIGURES=$@,scripts/handoff_timing.tcl,$@.log)

# Compare the two within 1 ps in every mode
HANDOFF_LAYOUT_wdb_chan = $(HANDOFF_CHAN_DIR)
HANDOFF_LAYOUT_opuwo_wdb = $(HANDOFF_TOP_DIR)

$(HANDOFF_DIR)/%/sdc_check.txt: scripts/handoff_compare.py \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/%.$(mode).flow_timing $(HANDOFF_LOGS)/%.$(mode).handoff_timing)
	@$(PYTHON) scripts/handoff_compare.py --design $* --layout $(HANDOFF_LAYOUT_$*) \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=$(HANDOFF_LOGS)/$*.$(mode).flow_timing,$(HANDOFF_LOGS)/$*.$(mode).handoff_timing) \
	  --output $@ > $(HANDOFF_LOGS)/$*.compare.log 2>&1 || { cat $(HANDOFF_LOGS)/$*.compare.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$*.compare.log

# Check that each Liberty's and the LEF's pins are the netlist's ports
$(HANDOFF_LOGS)/wdb_chan.pins: scripts/check_handoff_pins.py $(HANDOFF_CHAN)/wdb_chan.v $(CHAN_HANDOFF_VIEWS)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_handoff_pins.py --design wdb_chan --netlist $(HANDOFF_CHAN)/wdb_chan.v \
	  --lef $(HANDOFF_CHAN)/wdb_chan.lef $(addprefix --liberty ,$(filter %.lib,$^)) > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@tail -1 $@.log
	@touch $@

$(HANDOFF_LOGS)/opuwo_wdb.pins: scripts/check_handoff_pins.py $(HANDOFF_TOP)/opuwo_wdb.v $(HANDOFF_TOP)/opuwo_wdb.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/opuwo_wdb_$(corner).lib)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_handoff_pins.py --design opuwo_wdb --netlist $(HANDOFF_TOP)/opuwo_wdb.v \
	  --lef $(HANDOFF_TOP)/opuwo_wdb.lef $(addprefix --liberty ,$(filter %.lib,$^)) > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@tail -1 $@.log
	@touch $@

# Open the top's views afresh in the layout tool and in the timer
# Either tool stops with a non-zero status on an error. The last line of each
# script must also be in its log, so that a run cut short fails too.
HANDOFF_SMOKE_ENV = HANDOFF_DESIGN=opuwo_wdb HANDOFF_FOLDER=$(HANDOFF_TOP) HANDOFF_PARTITION=$(HANDOFF_CHAN) \
	HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$(SLOW_LIBS)" FLOW_THREADS=$(FLOW_THREADS)

$(HANDOFF_LOGS)/opuwo_wdb.smoke: scripts/handoff_smoke.tcl scripts/handoff_smoke_sta.tcl \
		$(addprefix $(HANDOFF_TOP)/,opuwo_wdb.lef opuwo_wdb.v opuwo_wdb.func.sdc opuwo_wdb_slow.spef) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/opuwo_wdb_$(corner).lib) $(CHAN_HANDOFF_VIEWS)
	@mkdir -p $(@D)
	@echo "handoff: opening the top's views in the layout tool"
	@env $(HANDOFF_SMOKE_ENV) $(PNR) $(PNR_FLAGS) -exit scripts/handoff_smoke.tcl > $@.layout.log 2>&1 \
	  && grep -q "^smoke: opuwo_wdb linked and timed in the layout tool" $@.layout.log \
	  && ! grep -q "^\[ERROR\|^Error" $@.layout.log || { tail -20 $@.layout.log; exit 1; }
	@grep -h "^smoke: \|^Design area" $@.layout.log
	@echo "handoff: opening the top's views in the timer"
	@env $(HANDOFF_SMOKE_ENV) $(TIMER) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_smoke_sta.tcl \
	  > $@.timer.log 2>&1 \
	  && grep -q "^smoke: opuwo_wdb linked and timed in the timer" $@.timer.log \
	  && ! grep -q "^\[ERROR\|^Error" $@.timer.log || { tail -20 $@.timer.log; exit 1; }
	@grep -h "^smoke: \|^worst slack" $@.timer.log
	@touch $@

# List each folder's files once its checks pass
$(HANDOFF_CHAN)/MANIFEST: scripts/handoff_manifest.py $(addprefix $(HANDOFF_CHAN)/,$(CHAN_HANDOFF_FILES)) \
		$(HANDOFF_LOGS)/wdb_chan.pins FORCE
	@$(PYTHON) scripts/handoff_manifest.py --folder $(@D) --design wdb_chan --release $(HANDOFF_RELEASE) \
	  --layout $(HANDOFF_CHAN_DIR) --target handoff-chan $(CHAN_HANDOFF_FILES)

$(HANDOFF_TOP)/MANIFEST: scripts/handoff_manifest.py $(addprefix $(HANDOFF_TOP)/,$(TOP_HANDOFF_FILES)) \
		$(HANDOFF_LOGS)/opuwo_wdb.pins $(HANDOFF_LOGS)/opuwo_wdb.smoke FORCE
	@$(PYTHON) scripts/handoff_manifest.py --folder $(@D) --design opuwo_wdb --release $(HANDOFF_RELEASE) \
	  --layout $(HANDOFF_TOP_DIR) --layout $(HANDOFF_CHAN_DIR) --gds $(HANDOFF_TOP_GDS) \
	  --target handoff-top $(TOP_HANDOFF_FILES)
