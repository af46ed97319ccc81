# lane master: DRC and timing of one hardening (-D variant=NAME)
kind = "block"
kit = "asap7"
name = "lane-$variant"
design = "signoff/lane.json"
cells = 14000

[vars]
arrangement = "first"
variant = "baseline-1"

[files]
synth = "build/flow/$arrangement/synth/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/$arrangement/harden/$variant/results/asap7/lane/base/6_final.odb"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/flow/$arrangement/harden/$variant/input/lane.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/chip/rtl/sram/fakeram7_model.sv", "tests/cases/chip/rtl/sram/fakeram7_256x32.sv"]

[[timing.clock]]
name = "*"
period_ns = 1.1
uncertainty_ns = [0.01, 0.02]

# A tap's exit carries what is left of its input's budget after the hop
# (issue_i_thru_W and reset_i_thru_W: 0.2736 to 0.34 ns over the last runs,
# and a hold of up to 0.0817 ns that the input's own minimum passes on), so
# only the registered outputs are held to half the period and no hold.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.09, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "done_o*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.55]
