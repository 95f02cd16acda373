# Crossings are bounded to one core period and lose their hold check, since
# the receiving side samples them asynchronously.

# the Gray write pointer of the sample FIFO enters the clk synchronizers
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_sample_fifo.write_gray*}] -to [get_cells {u_core.u_sample_fifo.g_sync*.u_write_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_sample_fifo.write_gray*}] -to [get_cells {u_core.u_sample_fifo.g_sync*.u_write_sync.stage1*}]

# the Gray read pointer of the sample FIFO enters the adc_clk synchronizers
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_sample_fifo.read_gray*}] -to [get_cells {u_core.u_sample_fifo.g_sync*.u_read_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_sample_fifo.read_gray*}] -to [get_cells {u_core.u_sample_fifo.g_sync*.u_read_sync.stage1*}]

# FIFO entries are read on clk only once the synchronized write pointer
# covers them, two clk cycles after they were written
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_sample_fifo.g_slot*.entry*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_sample_fifo.g_slot*.entry*}] -to [get_clocks clk]

# the front-end reset from clk enters the adc_clk reset synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_clock_reset.g_stretch*0*.active_n*}] -to [get_cells {u_core.u_clock_reset.u_adc_sync.stage*}]
set_false_path -hold -from [get_cells {u_core.u_clock_reset.g_stretch*0*.active_n*}] -to [get_cells {u_core.u_clock_reset.u_adc_sync.stage*}]

# the SPI word toggle enters the clk synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.word_toggle*}] -to [get_cells {u_core.u_spi_slave.u_word_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.word_toggle*}] -to [get_cells {u_core.u_spi_slave.u_word_sync.stage1*}]

# the SPI holding word is read on clk only after its toggle has passed the
# synchronizer, and holds until the next word
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.hold_*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.hold_*}] -to [get_clocks clk]

# the SPI read toggle enters the spi_sck synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.read_toggle*}] -to [get_cells {u_core.u_spi_slave.u_read_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.read_toggle*}] -to [get_cells {u_core.u_spi_slave.u_read_sync.stage1*}]

# the SPI read word is loaded on spi_sck only after its toggle has passed the
# synchronizer, and holds until the next read
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core.u_spi_slave.read_word*}] -to [get_clocks spi_sck]
set_false_path -hold -from [get_cells {u_core.u_spi_slave.read_word*}] -to [get_clocks spi_sck]

# Scan data pins are read only while scan_en is high, which this mode holds
# low. The chains pass through every clock domain, so their links are bounded
# like crossings here, and timed in full in shift mode. The pins appear once
# the flow has swapped in the scan flops.
set scan_data [get_pins -quiet {*/SCD}]
if {[llength $scan_data]} {
    set_max_delay 8.68 -ignore_clock_latency -to $scan_data
    set_false_path -hold -to $scan_data

    # The scan_in pads reach nothing but chain heads. Every scan enable pin hangs on
    # scan_en through buffers, delay cells and pairs of inverters (the final stage of
    # the flow checks it), and this mode holds scan_en low, so the chain heads never
    # take scan_in here. The heads in other clock domains keep the crossing bound.
    set other_data [dict create]
    foreach pin [all_registers -clock {adc_clk spi_sck} -data_pins] {
        dict set other_data [get_full_name $pin] 1
    }
    set clk_scan_data {}
    foreach pin $scan_data {
        if {![dict exists $other_data [get_full_name $pin]]} {
            lappend clk_scan_data $pin
        }
    }
    set_false_path -from [get_ports {scan_in[*]}] -to $clk_scan_data
}
