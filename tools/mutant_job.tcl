set settings [dict create NETLIST {} STAGES {} FILES {} JOB {}]
foreach word $argv {
    set name [lindex [split $word =] 0]
    if {![dict exists $settings $name]} {
        error "unknown word $word (NETLIST=, STAGES=, FILES=, JOB=)"
    }
    dict set settings $name [string range $word [string length $name]+1 end]
}

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so the job lives in the real build folder with its inputs in in/.
set job [dict get $settings JOB]
file delete -force $job
file mkdir $job/in
set job [exec realpath $job]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# reference from the unmutated RTL, candidate the mutant's netlist
file copy [dict get $settings NETLIST] $job/in/net.v
file copy [dict get $settings STAGES] $job/in/stages
set words [list --top dmd_chip -o $job/in/ref.v --findings $job/in/ref.found]
foreach library $libraries {
    lappend words --lib $library
}
set sources [split [string trim [read_text [dict get $settings FILES]]] \n]
exec gatesyn ref {*}$words {*}$sources 2> $job/ref.log

# Both designs start from rst_n held for eight ticks, with registers free to
# pair by behaviour, in function mode. The netlist has to agree whatever an
# x of the reference holds, as in the RTL proof of synthesis.
set file [open $job/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: 'dmd_chip'"
puts $file "verilog_design2_top: 'dmd_chip'"
puts $file "liberty_files: \['[join $libraries "', '"]'\]"
puts $file "mode: reset"
puts $file "reset: {rst_n: 0}"
puts $file "reset_cycles: 8"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "hints: \['in/stages'\]"
puts $file "clock: \['clk', 'adc_clk', 'spi_sck'\]"
puts $file "control_rule: off"
puts $file "constants: {scan_en: 0, test_mode: 0, bist_en: 0}"
puts $file "budget_wall_s: 900"
puts $file "threads: 4"
puts $file "report_json: report.json"
puts $file "log_file: eqcheck.log"
close $file
puts $job
