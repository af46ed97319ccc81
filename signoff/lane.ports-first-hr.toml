# lane port windows on the first arrangement, planned with hold_reserve 40 and
# corner_ratio 2.5
#
# The planner moves budget time toward the later site of a crossing, and
# hold_reserve moves half of the slow cost of each input's hold repair from
# the driver to the lane, so an issue input keeps 0.439 ns outside at the
# least. A tap's exit carries what
# is left of its input's budget after the hop (issue_i_thru_W: 0.3936 ns and
# a hold of 0.1526 ns that the input's own minimum passes on), so only the
# registered outputs are held to half the period and no hold.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.43]
output_ns = [0.16, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "done_o*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.55]
