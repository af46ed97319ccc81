# seq master: DRC and timing of one hardening (-D variant=NAME)
kind = "block"
kit = "asap7"
name = "seq-$variant"
design = "signoff/seq.json"
cells = 12000
# port windows follow the plan's budgets on each arrangement
include = ["signoff/seq.ports-$ports.toml"]

[timing]
max_delay_ns = 1.1

[vars]
arrangement = "first"
# the port windows of a plan made with other settings (-D ports=NAME)
ports = "$arrangement"
variant = "baseline-1"

[files]
synth = "build/flow/$arrangement/synth/results/asap7/seq/base/1_2_yosys.v"
odb = "build/flow/$arrangement/harden/$variant/results/asap7/seq/base/6_final.odb"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/flow/$arrangement/harden/$variant/input/seq.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/chip/rtl/sram/fakeram7_model.sv", "tests/cases/chip/rtl/sram/fakeram7_128x64.sv"]

[[timing.clock]]
name = "*"
period_ns = 1.1
uncertainty_ns = [0.01, 0.02]
