# the raw resets reach only their synchronizers' first stages, within one cycle of the clock behind each
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 952 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1904 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# bist start, a tck level into a two-flop synchronizer on core_clk
set_max_delay -ignore_clock_latency 952 -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# bist done into a tck synchronizer, with fail and per-bank done copied into a tck register that
# follows them only while the synchronized done is low, so that a run's end or a core reset never
# changes a bit that a capture under done takes (assertions bist_results_settled and bist_status_consistent)
set_max_delay -ignore_clock_latency 952 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
