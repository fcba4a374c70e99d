# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# The stock flow's stages run on the layout tool, which reads OpenROAD's scripts and commands.
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_EXE) -exit
