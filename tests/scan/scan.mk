# Scan shift through the placed and final netlists

ifndef PNR
include tools/tools.mk
endif
ifndef SIM_RUN
include tools/sim.mk
endif

BUILD ?= build
PYTHON ?= python3
SCAN_SIM ?= $(SIM_NETLIST_RUN)
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS ?= rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
SCAN_CHAN_NETLIST ?= $(BUILD)/flow/wdb_chan/3_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/flow/opuwo_wdb/3_place.v
SCAN_FLAGS = --cells $(SCAN_CELLS) $(addprefix --macro ,$(SCAN_MACROS)) --bench tests/scan/scan_shift_tb.sv \
	--simulator "$(SCAN_SIM)"

.PHONY: scan-shift scan-shift-chan scan-shift-top

# The top runs on the partition's netlist in place of its abstract, so that
# its 40 chains are shifted end to end on both clocks.
scan-shift: scan-shift-chan scan-shift-top

scan-shift-chan:
	$(PYTHON) scripts/scan_shift.py --top wdb_chan --netlist $(SCAN_CHAN_NETLIST) $(SCAN_FLAGS) \
	  --work $(BUILD)/scan/wdb_chan

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top opuwo_wdb --netlist $(SCAN_TOP_NETLIST) \
	  --block wdb_chan=$(SCAN_CHAN_NETLIST) $(SCAN_FLAGS) --work $(BUILD)/scan/opuwo_wdb

# Final netlists
# The flow's final netlists hold the fill cells, which have no simulation
# model, so they are written again from the layouts without fill, tap and decap
# cells. They are always rewritten, because a prerequisite on a layout would let
# make rebuild it.
SCAN_FINAL_CHAN_ODB ?= $(BUILD)/flow/wdb_chan/6_final.odb
SCAN_FINAL_TOP_ODB ?= $(BUILD)/flow/opuwo_wdb/6_final.odb
SCAN_FINAL_WORK ?= $(BUILD)/scan/final
SCAN_FINAL_CHAN_NETLIST ?= $(SCAN_FINAL_WORK)/netlists/wdb_chan.v
SCAN_FINAL_TOP_NETLIST ?= $(SCAN_FINAL_WORK)/netlists/opuwo_wdb.v

.PHONY: scan-shift-final scan-shift-final-chan scan-shift-final-top \
	$(SCAN_FINAL_WORK)/netlists/wdb_chan.v $(SCAN_FINAL_WORK)/netlists/opuwo_wdb.v

scan-shift-final: scan-shift-final-chan scan-shift-final-top

$(SCAN_FINAL_WORK)/netlists/wdb_chan.v: SCAN_LAYOUT = $(SCAN_FINAL_CHAN_ODB)
$(SCAN_FINAL_WORK)/netlists/opuwo_wdb.v: SCAN_LAYOUT = $(SCAN_FINAL_TOP_ODB)
$(SCAN_FINAL_WORK)/netlists/wdb_chan.v $(SCAN_FINAL_WORK)/netlists/opuwo_wdb.v:
	@mkdir -p $(dir $@)
	@echo "scan shift: write $@ from $(SCAN_LAYOUT)"
	env FINAL_LAYOUT=$(SCAN_LAYOUT) FINAL_NETLIST=$@ $(PNR) $(PNR_FLAGS) -exit scripts/final_netlist.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	@grep -h "^final netlist:" $(basename $@).log

scan-shift-final-chan: $(SCAN_FINAL_CHAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --top wdb_chan --netlist $(SCAN_FINAL_CHAN_NETLIST) $(SCAN_FLAGS) \
	  --work $(SCAN_FINAL_WORK)/wdb_chan

scan-shift-final-top: $(SCAN_FINAL_TOP_NETLIST) $(SCAN_FINAL_CHAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --top opuwo_wdb --netlist $(SCAN_FINAL_TOP_NETLIST) \
	  --block wdb_chan=$(SCAN_FINAL_CHAN_NETLIST) $(SCAN_FLAGS) --work $(SCAN_FINAL_WORK)/opuwo_wdb
