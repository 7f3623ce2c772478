include = ["signoff/atu_top.limits.toml", "signoff/atu_top.power.toml"]
design = "designs/atu_top.json"
patience = 3

[files]
synth = "build/atu_top/results/asap7/atu_top/base/1_2_yosys.v"
odb = "build/atu_top/results/asap7/atu_top/base/6_final.odb"
gds = "build/atu_top/results/asap7/atu_top/base/6_final.gds"

# graded copies of the kit's Liberty (make grade)
[[corner]]
name = "SS"
lib = ["build/grade/*_SS_*.lib*"]

[[corner]]
name = "TT"
lib = ["build/grade/*_TT_*.lib*"]

[[corner]]
name = "FF"
lib = ["build/grade/*_FF_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/atu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n", "rst_n"]
reason = "asynchronous reset pins, asserted asynchronously and released through atu_reset_sync"

# the hardened partition, from its own flow run
[[macro]]
name = "atu_partition"
lef = "build/atu_partition/results/asap7/atu_partition/base/atu_partition.lef"
gds = "build/atu_partition/results/asap7/atu_partition/base/6_final.gds"
lib = { slow = "build/atu_partition/results/asap7/atu_partition/base/atu_partition_slow.lib", typical = "build/atu_partition/results/asap7/atu_partition/base/atu_partition_typical.lib", fast = "build/atu_partition/results/asap7/atu_partition/base/atu_partition_fast.lib" }
