-f tests/netlist/smc_top_tap.f
tb/models/fakeram7_64x256.sv
+run=idcode
