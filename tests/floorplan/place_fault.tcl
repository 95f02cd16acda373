source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_place.odb
set block [ord::get_db_block]
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
set report $results/faults/place_$::env(PLACE_FAULT).rpt
close [open $report w]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro $inst
    break
  }
}

switch $::env(PLACE_FAULT) {
  unmatched_constraint {
    with_output_to_variable extra {
      set_input_delay 1.0 -clock [lindex [all_clocks] 0] [get_ports no_such_port]
    }
    append sdc_log $extra
  }
  unconstrained_endpoint {
    foreach clock [all_clocks] {
      unset_output_delay -clock $clock [get_ports irq]
    }
  }
  illegal_macro {
    $macro setPlacementStatus PLACED
    $macro setOrient R90
  }
  open_supply {
    [$macro findITerm VDDARRAY!] disconnect
  }
  open_sram_grid {
    set box [$macro getBBox]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$box xMin] <= [$sbox xMin] && [$sbox xMax] <= [$box xMax]
            && [$box yMin] <= [$sbox yMin] && [$sbox yMax] <= [$box yMax]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
}

source flow/checks.tcl
