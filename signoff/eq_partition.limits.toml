# Richterite-EQ partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # 3% at 1.25x load is 2.4% at the workload, 0.5% of it inside the partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.2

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

[[goal]]
figure = "die_area_um2"            # 54% of the routed partition's 13,200 um2 of cells and macros at RTL freeze
max = 24440
