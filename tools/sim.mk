# netlists run in four states from X, on the kit's cell models without their timing
NETLIST_SIMULATOR := poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# $(1) file list, $(2) netlists, $(3) bench, $(4) include folder, $(5) log, $(6) verdict command
define netlist_simulation
	mkdir -p $(dir $(5))
	status=0; timeout $(NETSIM_TIME_LIMIT) $(NETLIST_SIMULATOR) -f $(1) $(2) +incdir+$(4) --top $(3) > $(5) 2>&1 \
	  || status=$$?; $(6) --status $$status
endef

# RTL runs of a bench outside the sign-off command
RTL_SIMULATOR := poppy sim --threads $(THREADS) --build-threads $(THREADS)

# $(1) file list, $(2) bench, $(3) plusargs, $(4) log, which ends with the simulator's exit status
define rtl_simulation
	mkdir -p $(dir $(4))
	status=0; timeout $(RTL_TIME_LIMIT) $(RTL_SIMULATOR) -f $(1) --top $(2) $(3) > $(4) 2>&1 || status=$$?; \
	  echo "simulator exit $$status" >> $(4)
endef
