set settings [dict create MF_TAPS {} OUT build/syn FILES {}]
if {[info exists env(MF_TAPS)]} {
    dict set settings MF_TAPS $env(MF_TAPS)
}
foreach word $argv {
    set name [lindex [split $word =] 0]
    if {![dict exists $settings $name]} {
        error "unknown word $word (MF_TAPS=, OUT=, FILES=)"
    }
    dict set settings $name [string range $word [string length $name]+1 end]
}
set taps [dict get $settings MF_TAPS]
if {$taps ne "" && (![string is integer -strict $taps] || $taps % 8 || $taps < 96 || $taps > 160)} {
    error "MF_TAPS must be a multiple of 8 from 96 to 160, not $taps"
}
set out [dict get $settings OUT]
file mkdir $out
set_thread_count 4

# libraries, slow corner, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads, scan flops, clock gates, latches, delay and three-state cells are not chosen
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2
}

# every register stays under its RTL name, never as its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources [dict get $settings FILES]
if {$sources eq ""} {
    set sources [lsort [glob rtl/*.v]]
} else {
    set list [open $sources]
    set sources [split [string trim [read $list]] \n]
    close $list
}

# The top has no parameter, so another MF_TAPS reaches the core through a
# configuration. Without one the RTL default stands.
file delete $out/taps.v
if {$taps eq ""} {
    read_rtl -top dmd_chip {*}$sources
} else {
    set config [open $out/taps.v w]
    puts $config "config dmd_chip_taps;"
    puts $config "  design dmd_chip;"
    puts $config "  instance dmd_chip.u_core use #(.MF_TAPS($taps));"
    puts $config "endconfig"
    close $config
    read_rtl -top dmd_chip -config dmd_chip_taps {*}$sources $out/taps.v
}

read_sdc constraints/dmd_chip_func.sdc

# wrapper cells stay as instantiated, including an always-enabled clock gate
set_dont_touch [get_cells {*.u_cell}]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/dmd_chip.v
