# lsu port windows on the first arrangement, planned with hold_reserve 40 and
# corner_ratio 2.5

# The memory port is timed against mclk at the die, as the chip SDC is.
[[timing.port]]
name = "mem_*"
against = "pin"
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# The planner moves budget time toward the later site of a crossing, and
# hold_reserve moves half of the slow cost of each input's hold repair from
# the driver to the sink. The outputs to the lanes keep 0.657 ns outside at
# the least, and memop_i keeps 0.428 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
