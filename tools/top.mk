# Tool commands of the stand-in top's flow

# Synthesis of the top, with the block as a Liberty cell: script, output folder, constraints, the block's Liberty,
# then the sources
SYNTHESIZE_TOP = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth_top.tcl

# Equivalence of the top's RTL, synthesized and layout netlists: netlist, synthesis folder, the block's Liberty, then
# a work folder
EQUIVALENCE_TOP = sh tools/equiv_top.sh
