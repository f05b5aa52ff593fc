include = ["signoff/eq_top.limits.toml", "signoff/eq_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/eq_top/synth/netlist.v"
def = "build/eq_top/results/asap7/eq_top/base/6_final.def"
gds = "build/eq_top/results/asap7/eq_top/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/eq_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eq_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/eq_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eq_top/mbist.sdc"]

# memories and the hardened partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "eq_partition"
lef = "build/handoff/eq_partition/eq_partition.lef"
gds = "build/handoff/eq_partition/eq_partition.gds"
lib = { slow = "build/handoff/eq_partition/eq_partition_slow.lib", fast = "build/handoff/eq_partition/eq_partition_fast.lib", typical = "build/eq_top/partition_views/eq_partition_typical.lib" }

# ports that the specification's table leaves out
[[timing.port]]
name = "s_axis_smp_*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_path_*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_sym_*"
modes = ["scan_shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_mode"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "ring_rst_n", "jtag_trst_n", "clk", "ring_clk", "jtag_tck"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 50]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches between segments, each on the clock that launches into it"

[power]
workload = "test=workload"
