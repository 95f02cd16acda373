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

switch $step {
  abstract {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_db $results/final.odb

    write_abstract_lef $views/dmd_chip.lef
    write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers {*}$fill_cells] $views/dmd_chip.v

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
    set corner $::env(VIEWS_CORNER)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_db $results/final.odb
    set block [ord::get_db_block]
    source [file join [file dirname [info script]] routing.tcl]

    # The board's driving cell would count into every arc of the model.
    set model_sdc $work/func_model_$corner.sdc
    set channel [open $model_sdc w]
    set dropped [copy_constraints $constraints_dir/dmd_chip_func.sdc $channel]
    close $channel
    puts "model constraints in $model_sdc, set_driving_cell lines left out: $dropped"

    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_extracted $work/dmd_chip_$corner.spef
    write_timing_model -library_name dmd_chip_$corner $views/dmd_chip_$corner.lib
  }

  check_block {
    set failures {}
    set lines {}

    # ports of the netlist view, bit by bit
    set declarations {}
    set ports [dict create]
    set channel [open $views/dmd_chip.v]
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
      error "no ports in $views/dmd_chip.v"
    }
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

    # abstract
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
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lef_ports [dict create]
    set supplies [dict create]
    set pin_layers [dict create]
    set covered {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set layer [[$box getTechLayer] getName]
          dict incr pin_layers $layer
          foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
            lassign $obstruction x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
              lappend covered $name
              break
            }
          }
        }
      }
      if {!$shapes} {
        lappend failures "pin $name of dmd_chip.lef has no shape"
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
    lappend lines "lef pins            [dict size $lef_ports] signal, power [dict get $supplies POWER], ground [dict get $supplies GROUND]"
    lappend lines "lef pin shapes      [count_text $pin_layers]"
    lappend lines "lef obstructions    [count_text [dict map {layer boxes} $obstructions {llength $boxes}]]"
    lappend lines "pins under an obstruction of their layer: [llength [lsort -unique $covered]]"
    if {[lsort -stride 2 $lef_ports] ne [lsort -stride 2 $ports]} {
      lappend failures "the pins of dmd_chip.lef differ from the ports of dmd_chip.v"
    }

    # timing models, one library a corner
    set arc_sets {}
    foreach corner $corners {
      read_liberty $views/dmd_chip_$corner.lib
      set cell [get_lib_cells -quiet dmd_chip_$corner/dmd_chip]
      if {$cell eq ""} {
        lappend failures "no cell dmd_chip in library dmd_chip_$corner"
        continue
      }
      set lib_ports [dict create]
      foreach port [get_lib_pins dmd_chip_$corner/dmd_chip/*] {
        if {![$port is_bus]} {
          dict set lib_ports [get_name $port] [get_property $port direction]
        }
      }
      if {[lsort -stride 2 $lib_ports] ne [lsort -stride 2 $ports]} {
        lappend failures "the pins of dmd_chip_$corner.lib differ from the ports of dmd_chip.v"
      }
      set arcs {}
      set roles [dict create]
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        lappend arcs [list [expr {$from eq "NULL" ? "" : [$from name]}] [[$arc_set to] name] [$arc_set role]]
        dict incr roles [$arc_set role]
      }
      dict set arc_sets $corner [lsort $arcs]
      lappend lines [format "%-19s %d: %s" "$corner arcs" [llength $arcs] [count_text [lsort -stride 2 $roles]]]
    }
    foreach corner [lrange $corners 1 end] {
      if {[dict exists $arc_sets $corner] && [dict get $arc_sets $corner] ne [dict get $arc_sets [lindex $corners 0]]} {
        lappend failures "dmd_chip_$corner.lib has other arcs than dmd_chip_[lindex $corners 0].lib"
      }
    }
    set untimed [lmap {name direction} $ports {
      expr {$direction eq "input" && [lsearch -exact -index 1 [dict get $arc_sets [lindex $corners 0]] $name] < 0 ? $name : [continue]}
    }]
    lappend lines "inputs without a check: [join $untimed {, }]"

    # The block in a wrapper with the same ports, timed from the clock pins into no load.
    set channel [open $work/views_top.v w]
    puts $channel "module views_top ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
    foreach declaration $declarations {
      lassign $declaration direction msb lsb name
      puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $channel "  dmd_chip u_chip ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $work/views_top.v
    set text [captured {
      link_design views_top
    }]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text message]} {
      lappend failures "linking the models into the wrapper: $message"
    }

    foreach corner $corners {
      define_scene $corner -liberty dmd_chip_$corner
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

    # clock to output on each path, from its clock pin
    set delays [dict create]
    foreach corner $corners {
      foreach side {max min} {
        set text [captured {
          report_checks -scenes $corner -path_delay $side -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1 -digits 3
        }]
        set values {}
        foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
          set times [lmap {match time} [regexp -all -inline -line {^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] u_chip/\S+ \(dmd_chip\)$} $path] {set time}]
          if {[llength $times] == 2} {
            lappend values [expr {[lindex $times 1] - [lindex $times 0]}]
          }
        }
        if {[llength $values] != $outputs} {
          lappend failures "[llength $values] of $outputs outputs have a $side path from a clock pin at $corner"
        }
        dict set delays $corner $side [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : 0.0}]
      }
      lappend lines [format "%-19s max %.3f ns, min %.3f ns" "$corner clock to output" [dict get $delays $corner max] [dict get $delays $corner min]]
    }
    foreach side {max min} {
      set values [lmap corner $corners {dict get $delays $corner $side}]
      if {[lsort -real -decreasing $values] ne $values || [llength [lsort -unique $values]] != [llength $values]} {
        lappend failures "the $side clock-to-output does not fall from [join $corners { to }]: [join $values {, }] ns"
      }
    }
    report_file $work/check_block.rpt $lines $failures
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

    # parasitics on every net but those of the ports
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
    set block [ord::get_db_block]
    set port_nets [lsort -unique [lmap bterm [$block getBTerms] {[$bterm getNet] getName}]]
    set others 0
    foreach pin [split [string trim $listed] \n] {
      set pin [string trim $pin]
      set term [expr {[string first / $pin] < 0 ? [$block findBTerm $pin] : [$block findITerm $pin]}]
      if {$term eq "NULL" || [[$term getNet] getName] ni $port_nets} {
        incr others
      }
    }
    lappend lines "spef                [llength [get_nets *]] nets, $unannotated drivers without parasitics, $partial in part"
    if {$unannotated != [llength $port_nets] || $others || $partial} {
      lappend failures "dmd_chip_$corner.spef leaves $unannotated drivers without parasitics ($others off the [llength $port_nets] port nets) and $partial in part"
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
      if {[dict get $reports view] ne [dict get $reports source]} {
        foreach kind {view source} {
          set channel [open $work/timing_${corner}_${mode}_$kind.txt w]
          puts $channel [dict get $reports $kind]
          close $channel
        }
        lappend failures "dmd_chip_$mode.sdc times otherwise than $constraints_dir/dmd_chip_$mode.sdc, see $work/timing_${corner}_${mode}_*.txt"
      }
      set scene ${mode}_view
      lappend lines [format "%-6s setup %7.3f  tns %8.3f  hold %7.3f  tns %8.3f" $mode \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    report_file $work/check_timing_$corner.rpt $lines $failures
  }

  default {
    error "unknown step $step"
  }
}
