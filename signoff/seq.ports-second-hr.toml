# seq port windows on the second arrangement, planned with hold_reserve 40 and
# corner_ratio 2.5
#
# The planner moves budget time toward the later site of a crossing, and
# every other partition gets its clock after seq, so memop_o and issue_o keep
# 0.543 to 0.546 ns outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# The host port is timed against the clock at the die, as the chip SDC is.
[[timing.port]]
name = "host_*"
against = "pin"
