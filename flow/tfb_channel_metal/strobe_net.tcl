# STROBE_LATE NET
# Slew, capacitance and antenna of the bit's nets at the slow corner, on
# the change's final database with the given parasitics.
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(NET_DB)
read_sdc $::env(NET_SDC)
read_spef $::env(NET_SPEF)
set block [ord::get_db_block]

foreach name {u_regs.strobe_late u_output.strobe_late} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 969 "no net $name"
  }
  puts "NET $name"
  report_net -digits 4 $name
  foreach pin [get_pins -of_objects [get_nets $name]] {
    puts [format "pin %s slew %.4f ns" [get_full_name $pin] [get_property $pin slew_max]]
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  }
  puts [format "routed length %.1f um" $length]
  puts "antenna violations [check_antennas -net $name -verbose]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -through [get_pins spare_m*_mux2_0/S] -fields {slew cap input_pins} -digits 3
