# Flat timing across both levels
#
# The including Makefile defines PNR and PNR_FLAGS, and flow/flow.mk defines
# CHAN_DIR and TOP_DIR. make -j2 runs two sessions at a time.

FLAT_DIR ?= $(BUILD)/flat
FLAT_CHAN_DIR ?= $(CHAN_DIR)
FLAT_TOP_DIR ?= $(TOP_DIR)
FLAT_THREADS ?= 2
FLAT_SESSIONS = slow_func slow_shift fast_func fast_shift
FLAT_SPEFS = $(foreach level,wdb_chan opuwo_wdb,$(foreach corner,slow fast,$(FLAT_DIR)/$(level)_$(corner).spef))
FLAT_RESULTS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/results.tsv)
FLAT_SCRIPT = scripts/flat_timing.tcl
FLAT_ENV = FLOW_RESULTS=$(FLAT_DIR) FLOW_THREADS=$(FLOW_THREADS) FLAT_DIR=$(FLAT_DIR) \
	FLAT_CHAN_DIR=$(FLAT_CHAN_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR)

# Give the sessions their own thread count, but not the flow stages that they
# may have to rebuild first
$(FLAT_SPEFS) $(FLAT_RESULTS): private FLOW_THREADS = $(FLAT_THREADS)

.PHONY: flat-timing
# Every port must keep FLAT_MARGIN under its budget, for the spread between
# top layouts that the partition port budgets document allows.
# The far partitions' registers must be clocked within FLAT_FAR_GAP of the
# top's at both corners.
FLAT_MARGIN ?= 20
FLAT_FAR_GAP ?= 10
flat-timing: $(FLAT_RESULTS) scripts/flat_timing_report.py
	$(PYTHON) scripts/flat_timing_report.py --dir $(FLAT_DIR) --output $(FLAT_DIR)/summary.rst \
	  --margin $(FLAT_MARGIN) --far-gap $(FLAT_FAR_GAP) --pending signoff/pending --ports $(FLAT_DIR)/ports.tsv \
	  $(FLAT_SESSIONS)

# Extract each level from its final DEF
# FLAT_CHAN_DIR and FLAT_TOP_DIR name the layouts, so that another partition
# layout can be timed in the same top.
$(FLAT_DIR)/wdb_chan_slow.spef $(FLAT_DIR)/wdb_chan_fast.spef: $(FLAT_CHAN_DIR)/6_final.def
$(FLAT_DIR)/opuwo_wdb_slow.spef $(FLAT_DIR)/opuwo_wdb_fast.spef: $(FLAT_TOP_DIR)/6_final.def \
	$(FLAT_CHAN_DIR)/wdb_chan.lef
$(FLAT_DIR)/%_slow.spef $(FLAT_DIR)/%_fast.spef: $(FLAT_SCRIPT) flow/common.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "flat: extract $*"
	env $(FLAT_ENV) FLAT_STEP=extract FLAT_LEVEL=$* $(PNR) $(PNR_FLAGS) -exit $(FLAT_SCRIPT) \
	  > $(FLAT_DIR)/extract_$*.log 2>&1 || (tail -20 $(FLAT_DIR)/extract_$*.log; exit 1)

# Time one corner in one mode
$(FLAT_DIR)/%/results.tsv: $(FLAT_SPEFS) $(FLAT_SCRIPT) flow/common.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	@echo "flat: time $*"
	env $(FLAT_ENV) FLAT_STEP=time FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  $(PNR) $(PNR_FLAGS) -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$*.log 2>&1 || (tail -20 $(FLAT_DIR)/$*.log; exit 1)
	@grep -h "^parasitics:\|^timing:\|^boundary:" $(FLAT_DIR)/$*.log
