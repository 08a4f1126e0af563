set corner $::env(SDF_CORNER)
set sdf $::env(SDF_FILE)
set folder [file dirname $sdf]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set instances {u_chan0 u_chan1 u_chan2 u_chan3}

# LIBRARIES
# One corner in each session, so that the file holds that corner's delays alone.
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}]
lassign [dict get $libraries $corner] cells memory_suffix
read_liberty $platform/lib/$cells
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_suffix
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_suffix

# FLAT DESIGN
# Both routed netlists, linked, so that the partitions are timed by their
# own cells and wires rather than by their views, and the file carries no
# arc of a partition as a whole.
read_verilog $::env(SDF_CHANNEL_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
if {![link_design tfb_core]} {
  puts "FAIL core-reset-delay $corner: the netlists do not link"
  exit 1
}

# CONSTRAINTS
# Functional mode with the built trees. The partition pins keep no budget in
# a flat design, which the SDC leaves out by itself.
set ::clock_tree_built 1
read_sdc constraints/tfb_core.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed extraction is nominal. Sign-off scales its capacitance by 1.12
# at the slow corner and 0.88 at the fast one, and a scaled copy is read
# here. Each partition instance takes the partition's file under its path.
proc scaled_spef {spef corner folder} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set source [open $spef]
  set text [read $source]
  close $source
  set copy $folder/[file rootname [file tail $spef]]_$corner.spef
  set target [open $copy w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
  return $copy
}

set top_spef [scaled_spef $::env(SDF_TOP_SPEF) $corner $folder]
read_spef $top_spef
file delete $top_spef
set channel_spef [scaled_spef $::env(SDF_CHANNEL_SPEF) $corner $folder]
foreach instance $instances {
  read_spef -path $instance $channel_spef
}
file delete $channel_spef

# A driver without parasitics counts only where its net has a load, which
# leaves out open outputs of spare cells and the nets of antenna diodes.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set driver [get_pins -quiet [string trim $line]]
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "unannotated driver [get_full_name $driver]"
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "FAIL core-reset-delay $corner: $unannotated loaded drivers without parasitics"
  exit 1
}

# DELAYS
# The timer leaves out the arcs from the asynchronous reset pins unless it
# is told to time them, and the file would then hold no delay for the fall
# at any synchronizer's first stage.
set ::sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 $sdf

# WINDOWS
# Inputs are driven after the mean clock arrival, which the port budgets
# count from. A DAC port may change between the earliest and the latest
# arrival at its pin, and the latest must meet the output budget.
proc arrivals {ports kind} {
  lmap path [find_timing_paths -path_delay $kind -to $ports -group_path_count 1000 -endpoint_path_count 1] {
    list [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]
  }
}

set window [open $::env(SDF_WINDOW) w]
puts $window "core_clock_mean [format %.4f [mean_clock_arrival clk_core]]"
puts $window "fabric_clock_mean [format %.4f [mean_clock_arrival clk_fabric]]"
foreach channel {0 1 2 3} {
  set ports [get_ports "dac${channel}_kick\[*\] dac${channel}_valid dac${channel}_phase"]
  set early [lmap pair [arrivals $ports min] { lindex $pair 0 }]
  set late [arrivals $ports max]
  set required [lmap pair $late { expr {[lindex $pair 0] + [lindex $pair 1]} }]
  puts $window "dac${channel}_earliest [format %.4f [tcl::mathfunc::min {*}$early]]"
  puts $window "dac${channel}_latest [format %.4f [tcl::mathfunc::max {*}[lmap pair $late { lindex $pair 0 }]]]"
  puts $window "dac${channel}_required [format %.4f [tcl::mathfunc::min {*}$required]]"
  if {[tcl::mathfunc::min {*}[lmap pair $late { lindex $pair 1 }]] < 0.0} {
    puts "FAIL core-reset-delay $corner: a port of dac$channel misses its output budget"
    exit 1
  }
}
close $window
report_clock_latency -digits 4
