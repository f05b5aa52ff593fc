# Richterite-EQ

Release 1.7 ends a path list whose source stops and times `scan_en` in
scan shift. Figures come from the layouts of commit ab3170e, built from an
empty `build/` by `make signoff` (run eq_top 39). Release 1.6 stands at
commit fa072a0 (figures of 60cf226, run eq_top 38), release 1.5 at commit
da9c8c1 (figures of 2a78fcf, run eq_top 37), release 1.4 at commit 71cfd60
(figures of 146addc, run eq_top 34), release 1.3, the 800 MHz grade, at
commit 857a189 (figures of 7fadb9b, run eq_top 33), release 1.2 at commit
62ce776, release 1.1 at commit ebf6881 and release 1.0 at commit 0c667da:
`git checkout` any of them and `make signoff` rebuilds it.

<img src="runs/eq_top_39_final.png" alt="eq_top layout" width="280" align="right">

Richterite-EQ is the OTFS LMMSE block equalizer of a high-mobility test
modem, in ASAP7 at 1 GHz at the slow corner. Each 1,024-sample frame arrives
as four subblocks of 256, and four identical hardened partitions each solve
one subblock as a banded linear system: taps from the frame's path list,
Gram matrix and matched filter, banded Cholesky factor, forward and back
substitution. The top distributes the samples and the path list, returns the
symbols in frame order, and holds the register ring, the memory BIST
controller and an IEEE 1149.1 TAP. Scan, MBIST and the TAP are built in.

The block is delivered as one hard macro, `eq_top`, with its views built by
`make views` and described in the integration notes (`doc/integration.rst`).
The test team's chain description, shift protocol and MBIST and TAP
procedure are in `doc/test.rst`.

## Release 1.7

Release 1.7 keeps release 1.6's partition (its netlist and DEF have the same
SHA-256), every case's symbols bit for bit, `frame_cycles` (14,859), the
outline, pins and pin order (`make compare-lef` passes at both levels), the
grid, and `clk` at 1.0 ns in function, scan capture and MBIST.

- A path list that lost its `tlast` held sample 0 until `rst_n`, since
  nothing ended a list whose source had stopped. Now a list in progress
  ends, malformed, at the 1,024th cycle of the slot of sample 0 in which
  sample 0 is offered, counted from the last path beat offered. The
  broadcast closes it with beats of its own up to its ninth, so that the
  partitions end it by their own rule and their RTL and layout stay as they
  were, holds the path-list port low until sample 0 is accepted, and sample
  0 follows within 11 cycles if its bank is free (*Richterite-EQ
  interface*, Binding to frames). The stream-port checker, the reference
  model and the specification follow the rule. The locked run list's new
  run, `list_tlast_lost`, fails on release 1.6's RTL (sample 0 of frame 1
  not accepted in 3,844 cycles) and passes here: sample 0 accepted in the
  1,033rd cycle in which it is offered, `LISTS_MALFORMED` and
  `LISTS_MISSING` at 1, frame 1 as 1,024 zero symbols, frames 0 and 2
  exact. The other ways in which the path-list port holds sample 0 were
  read in the RTL: each ends within two cycles of the last path beat
  offered, so none holds sample 0 once the source stops.
