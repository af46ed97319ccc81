# lsu: both clocks and the budgets a block owner gives by default
set clk_period 1100
set mclk_period 1430
source /opt/signoff/sdc.tcl

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup 20 [get_clocks {clk mclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk mclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# ports on clk, half the period on each side of a boundary
set inputs [get_ports {reset_i memop_i* st_data_i* st_ctl_i*}]
set outputs [get_ports {status_o* ld_data_o* ld_ctl_o*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk mclk mrst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2 $outputs
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# memory port on mclk
set mem_inputs [get_ports {mem_full_i mem_rvalid_i mem_rdata_i* mem_rerr_i}]
set mem_outputs [get_ports {mem_req_o mem_we_o mem_addr_o* mem_wdata_o*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $mem_inputs
set_load 2 $mem_outputs
set memory_side [at_mean_arrival mclk]
set_input_delay {*}$memory_side -max [expr {0.5 * $mclk_period}] $mem_inputs
set_input_delay {*}$memory_side -min 0 $mem_inputs
set_output_delay {*}$memory_side -max [expr {0.5 * $mclk_period}] $mem_outputs
set_output_delay {*}$memory_side -min 0 $mem_outputs

# Gray pointers and handshake bits cross between clk and mclk through two-flop
# synchronizers, so each path is bounded by the faster period with no hold check.
set crossing [expr {min($clk_period, $mclk_period)}]
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to [get_clocks mclk]
set_max_delay -ignore_clock_latency $crossing -from [get_clocks mclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]

# mrst_n is asynchronous and enters a synchronizer in each clock domain, so it
# is bounded by the faster period and has no hold check.
set_max_delay -ignore_clock_latency $crossing -from [get_ports mrst_n]
set_false_path -hold -from [get_ports mrst_n]
