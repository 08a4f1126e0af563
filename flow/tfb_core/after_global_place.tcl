# The fence that held the top's logic in its region is lifted, so that the
# repair buffers to come can go wherever their wires need them.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
