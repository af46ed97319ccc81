# lane port windows on the first arrangement after the release-2 drop
#
# As on the first arrangement, an issue input keeps 0.548 ns outside at the
# least. The drop adds a reset tap out of the E edge, whose exit keeps less
# after its hop (reset_i_thru_E: 0.3667 ns, and a hold of 0.1492 ns), and
# the neighbour bits of st_data_o keep 0.549 ns, just under half the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.54]
output_ns = [0.16, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "done_o*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.54]
