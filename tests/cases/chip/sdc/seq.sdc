# seq: the clock and the budgets a block owner gives by default
set clk_period 1100
source /opt/signoff/sdc.tcl

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# ports, half the period on each side of a boundary
set inputs [get_ports {lsu_status_i* done_i* host_req_i host_we_i host_addr_i* host_wdata_i*}]
set outputs [get_ports {reset_o issue_o* memop_o* host_ready_o host_rvalid_o host_rdata_o*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2 $outputs
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# rst_n is asynchronous and enters a two-flop synchronizer, so it is bounded
# by one period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
