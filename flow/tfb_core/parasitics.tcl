# CORNER SPREAD
# Sign-off extracts with the kit's nominal rules, scales the capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and counts 20 ohms a via.
# The estimates take the platform's figures with the same spread, so that
# the repairs see each corner as sign-off will. The platform gives no
# figures for the two top metals, which carry the buses over the partitions,
# so theirs come from the technology LEF.
set spread {slow 1.12 fast 0.88}
set layers {TopMetal1 {1.28e-05 1.11e-04} TopMetal2 {7.25e-06 9.01e-05}}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layers $layer [list $resistance $capacitance]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    dict for {corner scale} $spread {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
close $platform_rc

dict for {layer values} $layers {
  lassign $values resistance capacitance
  dict for {corner scale} $spread {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# VIAS
# Resistance is in kilohms.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 0.020
}
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022
