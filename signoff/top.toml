# chip top: placement and routing of the tie strips and chip ports of one hardening
# (-D top=NAME -D variant=NAME), or of the same top with its grid (-D database=ODB);
# a top module other than chip names its design file (-D design=top-MODULE)
kind = "block"
kit = "asap7"
name = "top-$top"
design = "signoff/$design.json"

[vars]
# the design file of the top module: top.json for chip, top-TOP.json for another
design = "top"
arrangement = "first"
top = "kft-6-ports"
variant = "kft-6"
database = "build/top/$arrangement/$top/top.odb"

[files]
odb = "$database"

[[macro]]
name = "lane"
lef = "build/top/$arrangement/$top/abstract/lane.lef"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/lane/base/6_final.gds"

[[macro]]
name = "lsu"
lef = "build/top/$arrangement/$top/abstract/lsu.lef"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/lsu/base/6_final.gds"

[[macro]]
name = "seq"
lef = "build/top/$arrangement/$top/abstract/seq.lef"
gds = "build/flow/$arrangement/harden/$variant/results/asap7/seq/base/6_final.gds"
