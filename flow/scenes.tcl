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
source $platform/setRC.tcl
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

# Extra hold margin at the SRAM inputs, and at the chain heads behind the scan_in pads. A
# pin's own uncertainty replaces the clock's, so the constraints' hold uncertainty of clk is
# read back and the margin added to it. The sign-off timer read the chain heads 0.12 ns worse
# in shift at the fast corner than this one (run r5), so they keep chain_head_margin.
proc sram_hold_margin {margin {head_margin 0}} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend pins [sta_pin [$inst findITerm A_CLK]] [sta_pin [$inst findITerm A_BIST_CLK]]
    }
  }
  set heads {}
  foreach pad [$::block getInsts] {
    if {[string match u_pad_scan_in_* [$pad getName]]} {
      foreach head [scan_heads [[$pad findITerm p2c] getNet]] {
        lappend heads [sta_pin [$head findITerm CLK]]
      }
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
    if {[llength $heads]} {
      set_clock_uncertainty -hold [expr {$base + $head_margin}] $heads
    }
  }
  set_scene func_slow
}

# the scan flops fed from a scan_in pad through buffers and delay cells
proc scan_heads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
