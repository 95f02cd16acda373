include = "signoff/dmd_chip.limits.toml"
design = "design.json"
patience = 3

# the flow's views: the kit's technology and cell LEFs, its pad LEF and the
# flow platform's bond pad, which the kit does not ship
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[vars]
build = "build"

# the kit's extra rules too, which a release run of this size leaves out
[decks]
extra_rules = true

[files]
synth = "$build/syn/dmd_chip.v"
def = "$build/pnr/final.def"
gds = "$build/gds/dmd_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmd_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmd_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmd_chip_bist.sdc"]

# the testbench's own SRAM models add fault injection and follow the kit's behaviour
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
model = ["tb/sram_models.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
model = ["tb/sram_models.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
model = ["tb/sram_models.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# pad cells' views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# clock-domain crossings
# spi_sck runs only during transfers, so the SPI domain has no reset
# synchronizer; the clk side ignores SPI words until spi_cs_n has been high
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.bit_count*", "u_core.u_spi_slave.reading*", "u_core.u_spi_slave.shift_in*", "u_core.u_spi_slave.shift_out*", "u_core.u_spi_slave.spi_miso*", "u_core.u_spi_slave.stage*", "u_core.u_spi_slave.hold_*", "u_core.u_spi_slave.word_toggle*", "u_core.u_spi_slave.read_seen*", "u_core.u_spi_slave.read_data*", "u_core.u_spi_slave.u_read_sync*"]
reason = "the SPI domain is reset asynchronously by rst_n while spi_sck is idle; a transfer clocked across the release is discarded, because the core accepts no word until spi_cs_n has been seen high after reset"

# spi_cs_n frames every transfer
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.bit_count*", "u_core.u_spi_slave.reading*", "u_core.u_spi_slave.shift_in*", "u_core.u_spi_slave.shift_out*", "u_core.u_spi_slave.spi_miso*", "u_core.u_spi_slave.stage*"]
reason = "spi_cs_n high holds the SPI bit counter and shift register in reset; in mode 0 it falls half an spi_sck period before the first rising edge, so the release never meets a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchronizer in clk and in adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray*", "u_core.u_sample_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.g_slot*"]
reason = "a FIFO entry is read only after the synchronized write pointer covers it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.word_toggle*", "u_core.u_spi_slave.read_toggle*"]
reason = "SPI word handover toggles, one per word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_*", "u_core.u_spi_slave.read_word*"]
reason = "SPI holding words, taken only after their toggle has passed the synchronizer and held until the next word"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "bist_en"]
reason = "chip select and the BIST enable are asynchronous pins, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.g_stretch*"]
modes = ["func", "bist"]
reason = "the front-end software reset enters adc_clk through the adc_clk reset synchronizer"

# test modes bypass the synchronizers and clock every domain from clk
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode every asynchronous reset is rst_n itself, which is held high while shifting"

# the output pads' Liberty limits lie below the 10 pF board load that their
# own delay tables cover; the pad pin is held to the tables' range
[[timing.macro_pin]]
name = ["u_pad_scan_out_*/pad", "u_pad_sym_clk/pad", "u_pad_sym_valid/pad", "u_pad_sym_data_*/pad", "u_pad_lock/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "board load of 10 pF on every output, inside the pad's delay tables (10 to 30 pF) but above its max_capacitance"

# SRAM access power missing from the timer's figure, mean over each cell's instances;
# written by scripts/sram_energy.py (make sram-energy), checked by make sram-energy-check
[power]
macro_mw.RM_IHPSG13_1P_256x16_c2_bm_bist = 0.000911
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.193584
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.004398
