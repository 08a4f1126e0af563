set out $::env(ECO_DIR)/patch
set here [file dirname [info script]]
source $here/timing.tcl
source $here/connections.tcl

# START DATABASE
# Its connections, and its arrivals with release 1.0's extracted wires.
set database $::env(ECO_START_DB)
load_design $database
file mkdir $out
read_corner_spef [file rootname $database].spef slow $out slow
write_connections $out/start.txt

# Inputs launch at the clock edge here, as in the patched netlist's arrivals,
# so that the port budgets do not make start nets look late.
set_input_delay 0 -clock [get_clocks clk_core] [all_inputs -no_clocks]
write_arrivals $out/start_arrivals.txt
