-f tests/netlist/cells.f
tests/netlist/smc_tile_reset_tb.sv
