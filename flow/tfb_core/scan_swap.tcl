# Every flip-flop of the top takes its scan twin (sg13g2_dfrbpq_1 becomes
# sg13g2_sdfrbpq_1), with its scan enable on the scan_en port. The scan data
# inputs stay open until the chains are stitched by location. The twin has
# two more pins, so the cell is rebuilt under its old name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master_name -> flop]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$flop]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Swapped $swapped flip-flops to scan flops"
