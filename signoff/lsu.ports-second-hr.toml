# lsu port windows on the second arrangement, planned with hold_reserve 40 and
# corner_ratio 2.5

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
# the period outside, and hold_reserve moves half of the slow cost of each
# sink's hold repair from the driver to the sink, so memop_i keeps 0.441 ns.
# The reset taps leave lsu after up to three stages, and each exit keeps what
# is left of reset_i's budget after its hops (reset_i_thru_N 0.2182 ns at the
# least, and a hold of up to 0.0394 ns at reset_i_thru_S3), so only the other
# outputs are held to 0.41 ns and no hold.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.44]
output_ns = [0.04, 0.21]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "ld_*"
output_ns = [0.0, 0.41]

[[timing.port]]
name = "status_o*"
output_ns = [0.0, 0.41]
