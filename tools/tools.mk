# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl

# LAYOUT
# The layout tool takes OpenROAD's commands and runs the stock flow's scripts.
LAYOUT_TOOL ?= /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_TOOL)
LAYOUT_COMMAND = $(LAYOUT_TOOL) -no_init -threads 4 -exit
# The route options of release 2.1's change that are the layout tool's own
export METAL_ROUTE_HOOKS := $(abspath tools/metal_route.tcl)

# EQUIVALENCE
EQUIVALENCE_COMMAND = tools/eqcheck.sh

# SIMULATION
SIMULATOR ?= poppy
