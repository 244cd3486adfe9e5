# core and axi clocks share one source, so they are timed together
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
create_clock -name tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk tck}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bank macro has a typical view only, so it takes twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
