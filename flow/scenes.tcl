source [file join [file dirname [info script]] clock_source.tcl]

# every mode at the slow and the fast corner; the slow libraries are read already
foreach lib $fast_libs {
  read_liberty $lib
}
set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode $modes {
  read_sdc -mode $mode $constraints_dir/dmd_chip_$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_scene func_slow
source [file join [file dirname [info script]] parasitics.tcl]
corner_rc [scene_corners]
set_dont_use $dont_use

proc read_constraints {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::constraints_dir/dmd_chip_$mode.sdc
  }
  set_scene func_slow
}

# worst setup and hold slack and setup TNS of each scene
proc scene_slacks {} {
  set lines {}
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      lappend lines [format "%-11s setup %7.3f  tns %9.3f  hold %7.3f  hold_tns %8.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }
  return $lines
}

# Extra hold margin at the SRAM inputs. A pin's own uncertainty replaces the clock's, so the
# constraints' hold uncertainty of clk is read back and the margin added to it.
proc sram_hold_margin {margin} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend pins [sta_pin [$inst findITerm A_CLK]] [sta_pin [$inst findITerm A_BIST_CLK]]
    }
  }
  foreach mode $::modes {
    set_scene ${mode}_slow
    set file [file join $::results constraints_$mode.sdc]
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \{?clk\}?$} $text -> base]} {
      error "no hold uncertainty of clk in mode $mode"
    }
    set_clock_uncertainty -hold [expr {$base + $margin}] $pins
  }
  set_scene func_slow
}

# Paths of the gate enable report: from the registers on clk through the preset and clear arcs
# into the enables of the core gates, in func and bist. Every other path through a clear pin
# stays untimed.
proc time_enables_through_resets {} {
  set ::sta_preset_clear_arcs_enabled 1
  set clear_pins [concat [get_pins -hierarchical -quiet -filter "lib_pin_name == RESET_B"] \
    [get_pins -hierarchical -quiet -filter "lib_pin_name == SET_B"]]
  set outputs [all_registers -output_pins]
  set ends [concat [all_registers -data_pins] [all_outputs]]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  # the reset synchronizers' outputs fall with rst_n, without a clock
  set on_clk [dict create]
  foreach cell [all_registers -clock clk] {
    if {![string match u_core.u_clock_reset.u_*_sync.* [get_full_name $cell]]} {
      dict set on_clk [get_full_name $cell] 1
    }
  }
  set starts [all_inputs]
  foreach cell [all_registers] {
    if {![dict exists $on_clk [get_full_name $cell]]} {
      lappend starts $cell
    }
  }
  foreach mode $::modes {
    set_scene ${mode}_slow
    set gates {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
      set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {get_full_name $clock}]
      if {$mode ni {func bist} || "clk" ni $clocks} {
        lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
      }
    }
    set_false_path -through $clear_pins -through $outputs -to [concat $ends $gates]
    set_false_path -from $starts -through $clear_pins -through $outputs
  }
  set_scene func_slow
}
