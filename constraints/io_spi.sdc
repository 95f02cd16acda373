# the host changes spi_mosi up to 20 ns after the falling edge
set_input_delay -clock spi_sck -min 50.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -max 70.0 [get_ports spi_mosi]

set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]

# spi_cs_n only resets the SPI bit logic (bit counter, shift registers,
# spi_miso) and enters the clk synchronizer that arms the word handover, so it
# is bounded by one core period from the pin like rst_n. The host moves it at
# most 20 ns after a falling edge, which leaves the reset released well before
# the next rising edge. The input delay of 0 only anchors the bound, since
# 70 ns would count into it.
set_input_delay -clock spi_sck 0.0 [get_ports spi_cs_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]
