proc fail {message} {
  puts stderr "power: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Routed database at sign-off's power corner (typical, 1.2 V and 25 C, the kit's own
# Liberty), the mission-mode constraints with propagated clocks and the extracted parasitics.
# The extraction rules have no corner of their own, so the slow corner's SPEF serves.
proc open_session {} {
  uplevel #0 {source flow/config.tcl}
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set ::typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  foreach sram $::srams {
    lappend ::typical_libs $::sram_dir/lib/${sram}_typ_1p20V_25C.lib
  }

  read_lef [need_file $::tech_lef]
  foreach lef $::cell_lefs { read_lef [need_file $lef] }
  foreach lib $::typical_libs { read_liberty [need_file $lib] }
  read_db [need_file [need_env POWER_ODB]]
  set ::block [ord::get_db_block]
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc [need_file constraints/dmd_chip_func.sdc]]
  read_spef [need_file [need_env POWER_SPEF]]
}

# SAIF from the simulator: one scope holds every net of the flat netlist. Each net's toggle
# count and time high go to all pins on it, as transitions per ns and a duty.
proc read_activity {saif scope} {
  set channel [open [need_file $saif]]
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)} $text -> step unit]} {
    fail "no TIMESCALE in $saif"
  }
  if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration <= 0} {
    fail "no DURATION in $saif"
  }
  set step_ns [expr {$step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
  set window_ns [expr {$duration * $step_ns}]

  set sta_nets [dict create]
  foreach net [get_nets *] {
    dict set sta_nets [string map {\\ {}} [get_full_name $net]] $net
  }

  set path {}
  set section {}
  set found 0
  set annotated 0
  set nets_seen 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      set section instance
    } elseif {$line eq "(NET"} {
      set section net
    } elseif {$line eq ")"} {
      if {$section eq "net"} {
        set section instance
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {$section eq "net" && [join $path /] eq $scope} {
      if {![regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)(?:\s+\(IG \d+\))?\)$} \
              $line -> name t0 t1 tx tc]} {
        fail "unread line in $saif: $line"
      }
      incr nets_seen
      set name [string map {\\ {}} $name]
      if {![dict exists $sta_nets $name]} {
        continue
      }
      set known [expr {$t0 + $t1}]
      set duty [expr {$known > 0 ? double($t1) / $known : 0.0}]
      set density [expr {$tc / $window_ns}]
      set pins [get_pins -quiet -of_objects [dict get $sta_nets $name]]
      if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
      }
      dict set ::net_activity $name [list $density $duty]
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
      incr found
    } elseif {[regexp {^\(} $line] && $section eq "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)} $line]} {
      fail "unread line in $saif: $line"
    }
  }
  if {$nets_seen == 0} {
    fail "no net under the scope $scope in $saif"
  }
  return [list $window_ns $found [dict size $sta_nets] $annotated]
}
