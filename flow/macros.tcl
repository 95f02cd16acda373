source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*${wrapper}\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach wrapper {u_ram_integ0 u_ram_integ1 u_ram_integ2 u_ram_integ3 u_ram_pilot u_ram_code0 u_ram_code1} {
  set inst [find_macro $wrapper]
  set macro($wrapper) $inst
  set width($wrapper) [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height($wrapper) [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# channels take a quarter each of the west column's free height, the centre-west logic the rest
set column [expr {$height(u_ram_integ2) + $height(u_ram_integ0) + $height(u_ram_code0) + $height(u_ram_code1)}]
set free [expr {($core_y1 - $core_y0) - 2 * $edge_strip - $column}]
set channel [expr {max($channel_min, $free / 4)}]
if {$free - 2 * $channel < 0} {
  error "the west column has [format %.1f $free] um free, less than two channels"
}

# south-west integration cluster, east of the clock corridor
set x_integ_west [expr {$core_x0 + $clock_corridor}]
set x_integ_east [expr {$x_integ_west + $width(u_ram_integ2) + $macro_gap}]
set y_integ_south [expr {$core_y0 + $edge_strip}]
set y_integ_north [expr {$y_integ_south + $height(u_ram_integ2) + $channel}]
set place(u_ram_integ2) [list $x_integ_west $y_integ_south MX]
set place(u_ram_integ3) [list $x_integ_east $y_integ_south MX]
set place(u_ram_integ0) [list $x_integ_west $y_integ_north R0]
set place(u_ram_integ1) [list $x_integ_east $y_integ_north R0]

# north-west pilot and code memories
set x_pilot [expr {$core_x0 + $edge_strip}]
set x_code [expr {$x_pilot + $width(u_ram_pilot) + $macro_gap}]
set y_code0 [expr {$core_y1 - $edge_strip - $height(u_ram_code0)}]
set y_code1 [expr {$y_code0 - $channel - $height(u_ram_code1)}]
set place(u_ram_pilot) [list $x_pilot [expr {$core_y1 - $edge_strip - $height(u_ram_pilot)}] R0]
set place(u_ram_code0) [list $x_code $y_code0 R0]
set place(u_ram_code1) [list $x_code $y_code1 MX]

# on the site and row grid, away from the core edge
foreach wrapper [array names place] {
  lassign $place($wrapper) x y orientation
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
  if {$y - $core_y0 < ($core_y1 - $core_y0) / 2} {
    set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height) * $row_height}]
  } else {
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$macro($wrapper) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($wrapper) setPlacementStatus LOCKED
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages in the channel mouths keep room for the wires that leave them
proc soft_blockage {x0 y0 x1 y1} {
  set box [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  [odb::dbBlockage_create $::block {*}$box] setSoft
}
foreach {south north} {u_ram_integ2 u_ram_integ0 u_ram_integ3 u_ram_integ1 u_ram_code1 u_ram_code0} {
  set low [$macro($south) getBBox]
  set high [$macro($north) getBBox]
  set y0 [expr {double([$low yMax]) / $dbu + $macro_halo}]
  set y1 [expr {double([$high yMin]) / $dbu - $macro_halo}]
  set x_west [expr {double([$low xMin]) / $dbu}]
  set x_east [expr {double([$low xMax]) / $dbu}]
  soft_blockage [expr {$x_west - $macro_gap}] $y0 [expr {$x_west + $macro_halo}] $y1
  soft_blockage [expr {$x_east - $macro_halo}] $y0 [expr {$x_east + $macro_gap}] $y1
}

set report [open $results/2_1_macros.rpt w]
puts $report "channel_um        [format %.2f $channel]"
puts $report "centre_west_um    [format %.2f [expr {$free - 2 * $channel}]]"
foreach wrapper [lsort [array names macro]] {
  set box [$macro($wrapper) getBBox]
  puts $report [format "%-17s %9.2f %9.2f %9.2f %9.2f %s" $wrapper \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$macro($wrapper) getOrient]]
}
close $report

write_db $results/2_1_macros.odb
write_def $results/2_1_macros.def
