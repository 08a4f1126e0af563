# CORNER PARASITICS
proc read_corner_spef {spef corner folder {scene ""}} {
  # The final report extracts with the kit's nominal rules. Sign-off scales
  # that capacitance by 1.12 at the slow corner and 0.88 at the fast one, and
  # a scaled copy of the file is read here to match it.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set source [open $spef]
  set text [read $source]
  close $source
  set copy $folder/[file rootname [file tail $spef]]_$corner.spef
  set scaled [open $copy w]
  puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $scaled
  if {$scene eq ""} {
    read_spef $copy
  } else {
    read_spef -corner $scene $copy
  }
  file delete $copy
}
