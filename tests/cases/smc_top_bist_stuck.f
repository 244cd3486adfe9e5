-f tests/netlist/smc_top_tap.f
tests/cases/fakeram7_64x256_stuck.sv
+run=bist
