# Tool commands of the flow

SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# Synthesis: script, output folder, constraints, then the sources
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Placement and routing: a flow script, run to its end
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Hold repair of the ECO stage: pad only the ends that miss the margin, and keep nothing in hand at the others
REPAIR_HOLD_ARGS := -hold_missed_only

# Pictures: the router's databases are read as DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit

# Simulation
SIMULATE = poppy sim --threads $(SIM_THREADS)

# Simulation of one top: $(call SIMULATE_TOP,TOP,FILE_LIST) followed by plusargs
SIMULATE_TOP = $(SIMULATE) --top $(1) -f $(2)

# The same for a netlist of the kit's cells, whose specify blocks are left out
SIMULATE_NETLIST = $(SIMULATE) -nospecify --top $(1) -f $(2)

# Equivalence: one job file, whose key threads takes $(EQUIV_THREADS); the checker reads no thread option beside it
EQUIVALENCE = eqcheck --config

# Check that every tool of the flow is installed
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "tool: $$tool at $$(command -v $$tool)"; \
	done

# Equivalence of a layout's netlist with the RTL: netlist, then a work folder; the hook writes the reference and the job
EQUIVALENCE_RUN = sh tools/equiv.sh
