include = "signoff/atu_partition.limits.toml"
design = "designs/atu_partition.json"
# the routed partition's constraint audit took over an hour with the machine shared (partition 22b)
patience = 2

[files]
synth = "build/atu_partition/results/asap7/atu_partition/base/1_2_yosys.v"
odb = "build/atu_partition/results/asap7/atu_partition/base/6_final.odb"
gds = "build/atu_partition/results/asap7/atu_partition/base/6_final.gds"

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

# Port budgets from the top's timing: every partition port is registered on both sides, and the
# spine's capture slice and wires take half the period, so the partition keeps the other half.
# An input changes no earlier than 22 ps after the mean arrival (2% in func, 0.23% of the shift
# period), the least clock to output of the spine register that drives it at FF.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 0.0]
output_pct = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.23, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The scan inputs have no such register behind them (the top's pins, or the neighbouring
# partition's last chain flop), so they may change at the mean arrival.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [2.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/atu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_partition.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# netlist structure
[[allow]]
what = "constant_output"
names = ["miss_slot[2]"]
reason = "a partition has four landing places, so the top bit of the interface's three-bit slot field is always 0"

[[allow]]
what = "unread_input"
names = ["req_addr[1]", "req_addr[2]"]
reason = "address bits [2:1] select the partition, so every request that reaches a partition carries its own index there"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top and has no synchronizer to bypass; the port keeps the scan interface uniform across levels"

# scan stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low and leaves scan_in unread; the flow swaps in scan flops and stitches the chains after synthesis"
