source constraints/dmd_chip_bist.sdc
