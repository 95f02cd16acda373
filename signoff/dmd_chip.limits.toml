kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3                # static, per rail, at the workload

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[timing]
max_delay_ns = 8.68            # crossings and asynchronous inputs within one core period

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

# forwarded symbol clock, core clock divided by 4
[[timing.clock]]
name = ["sym_clk"]
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func", "bist"]
input_ns = [2.0, 14.0]

# launched on the falling edge, up to 20 ns after it; written against the rising edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [50.0, 70.0]

# 25 ns before the capturing rising edge
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# 15 ns setup and 2 ns hold at the receiver, against sym_clk at its pin
[[timing.port]]
name = ["sym_valid", "sym_data*"]
modes = ["func", "bist"]
output_ns = [-2.0, 15.0]
against = "pin"

# within 12 ns of the clk pad: 8.68 - 12 = -3.32; asynchronous to the board, so no hold
[[timing.port]]
name = ["lock", "irq", "bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, -3.32]
against = "pin"

# tester budgets at 40 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.34]
output_ns = [0.0, -3.32]
against = "pin"

# board driver and load for every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# one code-phase and Doppler hypothesis per core cycle, sustained
[[goal]]
figure = "bench_hypotheses_per_cycle"
min = 1.0

# square die whose core starts at 52% utilization (2400 um a side)
[[goal]]
figure = "die_area_um2"
max = 5760000.0

# power at the workload, at most 16.0 mW (21.3 mW at release 1.1)
[[goal]]
figure = "power_mw"
max = 16.0
