# lsu master: DRC and timing of one hardening (-D variant=NAME)
kind = "block"
kit = "asap7"
name = "lsu-$variant"
design = "signoff/lsu.json"
cells = 18000
# port windows follow the plan's budgets on each arrangement
include = ["signoff/lsu.ports-$ports.toml"]

[timing]
max_delay_ns = 1.1

[vars]
arrangement = "first"
# the port windows of a plan made with other settings (-D ports=NAME)
ports = "$arrangement"
variant = "baseline-1"

[files]
synth = "build/flow/$arrangement/synth/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/flow/$arrangement/harden/$variant/results/asap7/lsu/base/6_final.odb"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/flow/$arrangement/harden/$variant/input/lsu.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/chip/rtl/sram/fakeram7_model.sv", "tests/cases/chip/rtl/sram/fakeram7_128x64.sv"]

[[timing.clock]]
name = "mclk"
period_ns = 1.43
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 1.1
uncertainty_ns = [0.01, 0.02]
