-f tests/netlist/cells.f
tb/models/fakeram7_64x256.sv
tests/netlist/scan_shift_check.sv
tests/netlist/smc_top_scan_tb.sv
