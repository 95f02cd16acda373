source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area, every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# square core at the target utilization
set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_width [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]

# die from the core or from the pads, whichever needs more room
set io_offset [expr {$seal_margin + $bondpad_size}]
set core_gap_min [expr {$ring_offset + 2 * ($ring_width + $ring_spacing) + $ring_clearance}]
set inner [expr {max(max($core_width, $core_height) + 2 * $core_gap_min, $pads_per_side * ($io_width + $pad_gap_min))}]
set inner [expr {ceil($inner / (2.0 * $pads_per_side)) * 2 * $pads_per_side}]
set die_side [expr {$inner + 2 * ($io_offset + $io_length)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $track_x) * $track_x}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

source [file join [file dirname [info script]] pads.tcl]

# report
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $results/1_floorplan.rpt w]
puts $report "die_side_um       [format %.2f $die_side]"
puts $report "core_box_um       [format {%.2f %.2f %.2f %.2f} $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]"
puts $report "cell_area_um2     [format %.1f $cell_area]"
puts $report "macro_area_um2    [format %.1f $macro_area]"
puts $report "flops             $flops"
puts $report "utilization       [format %.4f $utilization]"
puts $report "pad_pitch_um      [format %.2f [expr {$inner / $pads_per_side}]]"
close $report
puts "floorplan: die $die_side um, core ${core_width} x ${core_height} um, utilization [format %.4f $utilization]"

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
