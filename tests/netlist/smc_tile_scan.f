-f tests/netlist/cells.f
tests/netlist/scan_shift_check.sv
tests/netlist/smc_tile_scan_tb.sv
