set settings [dict create NETLIST build/syn/dmd_chip.v GOLDEN {} SYN build/syn JOB build/syn/eqcheck SCAN 0 FILES {}]
foreach word $argv {
    set name [lindex [split $word =] 0]
    if {![dict exists $settings $name]} {
        error "unknown word $word (NETLIST=, GOLDEN=, SYN=, JOB=, SCAN=0|1, FILES=)"
    }
    dict set settings $name [string range $word [string length $name]+1 end]
}

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc write_text {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# The checker compares pads at their pins, so a constant on the scan_en port
# would stop at its pad. Both designs therefore get a wire in place of that
# input pad, which only buffers the port.
proc bypass_scan_enable_pad {text where} {
    set pad {(?w)^\s*sg13g2_IOPadIn\s+\\?u_pad_scan_en\s*\(([^;]*)\);\n}
    if {![regexp $pad $text -> pins] || ![regexp {\.p2c\(\s*(\S+)\s*\)} $pins -> net]} {
        error "$where has no input pad u_pad_scan_en"
    }
    regsub $pad $text "  assign $net = scan_en;\n" text
    return $text
}

# The RTL ties scan_out low and the chains drive it, so a netlist loses the
# port and its pads, as the reference loses the port.
proc remove_scan_outputs {text where} {
    set head [string first ";" $text]
    set header [string range $text 0 $head]
    if {![regsub {,\s*scan_out\M} $header {} header]} {
        error "$where has no port scan_out"
    }
    set text $header[string range $text $head+1 end]
    if {![regsub -line {^(\s*)output(\s+\[4:0\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
        error "$where does not declare scan_out as an output"
    }
    if {[regsub -all {(?w)^\s*\w+\s+\S+\s*\([^;]*\mscan_out\[[^;]*\);\n} $text {} text] != 5} {
        error "$where does not have one pad on each scan_out bit"
    }
    regsub -all {(?w)^\s*assign\s+scan_out\M[^;]*;\n} $text {} text
    return $text
}

proc netlist_copy {from to scan} {
    set text [read_text $from]
    if {$scan} {
        set text [remove_scan_outputs [bypass_scan_enable_pad $text $from] $from]
    }
    write_text $to $text
}

set netlist [dict get $settings NETLIST]
set golden [dict get $settings GOLDEN]
set syn [dict get $settings SYN]
set scan [dict get $settings SCAN]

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

netlist_copy $netlist $job/in/net.v $scan

if {$golden eq ""} {
    # reference from the RTL, with the MF_TAPS configuration of the synthesis run
    set sources [dict get $settings FILES]
    if {$sources eq ""} {
        set sources [lsort [glob rtl/*.v]]
    } else {
        set sources [split [string trim [read_text $sources]] \n]
    }
    set words [list --top dmd_chip -o $job/in/ref.v --findings $job/in/ref.found]
    foreach library $libraries {
        lappend words --lib $library
    }
    if {[file exists $syn/taps.v]} {
        lappend words --config dmd_chip_taps
        lappend sources $syn/taps.v
    }
    if {$scan} {
        lappend words --remove-port scan_out
    }
    exec gatesyn ref {*}$words {*}$sources 2> $job/ref.log
    if {$scan} {
        write_text $job/in/ref.v [bypass_scan_enable_pad [read_text $job/in/ref.v] "the reference"]
    }
    set designs [list {'in/ref.v', 'in/ref.v.boxes'} {'in/net.v', 'in/ref.v.boxes'}]

    # The netlist has to agree whatever an x of the reference holds, so an
    # unknown that the RTL lets reach a register or output fails the proof.
    set claim [list "mode: replace" "golden_x: free" "coarse_cells: true"]
    if {[file isdirectory $syn/stages]} {
        file copy $syn/stages $job/in/stages
        lappend claim "hints: \['in/stages'\]"
    }
} else {
    # Against the synthesized netlist the flow keeps every register under its
    # name, so they pair one to one. The test mode reset muxes leave logic that
    # cancels out before some clears, which such a pairing has to accept.
    netlist_copy $golden $job/in/golden.v $scan
    set designs [list {'in/golden.v'} {'in/net.v'}]
    set claim [list "registers: paired" "logic_that_cancels: allow"]
}

set file [open $job/job.yaml w]
puts $file "input_paths:"
foreach design $designs {
    puts $file "  - \[$design\]"
}
puts $file "verilog_design1_top: 'dmd_chip'"
puts $file "verilog_design2_top: 'dmd_chip'"
puts $file "liberty_files: \['[join $libraries "', '"]'\]"
foreach line $claim {
    puts $file $line
}
puts $file "clock: \['clk', 'adc_clk', 'spi_sck'\]"
# three clocks, so pulses on clocks and resets are left to the crossing checks
puts $file "control_rule: off"
if {$scan} {
    puts $file "constants: {scan_en: 0}"
}
puts $file "budget_wall_s: 3600"
puts $file "threads: 4"
puts $file "report_json: report.json"
puts $file "log_file: eqcheck.log"
close $file
puts $job
