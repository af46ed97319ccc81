# lsu port windows after the release-1 drop, the first arrangement's, since the
# drop's plan keeps every bound of its budgets

# The memory port is timed against mclk at the die, as the chip SDC is.
[[timing.port]]
name = "mem_*"
against = "pin"
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# The planner moves budget time toward the later site of a crossing. The
# lanes get their clock after lsu, so its outputs to them keep less than half
# the period outside (ld_data_o 0.510 ns at the least), and memop_i keeps 0.543 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
