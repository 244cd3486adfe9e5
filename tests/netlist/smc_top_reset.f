-f tests/netlist/cells.f
tb/models/fakeram7_64x256.sv
tests/netlist/smc_top_reset_tb.sv
