source [file join [file dirname [info script]] config.tcl]

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set constraints_dir [file dirname $::env(SDC_FILE)]
file mkdir $views $work

# cell views by corner
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams {
  lappend typ_libs $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corners [dict keys $corner_libs]

# Sourced files are copied in line, since the copy stands alone in the build folder, and a
# set_driving_cell line is left out. A source line of another form stops the copy.
proc copy_constraints {file channel} {
  set input [open $file]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      incr dropped [copy_constraints $sourced $channel]
    } elseif {[regexp {^\s*source\M} $line]} {
      error "$file: no file to copy in line in '$line'"
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index $line end] eq "\\"} {
        error "$file: set_driving_cell goes on past its line"
      }
      incr dropped
    } else {
      puts $channel $line
    }
  }
  close $input
  return $dropped
}

# OpenROAD's with_output_to_variable runs its body in a scope of its own and drops its
# errors, so reports and messages are taken here instead.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $text
}

proc report_file {file lines failures} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  puts $channel "\nchecks: [expr {[llength $failures] ? "FAILED" : "passed"}]"
  foreach failure $failures {
    puts $channel "  $failure"
    puts "check failed: $failure"
  }
  close $channel
  if {[llength $failures]} {
    exit 1
  }
}

proc count_text {counts} {
  join [lmap {key count} $counts {format "%s %d" $key $count}] {, }
}

set removed_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers {*}$fill_cells]


# the mode's constraints, for a model and for timing against it
proc model_constraints {mode file} {
  set channel [open $file w]
  set dropped [copy_constraints $::constraints_dir/dmd_chip_$mode.sdc $channel]
  close $channel
  return $dropped
}

# ports of the netlist view, as declared and bit by bit
proc netlist_ports {file} {
  set declarations {}
  set ports [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $msb $lsb $name]
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {![dict size $ports]} {
    error "no ports in $file"
  }
  return [list $declarations $ports]
}

# the block in a wrapper with the same ports
proc write_wrapper {file declarations} {
  set channel [open $file w]
  puts $channel "module views_top ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  puts $channel "  dmd_chip u_chip ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
  puts $channel endmodule
  close $channel
}

# rectangle a without rectangle b, in up to four pieces
proc rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $ax0 >= $bx1 || $by0 >= $ay1 || $ay0 >= $by1} {
    return [list $a]
  }
  set pieces {}
  if {$bx0 > $ax0} { lappend pieces [list $ax0 $ay0 $bx0 $ay1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $ay0 $ax1 $ay1] }
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  if {$by0 > $ay0} { lappend pieces [list $x0 $ay0 $x1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $x0 $by1 $x1 $ay1] }
  return $pieces
}

proc grown {rect distance} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

proc lef_rect {line} {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    error "unread LEF line '$line'"
  }
  lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}
}

proc lef_text {rect} {
  format "        RECT  %s ;" [join [lmap value $rect {string trimright [string trimright [format %.3f [expr {$value / 1000.0}]] 0] .}]]
}

# Pins and obstructions of an abstract, in nanometres: pins as name -> list of {layer rect},
# obstructions as layer -> list of rect.
proc read_abstract {file} {
  set pins [dict create]
  set obstructions [dict create]
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
    } elseif {[regexp {^  OBS$} $line]} {
      set section obs
    } elseif {[regexp {^  END\M} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "pin" && [string match "*RECT *" $line]} {
      dict lappend pins $pin [list $layer [lef_rect $line]]
    } elseif {$section eq "obs" && [string match "*RECT *" $line]} {
      dict lappend obstructions $layer [lef_rect $line]
    }
  }
  close $channel
  return [list $pins $obstructions]
}

# The abstract writer merges the bond pads' own obstructions over their pins on every layer.
# Each pin takes its bond pad's metal from its own layer to the top, and the obstructions of
# those layers give way around it by the layer's spacing.
proc open_pins {raw file extra spacing} {
  lassign [read_abstract $raw] pins obstructions
  set keepouts [dict create]
  dict for {pin shapes} $pins {
    foreach shape [concat $shapes [expr {[dict exists $extra $pin] ? [dict get $extra $pin] : {}}]] {
      lassign $shape layer rect
      dict lappend keepouts $layer [grown $rect [dict get $spacing $layer]]
    }
  }

  set input [open $raw]
  set output [open $file w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
      set port_rects {}
    } elseif {[regexp {^  OBS$} $line]} {
      set section obs
      set layers {}
      set boxes [dict create]
      puts $output $line
      continue
    } elseif {$section eq "pin" && [string match "*RECT *" $line]} {
      lappend port_rects [lef_rect $line]
    } elseif {$section eq "pin" && [regexp {^    END$} $line] && [dict exists $extra $pin]} {
      foreach shape [dict get $extra $pin] {
        lassign $shape layer rect
        if {$rect in $port_rects} {
          puts $output "      LAYER $layer ;"
          puts $output [lef_text $rect]
        }
      }
      set port_rects {}
    } elseif {$section eq "obs"} {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
        dict set boxes $layer {}
      } elseif {[string match "*RECT *" $line]} {
        dict lappend boxes $layer [lef_rect $line]
      } elseif {[regexp {^  END$} $line]} {
        foreach layer $layers {
          set pieces [dict get $boxes $layer]
          foreach keepout [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}] {
            set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $keepout}]]
          }
          puts $output "    LAYER $layer ;"
          foreach piece $pieces {
            puts $output [string range [lef_text $piece] 2 end]
          }
        }
        set section ""
        puts $output $line
      } else {
        error "unread LEF line '$line' in the obstructions of $raw"
      }
      continue
    } elseif {[regexp {^  END\M} $line]} {
      set section ""
    }
    puts $output $line
  }
  close $input
  close $output
}

