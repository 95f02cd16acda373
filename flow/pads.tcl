# package order, each side listed from the corner where it starts
set pad_sides {
  IO_WEST {
    u_pad_clk u_pad_vdd_w1 u_pad_vss_w1 u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_iovdd_w1 u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_iovss_w1
    u_pad_scan_in_3 u_pad_scan_in_4 u_pad_vdd_w2 u_pad_scan_out_0 u_pad_scan_out_1
    u_pad_vss_w2 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_scan_out_4
  }
  IO_NORTH {
    u_pad_irq u_pad_lock u_pad_iovss_n2 u_pad_sym_data_0 u_pad_sym_data_1 u_pad_sym_data_2
    u_pad_iovdd_n2 u_pad_sym_data_3 u_pad_sym_data_4 u_pad_vdd_n3 u_pad_sym_clk u_pad_vss_n3
    u_pad_sym_valid u_pad_sym_data_5 u_pad_iovss_n3 u_pad_sym_data_6 u_pad_sym_data_7
    u_pad_iovdd_n3 u_pad_sym_data_8 u_pad_sym_data_9
  }
  IO_EAST {
    u_pad_iovdd_e4 u_pad_adc_i_9 u_pad_adc_i_8 u_pad_adc_i_7 u_pad_iovss_e4 u_pad_adc_i_6
    u_pad_adc_i_5 u_pad_vdd_e4 u_pad_adc_i_4 u_pad_adc_i_3 u_pad_adc_clk u_pad_adc_i_2
    u_pad_vss_e4 u_pad_adc_i_1 u_pad_adc_i_0 u_pad_iovdd_e5 u_pad_adc_q_9 u_pad_adc_q_8
    u_pad_iovss_e5 u_pad_adc_q_7
  }
  IO_SOUTH {
    u_pad_adc_q_6 u_pad_adc_q_5 u_pad_adc_q_4 u_pad_vdd_s5 u_pad_adc_q_3 u_pad_adc_q_2
    u_pad_vss_s5 u_pad_adc_q_1 u_pad_adc_q_0 u_pad_iovdd_s6 u_pad_spi_sck u_pad_spi_cs_n
    u_pad_vdd_s6 u_pad_spi_mosi u_pad_spi_miso u_pad_iovss_s6 u_pad_bist_en u_pad_vss_s6
    u_pad_bist_done u_pad_bist_fail
  }
}

# supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_ioSite -offset $io_offset

# evenly spread slots, counted down on the east and south rows
set pad_pitch [expr {$inner / $pads_per_side}]
set row_start [expr {$io_offset + $io_length}]
set row_end [expr {$die_side - $io_offset - $io_length}]
foreach {row pads} $pad_sides {
  if {[llength $pads] != $pads_per_side} {
    error "$row lists [llength $pads] pads, not $pads_per_side"
  }
  set slot 0
  foreach pad $pads {
    if {[$block findInst $pad] eq "NULL"} {
      error "pad $pad is not in the netlist"
    }
    if {$row in {IO_WEST IO_NORTH}} {
      set centre [expr {$row_start + ($slot + 0.5) * $pad_pitch}]
    } else {
      set centre [expr {$row_end - ($slot + 0.5) * $pad_pitch}]
    }
    place_pad -row $row -location [expr {$centre - $io_width / 2}] $pad
    incr slot
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list [expr {($io_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]] u_pad_*
remove_io_rows
global_connect

# signal ports sit on the bond pads' Metal5, since no signal may reach above the top routing layer
set port_layer [[[ord::get_db] getTech] findLayer $top_signal_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}$corners
    $bpin setPlacementStatus FIRM
  }
}
