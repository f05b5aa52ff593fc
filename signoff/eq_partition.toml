include = "signoff/eq_partition.limits.toml"
design = "designs/eq_partition.json"

[files]
synth = "build/eq_partition/synth/netlist.v"
def = "build/eq_partition/results/asap7/eq_partition/base/6_final.def"
gds = "build/eq_partition/results/asap7/eq_partition/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/eq_partition/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eq_partition/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/eq_partition/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eq_partition/mbist.sdc"]

# memories, with the project's models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the top's reorder memories, which the bench's top holds
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# boundary budget: the top registers both ends, so 60% of the period is outside
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches at the chain ends, on the partition's clock"

[[allow]]
what = "unread_input"
names = ["path_data[51]", "path_data[52]", "path_data[53]", "path_data[54]", "path_data[55]", "path_data[56]", "path_data[57]", "path_data[58]", "path_data[59]", "path_data[60]", "path_data[61]", "path_data[62]", "path_data[63]"]
reason = "reserved bits of a path beat, which the interface says are ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "scan_mode bypasses the synchronizer, so the tester drives the reset directly"

[power]
workload = "test=workload"

# goals of the 1 GHz grade
[[goal]]
figure = "bench_frame_cycles"
max = 16500

# energy of one frame in nJ: workload power at TT times the measured frame time, at most 1.10 times
# release 1.3's 331.8 nJ
[[goal]]
figure = "frame_energy_nj"
value = "power_mw * bench_frame_cycles * period_ns / 1000"
max = 365
