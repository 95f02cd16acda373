source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
read_constraints
time_enables_through_resets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# timing on the extracted wires
read_extracted $results/6_eco_before [scene_corners]
set before_slacks [scene_slacks]

# pins, places and masters of every net, to find the wires that the repair invalidates
proc net_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set shapes_before [net_shapes]
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
sram_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
sram_hold_margin 0

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $placement $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set shapes_after [net_shapes]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne [dict get $shapes_after $name]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results/6_eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_signal_layer -droute_end_iter $droute_end_iter -verbose 1
set drc_count [drc_markers $results/6_eco_drc.rpt]
check_placement

write_db $results/6_eco.odb
write_def $results/6_eco.def

# report
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr added
    }
  } elseif {[lindex [dict get $placement $name] 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
read_extracted $results/6_eco [scene_corners]
set channel [open $results/6_eco.rpt w]
puts $channel "utilization         [format %.4f [utilization]]"
puts $channel "cells_added         $added"
puts $channel "cells_resized       $resized"
puts $channel "nets_rerouted       $touched"
puts $channel "router_violations   $drc_count"
puts $channel "antenna_violations  [check_antennas]"
puts $channel ""
puts $channel "timing by scene on extracted wires, before the change"
puts $channel [join $before_slacks \n]
puts $channel ""
puts $channel "timing by scene on extracted wires, after it"
puts $channel [join [scene_slacks] \n]
close $channel
