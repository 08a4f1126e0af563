# ROUTE OF THE CHANGED NETS
# A fresh global route gives every net guides, the new nets included. Nets
# that lost a pin lose their wire, since it still reaches a pin of another
# net. The others keep theirs, and the detailed router adds what is missing.
# New nets, and start nets that gain or lose a pin, keep to Metal2 to
# Metal4, but for start nets that already ran on Metal5. Antennas are cured
# by metal bridges alone, so that no cell is added. Both are options of the
# layout tool, in its hooks (METAL_ROUTE_HOOKS).
set out $::env(METAL_DIR)
define_corners slow fast
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $libs/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $out/1_connect.odb
read_sdc $::env(METAL_START_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(PROJECT_DIR)/flow/tfb_channel/parasitics.tcl
set block [ord::get_db_block]
source $::env(METAL_ROUTE_HOOKS)

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}
set lost [read_names $out/lost_nets.txt]
set gained [read_names $out/gained_nets.txt]
set upper [read_names $out/upper_nets.txt]

# LAYERS
# As the partition's own route had them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set low {}
foreach name [concat $lost $gained] {
  if {[lsearch -exact $upper $name] < 0} {
    lappend low $name
  }
}
metal_hold_layers $low Metal2-Metal4
utl::info FLW 966 "[llength $low] nets on Metal2 to Metal4, [llength $upper] start nets on Metal5 left free"

# GLOBAL ROUTE
global_route
set destroyed 0
foreach name $lost {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 967 "$destroyed wires of nets that lost a pin removed"

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$::metal_detailed_route_args
set violations [check_antennas -report_file $out/route_antenna.rpt]
utl::info FLW 968 "antenna: $violations violations"
write_db $out/2_route.odb
