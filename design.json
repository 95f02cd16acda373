{
  "top": "dmd_chip",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_mux.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/sram_256x16.v",
    "rtl/clock_reset.v",
    "rtl/adc_capture.v",
    "rtl/sample_fifo.v",
    "rtl/carrier_nco.v",
    "rtl/complex_mixer.v",
    "rtl/decimator.v",
    "rtl/matched_filter.v",
    "rtl/doppler_combiner.v",
    "rtl/integrator.v",
    "rtl/peak_search.v",
    "rtl/code_memory.v",
    "rtl/pilot_memory.v",
    "rtl/code_nco.v",
    "rtl/code_generator.v",
    "rtl/correlators.v",
    "rtl/code_loop.v",
    "rtl/costas_loop.v",
    "rtl/lock_control.v",
    "rtl/symbol_port.v",
    "rtl/spi_slave.v",
    "rtl/register_file.v",
    "rtl/memory_bist.v",
    "rtl/dmd_core.v",
    "rtl/dmd_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 34.72,
      "target_ns": 34.72
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmd_tb",
    "files": [
      "tb/dmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets",
      "+test=pullin",
      "+test=offbin",
      "+test=pilot",
      "+test=fifo",
      "+test=symreset",
      "+test=invalidwin",
      "+test=bist",
      "+test=bist +sram_fault=u_ram_integ2",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmd_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
