# A routed design with three gates moved off their wires must give router violations.
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $results/final.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] routing.tcl]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(5 * $site_width * [$block getDbUnitsPerMicron])}] $y
    if {[incr moved] == 3} {
      break
    }
  }
}
drt::check_drc -output_file $::env(FAULT_DIR)/drc.rpt
set count [drc_markers $::env(FAULT_DIR)/drc.rpt]
if {$count} {
  puts "check failed: $count violations of the routing rules"
  exit 1
}
