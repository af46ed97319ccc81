# Environment of every partition master, as the team's block SDCs set it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
