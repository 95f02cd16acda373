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

