# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl

# LAYOUT
# The layout tool takes OpenROAD's commands and runs the stock flow's scripts.
LAYOUT_TOOL ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_TOOL)
LAYOUT_COMMAND = $(LAYOUT_TOOL) -no_init -threads 4 -exit

# EQUIVALENCE
EQUIVALENCE_COMMAND = tools/eqcheck.sh

# SIMULATION
SIMULATOR ?= poppy
