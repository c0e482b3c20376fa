# Four-state reset check

ifndef SIM_RUN
include tools/sim.mk
endif

BUILD ?= build
PYTHON ?= python3
XCHECK_SIM ?= $(SIM_RUN)
XCHECK_NETLIST_SIM ?= $(SIM_NETLIST_RUN)
XCHECK_CYCLES ?= 600
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_REPLACE ?=
XCHECK_MODELS ?= rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
XCHECK_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CHAN_NETLIST ?= $(BUILD)/synth/wdb_chan/synth.v
XCHECK_TOP_NETLIST ?= $(BUILD)/synth/opuwo_wdb/synth.v
XCHECK_WORK ?= $(BUILD)/xcheck
XCHECK_NETLIST_FLAGS = --cells $(XCHECK_CELLS) $(addprefix --model ,$(XCHECK_MODELS)) --cycles $(XCHECK_CYCLES) \
	--simulator "$(XCHECK_NETLIST_SIM)"

.PHONY: xcheck xcheck-rtl xcheck-chan-netlist xcheck-top-netlist

xcheck: xcheck-rtl xcheck-chan-netlist xcheck-top-netlist

# The RTL reads the project's own clock gate model in place of the kit cell.
# XCHECK_REPLACE takes FILE=COPY pairs, to run a changed copy of an RTL file.
xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --bench tests/xcheck/xcheck_tb.sv --top xcheck_tb --sources $(XCHECK_RTL) \
	  $(addprefix --replace ,$(XCHECK_REPLACE)) \
	  $(addprefix --model ,$(XCHECK_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv) --cycles $(XCHECK_CYCLES) \
	  --simulator "$(XCHECK_SIM)" --work $(XCHECK_WORK)/rtl

xcheck-chan-netlist:
	$(PYTHON) scripts/xcheck.py --bench tests/xcheck/xcheck_chan_tb.sv --top xcheck_chan_tb \
	  --netlist $(XCHECK_CHAN_NETLIST) $(XCHECK_NETLIST_FLAGS) --work $(XCHECK_WORK)/wdb_chan

xcheck-top-netlist:
	$(PYTHON) scripts/xcheck.py --bench tests/xcheck/xcheck_tb.sv --top xcheck_tb \
	  --netlist $(XCHECK_TOP_NETLIST) --netlist $(XCHECK_CHAN_NETLIST) $(XCHECK_NETLIST_FLAGS) \
	  --work $(XCHECK_WORK)/opuwo_wdb
