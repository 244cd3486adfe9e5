-f tests/netlist/smc_top_idcode.f
+idcode=25343001