# The extraction keeps the bond pads, which the netlist view leaves out. Each bond pad's pin
# becomes an internal node of its net, so that its capacitance stays on the port net.
proc fold_pads {raw file pad_nets} {
  set input [open $raw]
  set output [open $file w]
  set section header
  set indices [dict create]
  set pads [dict create]
  set folded 0
  while {[gets $input line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set indices [string map {\\ {}} $name] $index
      if {[dict exists $pad_nets $name]} {
        dict set pads $index [dict get $pad_nets $name]
        continue
      }
    } elseif {$section eq "names" && [string match "\*PORTS*" $line]} {
      set section ports
      dict for {index net} $pads {
        if {![dict exists $indices $net]} {
          error "bond pad net $net is not in the name map of $raw"
        }
        dict set pads $index [dict get $indices $net]
      }
    } elseif {[string match "\*D_NET *" $line]} {
      set section net
      set lines [list $line]
      continue
    } elseif {$section eq "net"} {
      lappend lines $line
      if {$line ne "*END"} {
        continue
      }
      set text [join $lines \n]
      set section nets
      set net_index [lindex [lindex $lines 0] 1]
      set found [regexp -all -inline {\*[0-9]+:pad\M} $text]
      set found [lsort -unique [lmap node $found {
        set index [lindex [split $node :] 0]
        expr {[dict exists $pads $index] ? $index : [continue]}
      }]]
      if {[llength $found]} {
        set next 0
        foreach {match node} [regexp -all -inline "\\$net_index:(\[0-9\]+)\\M" $text] {
          set next [expr {max($next, $node)}]
        }
        set kept {}
        foreach net_line $lines {
          if {[regexp {^\*I (\*[0-9]+):pad } $net_line -> index] && $index in $found} {
            continue
          }
          lappend kept $net_line
        }
        set text [join $kept \n]
        foreach index $found {
          if {[dict get $pads $index] ne $net_index} {
            error "bond pad $index lies on net [dict get $pads $index], not on $net_index, in $raw"
          }
          set text [string map [list "$index:pad " "$net_index:[incr next] " "$index:pad\n" "$net_index:$next\n"] $text]
          incr folded
        }
      }
      puts $output $text
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {$folded != [dict size $pads]} {
    error "folded $folded of the [dict size $pads] bond pads of $raw"
  }
  return $folded
}

# A port net joins its bond pad to its pad's pin by abutment and has no wire, so the extraction
# writes no section for it. Each gets one with its connections, a resistor of 0 ohm between
# them, and no capacitance, which leaves the pad pin's load to the pad's Liberty, as sign-off
# times it. Without the resistor the timer counts the net as partly annotated.
proc add_port_nets {extracted file} {
  set indices [dict create]
  set section header
  set input [open $extracted]
  set text [read $input]
  close $input
  foreach line [split $text \n] {
    if {$line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set indices [string map {\\ {}} $name] $index
    } elseif {$section eq "names" && $line ne ""} {
      break
    }
  }
  set codes {INPUT I OUTPUT O INOUT B}
  set sections {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {[regexp "\\n\\*D_NET [dict get $indices $name] " $text]} {
      error "the extraction already holds port net $name"
    }
    set port [dict get $indices [string map {\\ {}} [$bterm getName]]]
    set lines [list "*D_NET [dict get $indices $name] 0" "*CONN" "*P $port [dict get $codes [$bterm getIoType]]"]
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $::removed_cells} {
        continue
      }
      set mterm [$iterm getMTerm]
      set pin [dict get $indices [string map {\\ {}} [$inst getName]]]:[$mterm getName]
      lappend pins $pin
      lappend lines "*I $pin [dict get $codes [$mterm getIoType]] *D [$master getName]"
    }
    if {[llength $pins] != 1} {
      error "port net $name joins [llength $pins] cell pins"
    }
    lappend lines "*RES" "1 $port [lindex $pins 0] 0" "*END" ""
    lappend sections [join $lines \n]
  }
  set output [open $file w]
  puts -nonewline $output [string trimright $text \n]
  puts $output "\n"
  puts -nonewline $output [join $sections \n]
  close $output
  return [llength $sections]
}

