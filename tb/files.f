tb/sram_models.v
tb/dmd_tb.sv
