include = "signoff/dmd_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/dmd_chip.v"
def = "build/pnr/final.def"
gds = "build/gds/dmd_chip.gds"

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
model = ["tb/sram_models.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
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
