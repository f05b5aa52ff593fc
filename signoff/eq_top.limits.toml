# Richterite-EQ top: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own 12,000-cell estimate

[limits]
ir_drop_pct = 1.9                  # 3% at 1.25x load is 2.4% at the workload, 1.9% of it from the bumps to the partitions

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.0375]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.01, 1.2]

[[timing.port]]
name = "s_axis_smp_*"
modes = ["func", "scan_capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_path_*"
modes = ["func", "scan_capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_sym_*"
modes = ["func", "scan_capture", "mbist"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_tdo_en"]
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles of the sustained workload
max = 25600

[[goal]]
figure = "die_area_um2"            # 52% of 57,270 um2, every cell and macro of both levels at RTL freeze
max = 110100
