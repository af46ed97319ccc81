# Tiny chip clocks
set clk_period 400
create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay [expr {0.2 * $clk_period}] -clock clk [get_ports {host_go mem_d*}]
set_output_delay [expr {0.2 * $clk_period}] -clock clk [get_ports {host_busy mem_q*}]
set_false_path -from [get_ports rst_n]
