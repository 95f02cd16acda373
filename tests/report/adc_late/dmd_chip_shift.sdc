source constraints/dmd_chip_shift.sdc
