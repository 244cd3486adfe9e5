-f tests/netlist/cells.f
tests/netlist/smc_top_tap_tb.sv
