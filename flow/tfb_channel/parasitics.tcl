# CORNER SPREAD
# Sign-off extracts with the kit's nominal rules, scales the capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and counts 20 ohms a via.
# The estimates take the platform's figures with the same spread, so that
# repair sees the slow corner as sign-off will.
set spread {slow 1.12 fast 0.88}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach line $lines {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict for {corner scale} $spread {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    dict for {corner scale} $spread {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# VIAS
# The technology LEF gives 20 ohms a cut (4 and 2.2 on the top vias), ten
# times the platform's figure. Values are in kilohms.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 0.020
}
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022
