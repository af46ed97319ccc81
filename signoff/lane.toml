# lane master: DRC and timing of one hardening (-D variant=NAME)
kind = "block"
kit = "asap7"
name = "lane-$variant"
design = "signoff/lane.json"
cells = 14000
# port windows follow the plan's budgets on each arrangement
include = ["signoff/lane.ports-$ports.toml"]

[vars]
arrangement = "first"
# the port windows of a plan made with other settings (-D ports=NAME)
ports = "$arrangement"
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