- Every sign-off mode of both levels had held `scan_en` by case analysis,
  so no mode timed it. Scan shift now leaves it free, and it is timed
  against its 20% budget of the 10 ns waveform: a change must come between
  0 and 2.0 ns after a `clk` edge and at least 8.0 ns before the next
  (*Richterite-EQ integration notes*, Port budgets; *Richterite-EQ
  production test*, Shift protocol). `make
  scan-enable-timing`, part of `make signoff`, finds every scan flip-flop,
  clock gate and partition pin on `scan_en`'s tree and requires each to be
  timed from the port and to meet setup at SS and hold at FF; on release
  1.6's constraints it fails at both levels (`make
  scan-enable-timing-held`).
- The top was laid out anew. `rst_n`'s foot cell is a `BUFx16f`, and the
  ECO repairs setup 50 ps and hold 3 ps beyond the constraints, its hold
  cells kept to that setup margin (`runs/setup_trials_1_7.rst`).
- The interface, specification, integration notes and production test were
  corrected where they were silent or false of release 1.6: the ring's
  recovery after `ring_rst_n`, `SELECT` in effect, the sample port high in
  every other cycle, the flags cleared by `rst_n`, clock rates and ratios,
  4,096 samples taken with the symbol port stopped, `COMMAND`'s reset value
  0x04 and bits 7:3, the air-rate figures at 800 MHz and 1 GHz, the
  partition's `rst_n` bound, the ring's transfer data in a ring reset, and
  the current release.

## Status

The partition is signed off; the top is not, on one item that the sign-off
command cannot serve. One `make signoff THREADS=4 TOP_THREADS=4` from an
empty `build/` at ab3170e (65 minutes) gave SIGNOFF PASS at the partition
and SIGNOFF OPEN at the top, whose only open item is the design check's
`bench/runs`: it takes twelve bench runs at most, and the specification's
locked run list (`tb/runs.txt`) holds thirteen since `list_tlast_lost`
joined it. That item stands in `signoff/pending` with a reason that starts
with `tool:`. The top's bench check ran all thirteen runs and passed, as
does `make bench-rtl-runs` in the simulator; every other check of the top
passed, goals included.

Two project checks failed in that run and passed on the same layouts after
a change that touches no layout input: the targets report missed the hold
repair's area, now listed open with its reason (commit 257194f), and the
power table refused the top's OPEN report, and now takes one whose power and
drop checks passed (commit 2b05c2e). Every other project check passed: the
bump file, the views and their LEF comparison with release 1.2, scan shift
through all 20 chains and the chain description, MBIST clean and with a
planted fault, the `address_delay[6]` mutant run, the TAP reading
0x2EA07001 and its power-up check, the four-state checks of both levels,
flat timing in all four modes at SS and FF, `scan_en` at both levels, the
clock table, the hold classes, the flat partition comparison, the targets
report (40 met, 3 open with a reason), the floorplan check and the pin,
power and spare tables (`runs/eq_top_39.rst`, `runs/eq_top_39_signoff.txt`,
`runs/eq_top_39_partition_signoff.txt`, `runs/netlist_simulations.txt`,
`runs/flat_timing.txt`, `runs/clock_insertion.txt`,
`runs/hold_classes_eq_top_39.txt`, `runs/power_eq_top_39.txt`,
`runs/boundary_hold.txt`). `signoff run --release` then gave SIGNOFF PASS
at the partition (29 passed) and SIGNOFF FAIL at the top on the same item,
since a release admits no open row (`runs/eq_top_39_partition_release.txt`,
`runs/eq_top_39_release.txt`), and `runs/signoff.csv` holds the run's
figures.

Release 1.6 against release 1.7, each measured by the project's scripts or
the sign-off on eq_top 38 and eq_top 39:

| Figure | Release 1.6 (eq_top 38) | Release 1.7 (eq_top 39) |
|---|---|---|
| path list whose source stops | holds sample 0 until `rst_n` | ended, malformed, after 1,024 slot cycles; sample 0 accepted 1,033 cycles after it was first offered in `list_tlast_lost` |
| `scan_en` in the sign-off | held by case analysis in every mode: not timed | timed in scan shift at 20% of 10 ns: setup +2,817.6 ps partition, +6,323.5 ps top at SS; hold +37.0 ps, +64.6 ps at FF, on 7,948 and 2,147 pins |
| bench runs, and the sign-off's design check | 12, passed | 13, `bench/runs` open (tool) |
| top's worst setup at SS (target: +25 ps in func, scan capture and MBIST) | +38.8 ps func and MBIST, +32.8 ps scan capture: met | +30.8 ps, +26.5 ps: met |
| top's worst path | `s_axis_smp_tvalid` to `u_distributor.input_data[7]`, +38.8 ps; in scan capture `rst_n` to `u_partition1/rst_n`, +32.8 ps | `s_axis_smp_tvalid` to `u_distributor.tready`, +30.8 ps; in scan capture `rst_n` to `u_mbist.address[1]`, +26.5 ps |
| worst setup at SS, partition and flat | +13.2 ps, +13.2 ps | +13.2 ps, +13.2 ps |
| worst hold at FF, partition, top, flat | +6.5, +11.8, +6.4 ps | +6.5, +10.3, +6.4 ps |
| clock target 1: clock pins' load and edge at SS | `clk` 2.40 fF, 23.5 ps; `ring_clk` 1.38 fF, 16.2 ps; `jtag_tck` 1.39 fF, 16.3 ps | the same |
| clock target 2: top's `clk` registers at SS and FF (50 and 35 ps) | 20.4 ps, 18.1 ps | 19.9 ps, 20.9 ps |
| clock target 3: stream port registers at SS and FF (25 ps) | 14.5 ps, 17.0 ps | 15.8 ps, 20.9 ps |
| clock target 4: each reorder memory within 20 ps of its registers | within 8.0 ps at SS, 10.7 ps at FF | within 8.6 ps, 10.7 ps |
| the sign-off's port skew at the top (limit 50 ps) | 11.1 ps | 12.4 ps |
| hold cells after `m_axis_sym_tready` (target: none) | 5: open | 55: open |
| hold repair at the top (target: 394 cells, 2.05%) | 461 cells, 28.9 um2, 1.79%: count open | 562 cells, 35.6 um2, 2.21%: count and area open |
| hold cells by class: ports, crossings in shift, top internal, ring and TAP internal | 126, 17, 318, 0 | 201, 20, 341, 0 |
| mutants caught, partition | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| mutants caught, top | 26 of 30, 20 of 20 | 26 of 30, 20 of 20, the same survivors |
| clock class power at TT, the top's own and a partition | 1.52 mW, 2.16 mW | 1.53 mW, 2.16 mW |
| workload power at TT, partition and top with its partitions | 19.73 mW, 88.35 mW | 19.73 mW, 88.37 mW |
| energy per frame, partition and top | 293.2 nJ, 1,312.7 nJ | 293.2 nJ, 1,313.2 nJ |
| global route of the top | 7 cells one track over, east strip | 4 cells one track over, east strip |
| CI, `.ci/run` from a fresh clone with an empty home | 11 of 11 steps, 766 s at 44b9923, 12 min 49 s with the package install | 11 of 11 steps, 1,242 s at 21fa47b, 20 min 48 s with the package install; the layout lane, which builds the partition to its routed views, sets the time |

## Open items

`signoff/pending` holds one row, with a reason that starts with `tool:`:

- `eq_top:design:bench/runs`. The sign-off's design check takes twelve
  bench runs at most, and the specification's locked run list holds
  thirteen. `design.json` lists all thirteen; the sign-off's bench, gate
  simulation, coverage and mutant checks run them and pass, and `make
  bench-rtl-runs` runs them in the simulator with the stream-port checker.
  Until the command takes thirteen runs, or the locked list holds twelve,
  the top's verdict stays OPEN and its `--release` run cannot pass.

These are not closed either:

- The hold repair at the top: 562 cells and 2.21% of the cell area, against
  target 7's 394 cells and 2.05% (461 cells and 1.79% in release 1.6). Of
  four layouts of release 1.7's RTL, the two under 2.05% failed setup in
  scan capture (`runs/setup_trials_1_7.rst`). 55 of the cells delay the
  paths from `m_axis_sym_tready`, one cell a load, where release 1.6 had 5
  (clock target 6's second half, no hold cell after that port, open as in
  release 1.6): on this placement a shared cell after the port took the
  `tlast` path from +34.2 to +6.2 ps of setup. Most of the other cells delay
  inputs of the reorder memories, whose timing views ask 50 ps of hold at
  every input.
- A path-list source that offers lists without a pause keeps sample 0
  waiting for as long as it does; the new bound counts only cycles with no
  path beat offered. The end of a stopped list is run in one case only
  (three beats received, the bank free, no fill before it), and the
  stream-port checker does not judge the slot where a fill's end, unseen at
  the ports, leaves its count unsure (`doc/verification.rst`, Known
  weaknesses).
- The sample and path-list ports are not registered before their logic. The
  registered form (commit 3bb8124, kept in the history by the merge e769aa9)
  matches release 1.5's port timing in the 12 runs that predate
  `list_tlast_lost` (`make probe-registered-ports`), and the checker catches
  its window mutant in 10 of them while the bench alone passes (`make
  checker-window-slot`). But the sign-off's draw on it caught 25 of 30,
  against the bar of 26: its new survivor, the path port's `tready` stuck
  at 1 in the busy flag for an offered beat (`eq_path_broadcast` line 98 of
  that form), leaves every run's port trace equal to release 1.5's (`make
  probe-registered-survivor`). The form also predates the end of a stopped
  list (`runs/registered_ports_1_6.rst`).
- The checker does not judge the first cycle after `ENABLE` rises, nor the
  slot of sample 0 while the bank of its partition is unknown beyond the
  rule of exactly one ready output (`doc/test.rst`, Left unchecked).
- Target 5, repeatability, was measured in release 1.5 (eq_top 37 against
  trial t7) and not again; releases 1.6 and 1.7 change the top's cells and
  repair but not its trunk.
- The partition's earliest input arrival stays at -41 ps. The boundary table
  of eq_top 39 reads the partition alone at least 22.5 ps worse in hold than
  flat timing at every input, so the true earliest arrival is about -19 ps;
  a budget there would move the inputs' hold delay from the partition's
  repair to the top's (specification, section Levels and floorplan).
- The sign-off's rtl check of the partition is not a full proof: 533 of its
  24,083 compare points, the upper bits of the Cholesky squares and the
  accumulators behind them, rest on 20,000 random cycles
  (`runs/rtl_check.rst`). CI's equivalence proof of the placed partition,
  with the synthesis stages as hints, covers them.
- The top draw's Cholesky `lane_valid` survivor is proved in part
  (`runs/cholesky_lane_valid.rst`); its `access_write` and lane 1
  `eq_saturate` survivors are proved equivalent within stated windows, and the
  `address_delay[6]` survivor is caught by `make mbist-address-mutant`. The
  draws of eq_top 39 left the same survivors as eq_top 38.
- `scan_en` is timed at each level, with the partitions as their views at
  the top; flat timing cuts every input port and does not time it.
- The top's global route ends with 4 router cells one track over (7 in
  eq_top 38), all in the east strip beside the memories (x = 238.3 to
  240.0 um), each with free tracks, and detailed routing is clean (`make
  congestion-map-eq_top` on eq_top 39).
- The 20 memories have a typical timing view only, so every figure on their
  paths is an estimate. The model's cycle count for three lanes (12,755) is a
  prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1 GHz since release 1.4 (limit 800 MHz), flat across levels too | partition setup +13.2 ps, hold +6.5 ps; top setup +30.8 ps (+26.5 ps in scan capture), hold +10.3 ps; flat setup +13.2 ps, hold +6.4 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 39) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 39) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +6.4 ps at FF flat; latch borrow 601.9 ps at SS, other endpoints setup +4,258.6 ps flat; `scan_en` setup +2,817.6 ps partition, +6,323.5 ps top at SS, hold +37.0 and +64.6 ps at FF | sign-off, flat timing (eq_top 39) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside, `scan_en` 20% in scan shift | met in every mode and corner | sign-off slack check (eq_top 39) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 5% of the period or 30 ps of the mean | slew 30.1 ps partition, 26.6 ps top; port skew 15.6 ps partition, 12.4 ps top | sign-off clocks check (eq_top 39) |
| throughput | 16,500 cycles a frame at most since release 1.4 | 14,859 | testbench workload, `frame_cycles`, sign-off goal (eq_top 39) |
| energy per frame | 365 nJ a partition, 1,630 nJ the top since release 1.4 | 293.2 nJ, 1,313.2 nJ | sign-off goal (eq_top 39) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 39) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 39) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 52.5% partition, 51.1% top, spare cells apart | targets report (eq_top 39) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 39) |
| SLVT share | 32% of cells at most | 1.9% partition, 0% top | targets report (eq_top 39) |
| hold buffers | under 10% of cell area, and in the partition no more than 1.9% | 1.9% partition, 2.21% top | targets report (eq_top 39) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.08% partition, 1.06% top, none in use | targets report, spare table (eq_top 39) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.12% partition, 1.01% top | sign-off, workload power (eq_top 39) |
| scan | 20 chains within 5%, lockup latches | 1,683 to 1,684 flip-flops, 0.1% | chain description, scan simulation (eq_top 39) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address; IDCODE 0x2EA07001 | final-netlist simulation at 1.0 ns (eq_top 39) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top, with the stream-port checker in the bench | sign-off (eq_top 39) |
| cells | about 25,000 a partition, 112,000 placed in all | 41,209 a partition after synthesis (49,268 placed), 172,700 at both levels | synthesis, sign-off (eq_top 39) |


The partition is about 1.6 times the requirements' cell estimate, and the
specification gives the reasons (section Size against the estimate).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, arithmetic, design review, integration notes, production test |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its table generator and accuracy check |
| `tb/`, `tests/` | top-level testbench, final-netlist benches, test cases and their generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair, routing and ECO scripts for each level |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, open items |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `tools/` | the make include, synthesis script and notes for the tools that run each step |

## Tools

The tools that run each step, with their versions, are listed in
`tools/README.rst`. The `signoff` command installed on the machine is the
project's sign-off; only SIGNOFF PASS at every level counts as signed off.

## Building

The flow needs the machine's installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the checks that run on every change; this is the test command. Its 11 steps run in four lanes side by side, and each step writes its own log in `build/ci/logs/`. The model, probes and function benches share one lane, each mutant draw has a lane of its own with 6 and 4 cores (`CI_TOP_MUTANT_THREADS`, `CI_PARTITION_MUTANT_THREADS`), and the layout steps keep to one lane, since they build the partition's flow in turn. The summary lists the steps in a fixed order, with the end of each failing step's log. From a fresh clone of commit 21fa47b, with an empty home and nothing else running, all 11 passed in 1,242 s, 20 min 48 s with the package install, a little over the aim of 20 minutes; the layout lane sets the time |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (65 minutes on 4 threads in eq_top 39) |
| `make bench-rtl BENCH_RUN=... BENCH_RTL_DIR=...` | one bench run in the simulator on this RTL or on another release's RTL folder, with the bench's files from `design.json`, the stream-port checker among them |
| `make bench-rtl-runs` | every run of `tb/runs.txt` in the simulator, with the stream-port checker's summary of each |
| `make stream-checker-mutants` | the stream-port checker shown failing on RTL copies with a late path-list window, with ENABLE set in reset, with the path-list port left open after the block ends a stopped list and, on the registered ports' form, with its window entry for a sample offered with `tlast` stuck at 0 (where the bench alone passes), on an instance that judges nothing, and on five instances that each see one port changed |
| `make probe-port-timing`, `make probe-port-timing-delayed` | every transfer and every change of the ready outputs and of the symbol `tvalid` at the stream ports, in every bench run but `list_tlast_lost`, on the RTL of `PORT_TRACE_ROOT` against release 1.5's, failing on any difference; and the same on a copy whose path-list `tready` rises a cycle late, which must fail |
| `make probe-registered-ports`, `make probe-registered-survivor` | the port timing of the registered ports' form (commit 3bb8124) against release 1.5's, and of that form with the top draw's survivor on it, both alike in every run |
| `make endpoints-eq_partition`, `make endpoints-eq_top` | the setup path ends of a saved stage (`ENDPOINT_STAGE`, default `3_place`) within `ENDPOINT_SLACK` ps, tabled by the unit of the end and by class, on placement estimates |
| `make vt-recovery-eq_partition`, `make vt-recovery-eq_top` | the threshold recovery stage between the detailed route and the finish, with its report of cells by threshold, slack and TT leakage before and after (`build/LEVEL/vt_recovery.log`), and the count of setup ends at SS below `VT_RECOVERY_NEAR` ps (25) and below 0 ps before and after, one line each in the level's `vt_recovery_endpoints.txt` among its reports, such as `endpoints when=after mode=flow corner=slow check=setup limit_ps=25 below=365 failing=1` |
| `make flat-timing` | both levels timed flat in every mode and corner |
| `make scan-enable-timing`, `make scan-enable-timing-held` | at each level, every scan flip-flop's and clock gate's `SE` and each partition's `scan_en` on `scan_en`'s buffer tree, timed from the port in scan shift on the sign-off's extraction, setup at SS and hold at FF (part of `make signoff`); and the same with release 1.6's constraints, which held `scan_en` at 1 and must fail at both levels |
| `make clock-insertion` | clock arrival at the top's, the partitions' and the port registers, and at each memory beside the registers that launch into it and capture from it, flat, in every mode and corner (`runs/clock_insertion.txt`); then the clock ports' load and edge, the trunk's buffers and taps, the port registers of each stream interface, of `rst_n` and of `scan_in`, and the hold cells after `m_axis_sym_tready`, each beside its clock target, with every session's figures in `build/clocks/arrivals.json` |
| `make targets` | the specification's layout and clock targets that the sign-off leaves out, with the spare cells' area apart: the clock targets from `make clock-insertion`, the top's setup at SS from its sign-off reports, the hold repair's cells and area, and flat setup from `make flat-timing` against the partition's; a target whose source is missing or does not parse fails; a missed target named in `flow/common/open_targets.txt` with its reason is reported as open, and a row there that names no missed target fails |
| `make clock-compare CLOCK_A=DIR CLOCK_B=DIR` | two builds' clock arrivals at the trunk's taps and at the memories, matched by name in every mode at SS and FF, any that moved more than 5 ps flagged, and the top's skew, stream port register and reorder memory targets of each; a DIR is a build folder after `make clock-insertion` |
| `make flat-partition` | the partition's 40 worst internal setup paths at SS in func, alone with its own constraints and flat in each copy with the top's, in the flat timer on the sign-off's extraction, with clock arrivals, pessimism, data delay and slews side by side, once as flat timing reads them and once with gates' tied inputs timed one by one (`runs/flat_partition_34.rst`) |
| `make hold-classes` | the hold repair's cells of both levels from their final databases, checked against each stage's DEF and the repair's logs, by the class of the worst hold path each serves at FF in the four modes, with area and the delay they add (`runs/hold_classes_RUN.txt`) |
| `make pin-table`, `make power-table`, `make spare-table` | the top's ports from its final DEF, both levels' workload power and static drop from the sign-off reports, and both levels' spare cells from their final DEFs, as tables for the integration notes |
| `make power-breakdown` | both levels' workload power by unit, memory and class from the sign-off reports, checked against the sign-off's figures, with each memory's `ce_in` duty and the register banks by clock-pin power and enable (`runs/power_RUN.txt`); each clock pin's Liberty energy is taken at its own rise and fall slew, which OpenROAD times at TT on the sign-off's layout and extraction (`build/power/LEVEL_clock_slews.tsv`); `POWER_SIGNOFF` and `POWER_RUN` name another run's sign-off folder and label |
| `make compare-lef` | both levels' hand-off LEFs listed by outline, pins and obstructions (`make lef-listings`, in `build/lef/`), failing on any difference in outline or pins from release 1.2's listings in `flow/common/handoff_lef_1.2/`; obstructions are reported, not compared |
| `make unit-counts` | every unit of the partition synthesized alone, and its flip-flops and cells by unit (`runs/unit_counts.txt`) |
| `make layer-rc` | each routing layer's resistance and capacitance per um, the flow's against a fit to the sign-off's extraction (`runs/layer_rc.txt`) |
| `make boundary-hold`, `make estimate-hold-eq_partition` | hold on the partitions' boundary pins at FF alone, with the views and flat, and the global route's hold estimate against the extraction, from which the hold margins are set (`runs/boundary_hold.txt`, `runs/estimate_hold.txt`) |
| `make probes`, `make mutant-proofs` | the RTL monitors (pivot loop, tap slots, TAP power-up, list binding, memory clock gates and their failing copy) and the proofs of the mutants shown equivalent |
| `make mbist-address-mutant` | the MBIST bench with a planted fault on the top's RTL around the routed partitions and on a copy with the top draw's `address_delay[6]` mutant, which must report another address (`MBIST_MUTANT_VIEW=rtl` for the partitions' RTL) |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