# worst setup and hold path from each input and to each output, clock ports left out
proc port_paths {file} {
  set channel [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && [llength [get_clocks -quiet $name]]} {
      continue
    }
    set side_flag [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set ends [find_timing_paths $side_flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $channel [list $name $side none {}]
        continue
      }
      set end [lindex $ends 0]
      set kind [expr {[$end is_path_delay] ? "path_delay" : "clock"}]
      puts $channel [list $name $side $kind [format %.4f [sta::time_sta_ui [$end slack]]]]
    }
  }
  close $channel
}

proc read_port_paths {file} {
  set paths [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name side kind slack
    dict set paths [list $name $side] [list $kind $slack]
  }
  close $channel
  return $paths
}
switch $step {
  abstract {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_db $results/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # bond pad metal under each pin, from the pin's layer up
    set spacing [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        dict set spacing [$layer getName] [$layer getSpacing]
      }
    }
    set extra [dict create]
    foreach bterm [$block getBTerms] {
      set pads [lmap iterm [[$bterm getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70" ? $iterm : [continue]}
      }]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach iterm $pads {
            set inst [$iterm getInst]
            set bbox [$inst getBBox]
            if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] ne $rect} {
              continue
            }
            set master [$inst getMaster]
            foreach mpin [[$iterm getMTerm] getMPins] {
              foreach shape [$mpin getGeometry] {
                if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne [list 0 0 [$master getWidth] [$master getHeight]]} {
                  error "the pin of [$master getName] does not cover the cell on [[$shape getTechLayer] getName]"
                }
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $level} {
                  dict lappend extra [$bterm getName] [list [$layer getName] \
                    [list [expr {[lindex $rect 0] - [$die xMin]}] [expr {[lindex $rect 1] - [$die yMin]}] \
                          [expr {[lindex $rect 2] - [$die xMin]}] [expr {[lindex $rect 3] - [$die yMin]}]]]
                }
              }
            }
          }
        }
      }
    }
    puts "pins that take their bond pad's upper layers: [dict size $extra]"

    write_abstract_lef $work/dmd_chip_abstract.lef
    open_pins $work/dmd_chip_abstract.lef $views/dmd_chip.lef $extra $spacing
    write_verilog -remove_cells $removed_cells $views/dmd_chip.v

    # every mode behind the clock tree
    set ::clock_tree_built 1
    foreach mode $modes {
      read_sdc -mode $mode $constraints_dir/dmd_chip_$mode.sdc
    }
    foreach mode $modes {
      write_sdc -mode $mode $views/dmd_chip_$mode.sdc
    }
  }

  model {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_db $results/final.odb

    set model_sdc $work/${mode}_model_$corner.sdc
    set dropped [model_constraints $mode $model_sdc]
    puts "model constraints in $model_sdc, set_driving_cell lines left out: $dropped"

    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_spef $views/dmd_chip_$corner.spef
    write_timing_model -library_name dmd_chip_${mode}_$corner $views/dmd_chip_${mode}_$corner.lib
  }

  parasitics {
    set corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_db $results/final.odb
    set block [ord::get_db_block]
    source [file join [file dirname [info script]] parasitics.tcl]
    read_extracted $work/dmd_chip_extracted [list "" $corner]
    puts "port nets added without wire: [add_port_nets $work/dmd_chip_extracted_$corner.spef $views/dmd_chip_$corner.spef]"
    file delete $work/dmd_chip_extracted_$corner.spef
  }

  parasitics_release_1_3 {
    # the parasitics as release 1.3 delivered them, for the check's fault
    set corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_db $results/final.odb
    set block [ord::get_db_block]
    source [file join [file dirname [info script]] routing.tcl]
    extract_every_net $work/dmd_chip_extracted [list "" $corner]

    set pad_nets [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $removed_cells} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set pad_nets [$inst getName] [$net getName]
        }
      }
    }
    puts "bond pads folded into their port nets: [fold_pads $work/dmd_chip_extracted_$corner.spef $::env(VIEWS_SPEF_OUT) $pad_nets]"
    file delete $work/dmd_chip_extracted_$corner.spef $work/dmd_chip_extracted_$corner.spef.timing
  }

  check_abstract {
    set failures {}
    set lines {}
    lassign [netlist_ports $views/dmd_chip.v] declarations ports
    set outputs [llength [lsearch -all [dict values $ports] output]]
    lappend lines "netlist ports       [dict size $ports], $outputs of them outputs"

    # die of the routed design
    set channel [open $results/final.def]
    while {[gets $channel line] >= 0} {
      regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
      if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
        break
      }
    }
    close $channel
    if {![info exists x1] || ![info exists def_units]} {
      error "no DIEAREA in $results/final.def"
    }
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]

    # the abstract alone in an empty database
    read_lef $tech_lef
    read_lef $views/dmd_chip.lef
    set master [[ord::get_db] findMaster dmd_chip]
    if {$master eq "NULL"} {
      error "no macro dmd_chip in $views/dmd_chip.lef"
    }
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    lappend lines "lef size            [join $size { x }] um, class [$master getType]"
    if {$size != $die} {
      lappend failures "dmd_chip.lef is [join $size { x }] um, the routed die [join $die { x }] um"
    }

    set levels [dict create]
    set spacing [dict create]
    set width [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
        dict set spacing [$layer getName] [$layer getSpacing]
        dict set width [$layer getName] [$layer getWidth]
      }
    }
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lef_ports [dict create]
    set supplies [dict create]
    set pin_layers [dict create]
    set unreachable {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes 0
      set reached 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set layer [[$box getTechLayer] getName]
          dict incr pin_layers $layer
          if {$reached} {
            continue
          }

          # Reachable means open from the top down to the shape: what remains of it beside
          # every obstruction of its own layer, kept at the spacing, and under none of a
          # higher layer, must still hold a square of the widest wire on the way.
          set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          set landing 0
          dict for {above level} $levels {
            if {$level < [dict get $levels $layer]} {
              continue
            }
            set landing [expr {max($landing, [dict get $width $above])}]
            set distance [expr {$above eq $layer ? [dict get $spacing $layer] : 0}]
            foreach obstruction [expr {[dict exists $obstructions $above] ? [dict get $obstructions $above] : {}}] {
              set obstruction [grown $obstruction $distance]
              set next {}
              foreach piece $pieces {
                lappend next {*}[rect_minus $piece $obstruction]
              }
              set pieces $next
            }
          }
          foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 - $px0 >= $landing && $py1 - $py0 >= $landing} {
              set reached 1
              break
            }
          }
        }
      }
      if {!$shapes} {
        lappend failures "pin $name of dmd_chip.lef has no shape"
      } elseif {!$reached} {
        lappend unreachable $name
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supplies [$mterm getSigType] $name
      } else {
        dict set lef_ports $name [string tolower [$mterm getIoType]]
      }
    }
    foreach use {POWER GROUND} {
      if {![dict exists $supplies $use]} {
        lappend failures "dmd_chip.lef has no [string tolower $use] pin"
        dict set supplies $use {}
      }
    }
    set pin_count [llength [$master getMTerms]]
    lappend lines "lef pins            [dict size $lef_ports] signal, power [dict get $supplies POWER], ground [dict get $supplies GROUND]"
    lappend lines "lef pin shapes      [count_text $pin_layers]"
    lappend lines "lef obstructions    [count_text [dict map {layer boxes} $obstructions {llength $boxes}]]"
    lappend lines "pins open from the top [expr {$pin_count - [llength $unreachable]}] of $pin_count"
    if {[llength $unreachable]} {
      lappend failures "[llength $unreachable] pins of dmd_chip.lef lie under an obstruction, the first [lindex $unreachable 0]"
    }
    if {[lsort -stride 2 $lef_ports] ne [lsort -stride 2 $ports]} {
      lappend failures "the pins of dmd_chip.lef differ from the ports of dmd_chip.v"
    }
    report_file $work/check_abstract.rpt $lines $failures
  }

  check_block {
    set failures {}
    set lines {}
    lassign [netlist_ports $views/dmd_chip.v] declarations ports
    set outputs [llength [lsearch -all [dict values $ports] output]]
    read_lef $tech_lef
    read_lef $views/dmd_chip.lef

    # timing models, one library a mode and corner
    set scenes {}
    set arc_sets {}
    foreach mode $modes {
      foreach corner $corners {
        set library dmd_chip_${mode}_$corner
        read_liberty $views/$library.lib
        set cell [get_lib_cells -quiet $library/dmd_chip]
        if {$cell eq ""} {
          lappend failures "no cell dmd_chip in library $library"
          continue
        }
        lappend scenes $library
        set lib_ports [dict create]
        foreach port [get_lib_pins $library/dmd_chip/*] {
          if {![$port is_bus]} {
            dict set lib_ports [get_name $port] [get_property $port direction]
          }
        }
        if {[lsort -stride 2 $lib_ports] ne [lsort -stride 2 $ports]} {
          lappend failures "the pins of $library.lib differ from the ports of dmd_chip.v"
        }
        set arcs {}
        set roles [dict create]
        foreach arc_set [$cell timing_arc_sets] {
          set from [$arc_set from]
          lappend arcs [list [expr {$from eq "NULL" ? "" : [$from name]}] [[$arc_set to] name] [$arc_set role]]
          dict incr roles [$arc_set role]
        }
        dict set arc_sets $library [lsort $arcs]
        lappend lines [format "%-19s %d: %s" "$mode $corner arcs" [llength $arcs] [count_text [lsort -stride 2 $roles]]]
        # the scan outputs: clock to output arcs in shift, none where test_mode holds them low
        set scan_arcs 0
        foreach arc $arcs {
          if {[lindex $arc 0] eq "clk" && [string match {scan_out*} [lindex $arc 1]]} {
            incr scan_arcs
          }
        }
        set scan_ports [llength [lsearch -all -glob [dict keys $ports] {scan_out*}]]
        if {$mode eq "shift" && $scan_arcs < $scan_ports} {
          lappend failures "$library.lib has $scan_arcs clock to output arcs for $scan_ports scan outputs"
        } elseif {$mode ne "shift" && $scan_arcs} {
          lappend failures "$library.lib has $scan_arcs clock to output arcs into scan outputs that test_mode holds low"
        }
      }
      set first dmd_chip_${mode}_[lindex $corners 0]
      foreach corner [lrange $corners 1 end] {
        set library dmd_chip_${mode}_$corner
        if {[dict exists $arc_sets $library] && [dict exists $arc_sets $first] && [dict get $arc_sets $library] ne [dict get $arc_sets $first]} {
          lappend failures "$library.lib has other arcs than $first.lib"
        }
      }
      if {[dict exists $arc_sets $first]} {
        set untimed [lmap {name direction} $ports {
          expr {$direction eq "input" && [lsearch -exact -index 1 [dict get $arc_sets $first] $name] < 0 ? $name : [continue]}
        }]
        lappend lines "$mode inputs without a check: [join $untimed {, }]"
      }
    }

    # The block in a wrapper with the same ports, timed from the clock pins into no load.
    write_wrapper $work/views_top.v $declarations
    read_verilog $work/views_top.v
    set text [captured {
      link_design views_top
    }]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
      lappend failures "linking the models into the wrapper: $message"
    }
    foreach scene $scenes {
      define_scene $scene -liberty $scene
    }

    # clocks of the func constraints
    set channel [open $views/dmd_chip_func.sdc]
    foreach line [split [read $channel] \n] {
      if {[string match "create_clock *" $line]} {
        eval $line
      }
    }
    close $channel
    set_propagated_clock [all_clocks]

    # clock to output on each path, the arc's own delay. The scan outputs are left out: the
    # linked cell takes its arcs from the first library read (func), where test_mode holds
    # them low, so their shift arcs are judged above from the libraries' arc sets and by the
    # per-model checks, which read one library each. A path from an input (test_mode into a
    # scan output) is left out too.
    set scan_outputs [llength [lsearch -all -glob [dict keys $ports] {scan_out*}]]
    set delays [dict create]
    foreach scene $scenes {
      set expected [expr {$outputs - $scan_outputs}]
      foreach side {max min} {
        set text [captured {
          report_checks -scenes $scene -path_delay $side -from [all_clocks] -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1 -digits 3
        }]
        set values {}
        set scan_paths 0
        foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
          set times [lmap {match delay} [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] u_chip/\S+ \(dmd_chip\)$} $path] {set delay}]
          if {[llength $times] == 2} {
            if {[regexp -line {^Endpoint: scan_out} $path]} {
              incr scan_paths
            } else {
              lappend values [lindex $times 1]
            }
          }
        }
        if {[llength $values] != $expected} {
          lappend failures "[llength $values] of $outputs outputs have a $side path from a clock pin in $scene, $expected expected"
        }
        if {$scan_paths} {
          lappend failures "$scan_paths scan outputs have a $side path from a clock pin in $scene, whose linked arcs hold them low"
        }
        dict set delays $scene $side [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : 0.0}]
      }
      lappend lines [format "%-19s max %.3f ns, min %.3f ns" "[string map {dmd_chip_ {} _ { }} $scene] clock to output" \
        [dict get $delays $scene max] [dict get $delays $scene min]]
    }
    # The fastest output of a mode must be faster at each corner, the slowest no slower.
    foreach mode $modes {
      foreach side {max min} {
        set values [lmap corner $corners {
          set scene dmd_chip_${mode}_$corner
          expr {[dict exists $delays $scene] ? [dict get $delays $scene $side] : [continue]}
        }]
        set falling [expr {[lsort -real -decreasing $values] eq $values && [llength $values] == [llength $corners]}]
        if {$side eq "min" && [llength [lsort -unique $values]] != [llength $values]} {
          set falling 0
        }
        if {!$falling} {
          lappend failures "the $mode $side clock-to-output does not fall from [join $corners { to }]: [join $values {, }] ns"
        }
      }
    }
    report_file $work/check_block.rpt $lines $failures
  }

  port_timing {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_verilog $views/dmd_chip.v
    link_design dmd_chip
    set model_sdc $work/${mode}_flat_$corner.sdc
    model_constraints $mode $model_sdc
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set text [captured {
      read_spef $views/dmd_chip_$corner.spef
    }]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
      error "reading dmd_chip_$corner.spef: $message"
    }
    port_paths $work/ports_${mode}_${corner}_flat.txt

    # A model has no credit for the clock path that launch and capture share.
    set ::sta_crpr_enabled 0
    port_paths $work/ports_${mode}_${corner}_shared.txt
  }

  check_model {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set library dmd_chip_${mode}_$corner
    set tolerance 0.02
    set failures {}
    set lines {}
    lassign [netlist_ports $views/dmd_chip.v] declarations ports

    read_lef $tech_lef
    read_lef $views/dmd_chip.lef
    read_liberty $views/$library.lib
    write_wrapper $work/views_top_${mode}_$corner.v $declarations
    read_verilog $work/views_top_${mode}_$corner.v
    link_design views_top
    set model_sdc $work/${mode}_wrapper_$corner.sdc
    model_constraints $mode $model_sdc
    set ::clock_tree_built 1
    set text [captured {
      read_sdc $model_sdc
    }]
    set inside [llength [regexp -all -inline -line {^.*STA-0349.*$} $text]]
    lappend lines "$library against the flat timing of dmd_chip.v on dmd_chip_$corner.spef, port nets at their pin loads, $mode constraints"
    lappend lines "names inside the block that the constraints find no more: $inside"
    port_paths $work/ports_${mode}_${corner}_model.txt

    set model [read_port_paths $work/ports_${mode}_${corner}_model.txt]
    set flat [read_port_paths $work/ports_${mode}_${corner}_flat.txt]
    set shared [read_port_paths $work/ports_${mode}_${corner}_shared.txt]
    set compared 0
    set worst {0.0 {}}
    set credit {0.0 {}}
    set bounded {}
    set model_only {}
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
      lassign $key name side
      lassign [expr {[dict exists $flat $key] ? [dict get $flat $key] : {none {}}}] flat_kind flat_slack
      lassign [expr {[dict exists $model $key] ? [dict get $model $key] : {none {}}}] model_kind model_slack
      if {$flat_kind eq "path_delay"} {
        lappend bounded "$name $side"
        continue
      }
      if {$flat_kind eq "none" && $model_kind eq "none"} {
        continue
      }
      if {$flat_kind eq "none"} {
        lappend model_only "$name $side"
        continue
      }
      if {$model_kind eq "none"} {
        lappend failures "$name has a $side path in the flat timing ($flat_slack ns) and none in $library.lib"
        continue
      }
      set reference [lindex [dict get $shared $key] 1]
      set difference [expr {$model_slack - $reference}]
      incr compared
      if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference "$name $side"]
      }
      if {$flat_slack - $reference > [lindex $credit 0]} {
        set credit [list [expr {$flat_slack - $reference}] "$name $side"]
      }
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s slack %.3f ns in %s.lib, %.3f ns flat without the shared clock path credit" $name $side $model_slack $library $reference]
      }
    }
    lappend lines "port paths compared $compared, tolerance $tolerance ns"
    lappend lines [format "largest difference  %.4f ns (%s)" {*}$worst]
    lappend lines [format "shared clock credit %.4f ns (%s), which the model cannot give" {*}$credit]
    lappend lines "bounded by set_max_delay from or to a pin, which Liberty cannot hold: [join $bounded {, }]"
    lappend lines "timed in the model only: [join $model_only {, }]"
    report_file $work/check_model_${mode}_$corner.rpt $lines $failures
  }
  check_timing {
    set corner $::env(VIEWS_CORNER)
    set libs [dict get $corner_libs $corner]
    set failures {}
    set lines {}

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_verilog $views/dmd_chip.v
    set text [captured {
      link_design dmd_chip
    }]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
      lappend failures "linking dmd_chip.v: $message"
    }
    set kinds [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr kinds [[$inst getMaster] getType]
    }
    lappend lines "netlist             [count_text [lsort -stride 2 $kinds]], ports [llength [get_ports *]]"

    # Each view of the constraints is timed beside its source in constraints/, which needs
    # every mode read before the first scene.
    set ::clock_tree_built 1
    foreach mode $modes {
      set text [captured {
        read_sdc -mode ${mode}_view $views/dmd_chip_$mode.sdc
      }]
      if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
        lappend failures "reading dmd_chip_$mode.sdc: $message"
      }
      read_sdc -mode ${mode}_source $constraints_dir/dmd_chip_$mode.sdc
    }
    foreach mode $modes {
      foreach kind {view source} {
        define_scene ${mode}_$kind -mode ${mode}_$kind -liberty $libs
      }
    }

    # parasitics on every net
    set text [captured {
      read_spef $views/dmd_chip_$corner.spef
    }]
    set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
    if {[llength $messages]} {
      lappend failures "[llength $messages] messages reading dmd_chip_$corner.spef, the first: [lindex $messages 0]"
    }
    set text [captured {
      report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers} $text -> unannotated listed partial]} {
      error "unread report of the annotation: $text"
    }
    set first [lindex [string trim $listed] 0]
    lappend lines "spef                [llength [get_nets *]] nets, $unannotated drivers without parasitics, $partial in part"
    if {$unannotated || $partial} {
      lappend failures "dmd_chip_$corner.spef leaves $unannotated drivers without parasitics and $partial in part[expr {$first eq "" ? "" : ", the first $first"}]"
    }

    lappend lines "\ntiming by mode, ns"
    foreach mode $modes {
      set reports {}
      foreach kind {view source} {
        set scene ${mode}_$kind
        set_mode $scene
        set text [captured {
          report_clock_properties
          foreach side {max min} {
            report_checks -scenes $scene -path_delay $side -format end -group_path_count 1 -endpoint_path_count 1 -digits 4
            report_checks -scenes $scene -path_delay $side -to [all_outputs] -format end -group_path_count 1000 -endpoint_path_count 1 -digits 4
            report_checks -scenes $scene -path_delay $side -from [all_inputs -no_clocks] -format end -group_path_count 1000 -endpoint_path_count 1 -digits 4
          }
        }]
        dict set reports $kind $text
      }
      # the lines are compared as sets: endpoints of equal slack may come in either order
      if {[lsort [split [dict get $reports view] \n]] ne [lsort [split [dict get $reports source] \n]]} {
        foreach kind {view source} {
          set channel [open $work/timing_${corner}_${mode}_$kind.txt w]
          puts $channel [dict get $reports $kind]
          close $channel
        }
        lappend failures "dmd_chip_$mode.sdc times otherwise than $constraints_dir/dmd_chip_$mode.sdc, see $work/timing_${corner}_${mode}_*.txt"
      }
      set scene ${mode}_view

      # Outputs without a setup check, the source pin of a generated clock aside. check_setup
      # answers for all modes at once, so each output is asked in the scene of the view.
      set_mode $scene
      set sources {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend sources [get_full_name $source]
        }
      }
      set endpoints {}
      set clock_pins {}
      set held_low {}
      foreach port [get_ports *] {
        if {[get_property $port direction] ne "output"} {
          continue
        }
        set text [captured {
          report_checks -scenes $scene -path_delay max -to $port -format end
        }]
        if {[string match "*No paths found*" $text]} {
          if {[get_full_name $port] in $sources} {
            lappend clock_pins [get_full_name $port]
          } elseif {$mode ne "shift" && [string match {scan_out*} [get_full_name $port]]} {
            # held low by test_mode outside shift
            lappend held_low [get_full_name $port]
          } else {
            lappend endpoints [get_full_name $port]
          }
        } elseif {[string first [get_full_name $port] $text] < 0} {
          error "unread report of the checks to [get_full_name $port]: $text"
        }
      }
      lappend lines [format "%-6s setup %7.3f  tns %8.3f  hold %7.3f  tns %8.3f  outputs unchecked %d%s%s" $mode \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene] [llength $endpoints] \
        [expr {[llength $clock_pins] ? " (clock source [join $clock_pins {, }] aside)" : ""}] \
        [expr {[llength $held_low] ? " ([llength $held_low] scan outputs held low aside)" : ""}]]
      if {[llength $endpoints]} {
        lappend failures "dmd_chip_$mode.sdc leaves [llength $endpoints] outputs unconstrained, the first [lindex $endpoints 0]"
      }
    }
    report_file $work/check_timing_$corner.rpt $lines $failures
  }

  check_signoff {
    # The delivered netlist, parasitics and constraints against sign-off's timing of the same
    # build, endpoint by endpoint, one mode and corner a session as sign-off times them. Setup
    # and recovery are read at the slow corner, hold and removal at the fast one.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set side [dict get {slow max fast min} $corner]
    set tolerance 0.005
    set failures {}
    set lines {}

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_verilog $views/dmd_chip.v
    link_design dmd_chip
    set ::clock_tree_built 1
    read_sdc $views/dmd_chip_$mode.sdc
    set text [captured {
      read_spef $views/dmd_chip_$corner.spef
    }]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
      lappend failures "reading dmd_chip_$corner.spef: $message"
    }
    set sram_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $srams} {
        lappend sram_insts [$inst getName]
      }
    }

    # sign-off's slack of each endpoint, and where its worst path starts
    set file $::env(VIEWS_SIGNOFF)/$mode/$signoff_corner/sta.tsv
    if {![file exists $file]} {
      error "no sign-off timing $file"
    }
    set reference [dict create]
    set starts [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
        continue
      }
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "unread line in $file: $line"
      }
      lassign $fields - - role - slack pin start
      if {![dict exists $reference $pin] || $slack < [dict get $reference $pin]} {
        dict set reference $pin $slack
        dict set starts $pin $start
      }
    }
    close $channel
    if {![dict size $reference]} {
      error "no $side slacks in $file"
    }

    # the view's slack of each endpoint
    set text [captured {
      report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 6
    }]
    set timed [dict create]
    set rows 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
        if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
          dict set timed $pin $slack
        }
        incr rows
      }
    }
    if {!$rows || $rows != [regexp -all {\((?:MET|VIOLATED)\)} $text]} {
      error "read $rows of the [regexp -all {\((?:MET|VIOLATED)\)} $text] endpoints of $mode"
    }

    # Sign-off also ends the bounded paths from rst_n and spi_cs_n at the bond pads' pins,
    # which the netlist leaves out.
    set bond_pads {}
    foreach pin [dict keys $reference] {
      if {[string match IO_BOND_*/pad $pin]} {
        lappend bond_pads $pin
        dict unset reference $pin
      }
    }

    # ports, the SRAMs' pins and the rest
    set classes [dict create ports {} srams {} internal {}]
    set missing {}
    foreach pin [lsort -unique [concat [dict keys $reference] [dict keys $timed]]] {
      if {![dict exists $reference $pin] || ![dict exists $timed $pin]} {
        lappend missing $pin
        continue
      }
      set start [dict get $starts $pin]
      if {[string first / $pin] < 0 || [string first / $start] < 0} {
        set class ports
      } elseif {[file dirname $pin] in $sram_insts || [file dirname $start] in $sram_insts} {
        set class srams
      } else {
        set class internal
      }
      dict lappend classes $class $pin
    }
    lappend lines "dmd_chip.v on dmd_chip_$corner.spef with dmd_chip_$mode.sdc, against sign-off's $mode $signoff_corner timing"
    lappend lines "endpoint slacks ($side), tolerance $tolerance ns"
    lappend lines "bond pad pins that sign-off times and the netlist leaves out: [llength $bond_pads]\n"
    lappend lines [format "%-9s %9s %10s %10s %11s  %s" class endpoints view signoff difference "largest at"]
    if {[llength $missing]} {
      lappend failures "[llength $missing] endpoints timed on one side only, the first [lindex $missing 0]"
    }
    dict for {class pins} $classes {
      if {![llength $pins]} {
        lappend failures "no $class endpoints"
        continue
      }
      set worst_view {}
      set worst_signoff {}
      set largest {0.0 {}}
      set beyond 0
      foreach pin $pins {
        set view [dict get $timed $pin]
        set signoff [dict get $reference $pin]
        set worst_view [expr {$worst_view eq "" ? $view : min($worst_view, $view)}]
        set worst_signoff [expr {$worst_signoff eq "" ? $signoff : min($worst_signoff, $signoff)}]
        set difference [expr {$view - $signoff}]
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference $pin]
        }
        if {abs($difference) > $tolerance} {
          incr beyond
        }
      }
      lappend lines [format "%-9s %9d %10.4f %10.4f %11.4f  %s" $class [llength $pins] $worst_view $worst_signoff {*}$largest]
      if {$beyond} {
        lappend failures [format "%s: %d endpoints beyond %.3f ns of sign-off, the largest %.4f ns at %s" \
          $class $beyond $tolerance {*}$largest]
      }
    }
    set worst_view [sta::worst_slack -$side]
    set worst_signoff [tcl::mathfunc::min {*}[dict values $reference]]
    lappend lines [format "%-9s %9s %10.4f %10.4f %11.4f" worst "" $worst_view $worst_signoff [expr {$worst_view - $worst_signoff}]]
    if {abs($worst_view - $worst_signoff) > $tolerance} {
      lappend failures [format "worst %s slack %.4f ns, sign-off %.4f ns" $side $worst_view $worst_signoff]
    }
    report_file $work/check_signoff_${mode}_$corner.rpt $lines $failures
  }

  default {
    error "unknown step $step"
  }
}
