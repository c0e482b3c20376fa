# Scan shift through the placed netlists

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
