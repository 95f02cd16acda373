set settings [dict create TOP {} OUT {} FILES {}]
foreach word $argv {
    set name [lindex [split $word =] 0]
    if {![dict exists $settings $name]} {
        error "unknown word $word (TOP=, OUT=, FILES=)"
    }
    dict set settings $name [string range $word [string length $name]+1 end]
}
set top [dict get $settings TOP]
set out [dict get $settings OUT]
file mkdir $out
set_thread_count 2

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# registers keep their names and polarity, so that each pairs with its 1.1 namesake
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[dict get $settings FILES]
set_dont_touch [get_cells {*.u_cell}]
synthesize -stages $out/stages
write_netlist $out/net.v
