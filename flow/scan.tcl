source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_en [$scan_en_pin getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en_core]
  $scan_en_pin connect $scan_en
}

# clock gates must already take their test enable from scan_en, buffered or not
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]
      && [buffered_source [[$inst findITerm SCE] getNet]] ne $scan_en} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}

# swap each flop for its scan twin under the same name, scan enable on scan_en
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set flop [$master getName]
  if {![dict exists $scan_twins $flop]} {
    set listed 0
    foreach pattern $scan_exempt {
      if {[string match $pattern $flop]} {
        set listed 1
      }
    }
    if {!$listed} {
      error "[$inst getName] is a $flop, which has no scan twin"
    }
    incr exempt
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
global_connect

# utilization at the start of placement
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $results/2_3_scan.rpt w]
puts $report "scan_flops        $swapped"
puts $report "other_sequential  $exempt"
puts $report "cell_area_um2     [format %.1f $cell_area]"
puts $report "macro_area_um2    [format %.1f $macro_area]"
puts $report "utilization       [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $report
puts "scan: $swapped flops swapped, utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"

write_db $results/2_3_scan.odb
write_def $results/2_3_scan.def
