# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
# The same script with the operator choices of an earlier build (SYNTH_CHOICES writes them, SYNTH_LIKE reads them).
SYNTHESIZE_LIKE = gatesyn tools/synth_like.tcl
SYNTHESIZE_LIKE_INPUTS = tools/synth_like.tcl
# Prints how many operators were built as the choices tell, from the synthesis log.
SYNTHESIZE_LIKE_REPORT = grep -E 'FLOW-063'

# LAYOUT
# The stock flow's stages run on the layout tool, which reads OpenROAD's scripts and commands.
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_EXE) -exit

# SIMULATION
# The mutant proofs replay a counterexample on the RTL, four-state, with the kit's cell models.
MUTANT_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 2

# SPEED GRADE
# Synthesis of the 1,228.8 MHz grade takes the high effort, which builds at the default effort as well and keeps the
# better netlist.
GRADE_SYNTH_OPTIONS = -effort high
# Its repairs also close the ends within reach when the worst end stays behind.
GRADE_LAYOUT_SETTINGS = PNR_CLOSE_REACHABLE=1
