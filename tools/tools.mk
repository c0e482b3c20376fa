# Synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
PNR := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis, layout and equivalence run on four threads
SYNTH_THREADS ?= 4
FLOW_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
PNR_FLAGS = -no_init -no_splash -threads $(FLOW_THREADS)

# Effort of each synthesis, by folder
# The partition missed the clock by 50 ps at medium effort and met it at high
# with 1,448 fewer cells. The top met it at medium with 17 ps to spare, and at
# high came out with 1,018 more cells and 1 ps, so it stays at medium. The
# counting run follows the partition, which holds most of its cells.
SYNTH_EFFORT_wdb_chan = high
SYNTH_EFFORT_opuwo_wdb = medium
SYNTH_EFFORT_opuwo_wdb_flat = high

# Synthesize one level into its folder
# $(1) top, $(2) constraints, $(3) folder, $(4) black boxes, $(5) reset ports, $(6) 1 to keep units apart
define synthesize
	@mkdir -p $(3)
	@echo "synthesize $(1) with $(2) into $(3)"
	@SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_RESETS="$(5)" \
	SYNTH_KEEP_UNITS=$(6) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(or $(SYNTH_EFFORT_$(notdir $(3))),medium) \
	$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046|Warning" $(3)/synth.log || true
endef

# Prove a netlist equal to the RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with its inputs one level below. Ports that only the
# netlist has (scan outputs) are taken off both designs, and the hints come
# from the synthesis run that made the netlist.
# The reference keeps the modules of $(7) as black boxes, compared at their
# pins, for a netlist that holds them as boxes too.
# $(1) top, $(2) synthesis folder, $(3) work folder, $(4) clocks, $(5) netlist, $(6) ports to take off,
# $(7) modules kept as black boxes
define prove_equal
	@echo "prove $(5) equal to the RTL of $(1) in $(3)"
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@python3 scripts/drop_ports.py --output $(3)/in/net.v $(5) $(6)
	@cp -r $(2)/stages $(3)/in/stages
	@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions $(addprefix --remove-port ,$(6)) \
	    $(addprefix --blackbox ,$(7)) \
	    --findings $(3)/in/ref.found -o $(3)/in/ref.v $(RTL_FILES) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --top $(1) --clocks "$(4)" --constant scan_en=0 \
	    --findings $(3)/in/ref.found --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	    $(SLOW_LIBS) > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(3)/run.log
endef
