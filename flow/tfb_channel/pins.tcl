proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    lappend names {*}$found
  }
  return $names
}

proc place_pin_row {names layer edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    if {$edge eq "east"} {
      set location [list [expr {[$die xMax] / double($dbu)}] $position]
    } elseif {$edge eq "north"} {
      set location [list $position [expr {[$die yMax] / double($dbu)}]]
    } else {
      set location [list $position 0]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# EAST EDGE
# From north to south in the order of the logic behind the pins: the bunch
# report of the input stage, the register bus and status, clock, reset and
# test, the oscillator load, the witness phasors of the phasor band and the
# configuration entry of the output stage. Pins are 10 Metal3 tracks apart.
set pitch 4.2
set group_gap 16.8
set y 990.0
foreach group {
  {bunch_valid bunch_turn bunch_slot[*]}
  {reg_sel reg_wr reg_rd reg_addr[*] reg_wdata[*]}
  {reg_ack reg_rdata[*] chan_ready chan_id[*]}
  {clk_core rst_core_n}
  {scan_en test_mode scan_in[*] scan_out[*]}
  {osc_load osc_freq[*]}
  {wph_valid wph_turn wph_i[*] wph_q[*]}
  {cfg_valid cfg_excite cfg_witness cfg_gain[*]}
} {
  set y [place_pin_row [port_names $group] Metal3 east $y -$pitch]
  set y [expr {$y - $group_gap}]
}

# NORTH AND SOUTH EDGES
# ADC pins over the spine and DAC pins under it, 9 Metal2 tracks apart.
set spine_x 830.0
place_pin_row [port_names {adc_phase adc_turn adc_valid adc_data[*]}] Metal2 north $spine_x 4.32
place_pin_row [port_names {dac_phase dac_valid dac_kick[*]}] Metal2 south $spine_x 4.32
