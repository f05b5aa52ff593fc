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
hold = { scan_en = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout flow, which rewires each partition's scan inputs to the end of its top segment"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches between segments, each on the clock that launches into it"

[power]
workload = "test=workload"

# goals of the 1 GHz grade
[[goal]]
figure = "bench_frame_cycles"
max = 16500

# energy of one frame in nJ, partitions included: workload power at TT times the measured frame time,
# at most 1.10 times release 1.3's 1,481.8 nJ
[[goal]]
figure = "frame_energy_nj"
value = "power_mw * bench_frame_cycles * period_ns / 1000"
max = 1630

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "jtag_trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in the scan modes scan_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "other"
from = ["scan_lockup_ring_*"]
reason = "a lockup latch on ring_clk hands a chain's last ring_clk bit to the next clk flip-flop; it carries only shift data, which scan_en keeps out of capture, and in shift the tester drives both clocks with one waveform"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func", "mbist"]
reason = "the core reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func", "mbist"]
reason = "the ring reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "jtag_trst_n"]
reason = "each synchronizer's output falls as soon as its reset falls and rises two clock edges after the reset rises; every register takes it as a synchronous reset, and the handshake outputs that must fall at once are gated by it. Each partition synchronizes rst_n itself. IEEE 1149.1 resets the TAP asynchronously with TRST*, also with TCK stopped, and the TAP leaves Test-Logic-Reset only on a later TCK edge with TMS low"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.transfer_acknowledge", "u_ring_registers.transfer_request", "u_mbist.status_done", "u_tap.mbist_select", "u_tap.mbist_start", "u_core_control.core_reset_active"]
reason = "request and acknowledge of the ring transfers, MBIST done into the TAP, MBIST select and start into the core, and the core's reset state into the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.transfer_config", "u_ring_registers.transfer_enable", "u_ring_registers.transfer_snapshot", "u_ring_registers.transfer_clear"]
reason = "held on the ring side while the request is high; the core reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_data"]
reason = "held in the core while the acknowledge is high; the ring side copies it only after its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_mbist.status_first_address", "u_mbist.status_memory_fail"]
reason = "the MBIST results stand still once done is set, and the interface has them read only while the synchronized done reads 1"
