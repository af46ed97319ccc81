# lane port windows on the second arrangement, planned with hold_reserve 40 and
# corner_ratio 2.5
#
# Every lane gets its clock through a tap of lsu, later than seq and lsu, so
# the planner gives the inputs from them more than half the period inside,
# and hold_reserve moves half of the slow cost of each input's hold repair
# from the driver to the lane (0.329 ns outside at the least). A tap's exit
# carries what is left of its input's budget after the hop (issue_i_thru_W:
# 0.5986 ns and a hold of 0.1658 ns), so only the registered outputs are held to half the period and
# no hold.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.32]
output_ns = [0.17, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "done_o*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.55]
