  // reg_rdata holds between reads in the new design, where release 1.1 loaded
  // it in every cycle. The SPI slave takes it only under reg_rvalid (fact
  // spi_reads_data_under_valid), so it is compared only there.
