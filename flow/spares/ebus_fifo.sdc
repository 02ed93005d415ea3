# Element bus FIFO alone, for the spare mix

# clocks
create_clock -name ebus_clk -period 20.0 [get_ports ebus_clk]
create_clock -name clk_core -period 6.45 [get_ports clk_core]
set_clock_groups -asynchronous -group ebus_clk -group clk_core

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ports
set_input_delay -clock ebus_clk 4.5 [get_ports {write_valid write_vector* bus_rst_n}]
set_input_delay -clock clk_core 1.0 [get_ports {read_request core_rst_n core_bus_rst_n scan_en}]
set_output_delay -clock clk_core 1.0 [all_outputs]
