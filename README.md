# Richterite-EQ

Release 1.8 signs off the top again. The bench holds the twelve runs of the
locked list, with the end of a stopped path list run inside `lists`, and the
top's hold repair is back within release 1.6's figures. Figures come from
the layouts of commit 6614278, built from an empty `build/` by `make
signoff` (run eq_top 40). Release 1.7 stands at commit c3cfc97 (figures of
ab3170e, run eq_top 39), release 1.6 at commit fa072a0 (figures of 60cf226,
run eq_top 38), release 1.5 at commit da9c8c1 (figures of 2a78fcf, run
eq_top 37), release 1.4 at commit 71cfd60 (figures of 146addc, run eq_top
34), release 1.3, the 800 MHz grade, at commit 857a189 (figures of 7fadb9b,
run eq_top 33), release 1.2 at commit 62ce776, release 1.1 at commit ebf6881
and release 1.0 at commit 0c667da: `git checkout` any of them and `make
signoff` rebuilds it.

<img src="runs/eq_top_40_final.png" alt="eq_top layout" width="280" align="right">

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

## Release 1.8

Release 1.8 keeps release 1.7's RTL, its partition (netlist and DEF with the
same SHA-256), every case's symbols bit for bit, `frame_cycles` (14,859), the
outline, pins and pin order (`make compare-lef` passes at both levels), the
grid, and `clk` at 1.0 ns in function, scan capture and MBIST.

- The sign-off's design check takes twelve bench runs at most, and release
  1.7's run list had a thirteenth, `list_tlast_lost`. The locked list holds
  release 1.6's twelve runs again. `+test=lists` now runs the eight list
  cases and then the whole stopped-list sequence with all of its checks, in
  171.6 us of simulated time, and `+test=list_tlast_lost` still runs that
  sequence alone. `design.json` lists the same twelve runs and
  `signoff/pending` is empty. `make bench-lists-release-1.6` runs the new
  `lists` on release 1.6's RTL, where it must fail: sample 0 of frame 1 is
  not accepted in 3,844 cycles offered, against the bound of 1,035.
- The top's hold repair had grown to 562 cells, 2.21% of its cell area,
  with 55 cells after `m_axis_sym_tready`. The router's hold repair also
  pads ends that already meet its margin; repeated on eq_top 39's clock
  tree, that stage placed 475 hold cells with the padding and 118 without
  it. The top's repairs now delay only the ends under their margins
  (`tools/README.rst`). The symbol registers behind `m_axis_sym_tready`
  stand on a tap that comes late at FF, and the repair had delayed each one
  apart; one `BUFx2` after the port's input buffer now serves all of them.
  The ECO keeps 10 ps of hold, since the sign-off's extraction read memory
  inputs up to 9.7 ps short of the router's, and it puts a buffer back on
  any input that placement's repair had rebuffered into logic
  (`runs/hold_trials_1_8.rst`). The top now has 158 hold cells, 0.69%, with
  3 after the port. The targets report fails where the top's hold cells
  exceed release 1.6's 461, those after `m_axis_sym_tready` its 5, or their
  area 2.05%, and it failed on all three with eq_top 39's layouts.
- `make probe-port-timing-delayed` had a patch written for the registered
  ports' form and could not run on the release RTL. The patch now delays
  the release's own path-list `tready`, and the comparison fails in all 12
  runs, as it must.
- The production test names the netlists of its chain table once, and gives
  the MBIST simulation's figures of the current run at 1 GHz.

## Status

Both levels are signed off. One `make signoff THREADS=4 TOP_THREADS=4` from
an empty `build/` at 6614278 (50 minutes) gave SIGNOFF PASS at the partition
(28 passed) and at the top (29 passed), goals included, with twelve bench
runs and an empty `signoff/pending` (`runs/eq_top_40.rst`,
`runs/eq_top_40_signoff.txt`, `runs/eq_top_40_partition_signoff.txt`).
`signoff run --release` then gave SIGNOFF PASS on the same layouts at the
partition (29 passed) and at the top (30 passed)
(`runs/eq_top_40_partition_release.txt`, `runs/eq_top_40_release.txt`).

One project check failed in that run and passed on the same layouts after a
change that touches no layout input: the hold classes counted 80 cells at
the tree stage against the log's 79, since the flow's own delay after
`m_axis_sym_tready` follows the repair's naming rule, and the table now
counts the delays that the stage's log names (commit ebc9701). Every other
project check passed: the bump file, the views and their LEF comparison
with release 1.2, scan shift through all 20 chains and the chain
description, MBIST clean and with a planted fault, the `address_delay[6]`
mutant run, the TAP reading 0x2EA07001 and its power-up check, the
four-state checks of both levels, flat timing in all four modes at SS and
FF, `scan_en` at both levels, the clock table, the flat partition
comparison, the targets report (44 met, 1 open with a reason), the
floorplan check and the pin, power and spare tables
(`runs/netlist_simulations.txt`, `runs/flat_timing.txt`,
`runs/clock_insertion.txt`, `runs/hold_classes_eq_top_40.txt`,
`runs/power_eq_top_40.txt`, `runs/boundary_hold.txt`), and
`runs/signoff.csv` holds the run's figures.

Release 1.7 against release 1.8, each measured by the project's scripts or
the sign-off on eq_top 39 and eq_top 40:

| Figure | Release 1.7 (eq_top 39) | Release 1.8 (eq_top 40) |
|---|---|---|
| bench runs, and the sign-off's design check | 13, `bench/runs` open (tool) | 12, passed |
| sign-off verdict at the top | OPEN; `--release` FAIL | PASS; `--release` PASS |
| hold repair at the top (target 7: 2.05%; no more than release 1.6's 461 cells) | 562 cells, 35.6 um2, 2.21% | 158 cells, 11.0 um2, 0.69% |
| hold cells after `m_axis_sym_tready` (none is the target; no more than release 1.6's 5) | 55 | 3: one `BUFx2` for the whole port and 2 from the repair |
| hold cells by stage: tree, global route, ECO | 468, 66, 28 | 80 (one the port's delay), 2, 76 |
| hold cells by class: ports, crossings in shift, top internal | 201, 20, 341 | 44, 6, 108 |
| top's worst setup at SS (target: +25 ps in func, scan capture and MBIST) | +30.8 ps func and MBIST, +26.5 ps scan capture | +36.8 ps, +30.8 ps |
| top's worst path | `s_axis_smp_tvalid` to `u_distributor.tready`, +30.8 ps; in scan capture `rst_n` to `u_mbist.address[1]`, +26.5 ps | `s_axis_smp_tvalid` to `u_distributor.count[3]`, +36.8 ps; in scan capture `rst_n` to `u_partition3`, +30.8 ps |
| worst setup at SS, partition and flat | +13.2 ps, +13.2 ps | +13.2 ps, +13.2 ps |
| worst hold at FF, partition, top, flat | +6.5, +10.3, +6.4 ps | +6.5, +4.8, +4.8 ps |
| `scan_en` at the top in scan shift | setup +6,323.5 ps, hold +64.6 ps | setup +6,314.5 ps, hold +61.5 ps |
| clock target 2: top's `clk` registers at SS and FF (50 and 35 ps) | 19.9 ps, 20.9 ps | 20.2 ps, 22.1 ps |
| clock target 3: stream port registers at SS and FF (25 ps) | 15.8 ps, 20.9 ps | 16.6 ps, 22.1 ps |
| clock target 4: each reorder memory within 20 ps of its registers | within 8.6 ps at SS, 10.7 ps at FF | within 7.1 ps, 10.9 ps |
| the sign-off's port skew at the top (limit 50 ps) | 12.4 ps | 12.2 ps |
| mutants caught, partition and top | 27 of 30 and 20 of 20, 26 of 30 and 20 of 20 | the same, with the same survivors |
| workload power at TT, partition and top with its partitions | 19.73 mW, 88.37 mW | 19.73 mW, 88.37 mW |
| energy per frame, partition and top | 293.2 nJ, 1,313.2 nJ | 293.2 nJ, 1,313.1 nJ |
| global route of the top | 4 cells one track over, east strip | 4 gcell edges one track over, each with free tracks |
| CI, `.ci/run` from a fresh clone with an empty home | 11 of 11 steps, 1,242 s at 21fa47b, 20 min 48 s with the package install | 11 of 11 steps, 898 s at e55dc54, 15 min 1 s with the package install |

## Open items

`signoff/pending` is empty. These are not closed:

- Clock target 6's second half, no hold cell after `m_axis_sym_tready`:
  3 cells, the flow's one `BUFx2` after the port's input buffer, which
  serves every path of the port, and 2 that the repair placed. The symbol
  registers stand on a tap that the balance leaves late at FF, and the
  port's minimum delay of 0 counts from the mean.
- The top's worst hold at FF is +4.8 ps, against +10.3 ps in eq_top 39,
  since the repairs no longer keep slack beyond their margins. The flow's
  margins (8 ps after the tree and at global route, 10 ps in the ECO) are
  set from measured gaps between its estimates and the sign-off's
  extraction (`runs/hold_trials_1_8.rst`).
- A path-list source that offers lists without a pause keeps sample 0
  waiting for as long as it does; the bound counts only cycles with no
  path beat offered. The end of a stopped list is run in one case only
  (three beats received, the bank free, no fill before it), and the
  stream-port checker does not judge the slot where a fill's end, unseen at
  the ports, leaves its count unsure (`doc/verification.rst`, Known
  weaknesses).
- The sample and path-list ports are not registered before their logic. The
  registered form (commit 3bb8124, kept in the history by the merge e769aa9)
  matches release 1.5's port timing in the 12 runs, with `lists` run
  without its stopped list (`make probe-registered-ports`), and the checker catches its window mutant in 10
  of them while the bench alone passes (`make checker-window-slot`). But the
  sign-off's draw on it caught 25 of 30, against the bar of 26: its new
  survivor, the path port's `tready` stuck at 1 in the busy flag for an
  offered beat (`eq_path_broadcast` line 98 of that form), leaves every
  run's port trace equal to release 1.5's (`make
  probe-registered-survivor`). The form also predates the end of a stopped
  list (`runs/registered_ports_1_6.rst`).
- The checker does not judge the first cycle after `ENABLE` rises, nor the
  slot of sample 0 while the bank of its partition is unknown beyond the
  rule of exactly one ready output (`doc/test.rst`, Left unchecked).
- Target 5, repeatability, was measured in release 1.5 (eq_top 37 against
  trial t7) and not again; releases 1.6 to 1.8 change the top's cells and
  repair but not its trunk. eq_top 40 reproduced the stage logs of trial m5,
  built in another checkout on the same hand-off.
- The partition's earliest input arrival stays at -41 ps. The boundary table
  of eq_top 40 reads the partition alone at least 23.3 ps worse in hold than
  flat timing at every input, so the true earliest arrival is about -18 ps;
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
  draws of eq_top 40 left the same survivors as eq_top 38 and 39.
- `scan_en` is timed at each level, with the partitions as their views at
  the top; flat timing cuts every input port and does not time it.
- The top's global route ends with 4 gcell edges one track over, each with
  free tracks, and detailed routing is clean. The congestion map was not
  drawn for eq_top 40; on eq_top 39 the same count stood in the east strip
  beside the memories.
- The 20 memories have a typical timing view only, so every figure on their
  paths is an estimate. The model's cycle count for three lanes (12,755) is a
  prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1 GHz since release 1.4 (limit 800 MHz), flat across levels too | partition setup +13.2 ps, hold +6.5 ps; top setup +36.8 ps (+30.8 ps in scan capture), hold +4.8 ps; flat setup +13.2 ps, hold +4.8 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 40) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 40) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +4.8 ps at FF flat; latch borrow 530.2 ps at SS, other endpoints setup +4,274.1 ps flat; `scan_en` setup +2,817.6 ps partition, +6,314.5 ps top at SS, hold +37.0 and +61.5 ps at FF | sign-off, flat timing (eq_top 40) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside, `scan_en` 20% in scan shift | met in every mode and corner | sign-off slack check (eq_top 40) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 5% of the period or 30 ps of the mean | slew 30.1 ps partition, 26.7 ps top; port skew 15.6 ps partition, 12.2 ps top | sign-off clocks check (eq_top 40) |
| throughput | 16,500 cycles a frame at most since release 1.4 | 14,859 | testbench workload, `frame_cycles`, sign-off goal (eq_top 40) |
| energy per frame | 365 nJ a partition, 1,630 nJ the top since release 1.4 | 293.2 nJ, 1,313.1 nJ | sign-off goal (eq_top 40) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 40) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 40) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 52.5% partition, 51.1% top, spare cells apart | targets report (eq_top 40) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 40) |
| SLVT share | 32% of cells at most | 1.9% partition, 0% top | targets report (eq_top 40) |
| hold buffers | under 10% of cell area, and in the partition no more than 1.9% | 1.9% partition, 0.69% top | targets report (eq_top 40) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.08% partition, 1.06% top, none in use | targets report, spare table (eq_top 40) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.12% partition, 1.01% top | sign-off, workload power (eq_top 40) |
| scan | 20 chains within 5%, lockup latches | 1,683 to 1,684 flip-flops, 0.1% | chain description, scan simulation (eq_top 40) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address; IDCODE 0x2EA07001 | final-netlist simulation at 1.0 ns (eq_top 40) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top, with the stream-port checker in the bench | sign-off (eq_top 40) |
| cells | about 25,000 a partition, 112,000 placed in all | 41,209 a partition after synthesis (49,268 placed), 172,700 at both levels in eq_top 39, whose top had 404 more hold cells | synthesis (eq_top 40), sign-off (eq_top 39) |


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
| `make ci` | the checks that run on every change; this is the test command. Its 11 steps run in four lanes side by side, and each step writes its own log in `build/ci/logs/`. The model, probes and function benches share one lane, each mutant draw has a lane of its own with 6 and 4 cores (`CI_TOP_MUTANT_THREADS`, `CI_PARTITION_MUTANT_THREADS`), and the layout steps keep to one lane, since they build the partition's flow in turn. The summary lists the steps in a fixed order, with the end of each failing step's log. From a fresh clone of commit e55dc54, with an unset home and nothing else running, all 11 passed in 898 s, 15 min 1 s with the package install; the layout lane sets the time |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (50 minutes on 4 threads in eq_top 40) |
| `make bench-rtl BENCH_RUN=... BENCH_RTL_DIR=...` | one bench run in the simulator on this RTL or on another release's RTL folder, with the bench's files from `design.json`, the stream-port checker among them |
| `make bench-rtl-runs` | every run of `tb/runs.txt` in the simulator, with the stream-port checker's summary of each |
| `make bench-lists-release-1.6` | the `lists` run of this bench on release 1.6's RTL, which must fail on the stopped list at its end (sample 0 of frame 1 not accepted) |
| `make stream-checker-mutants` | the stream-port checker shown failing on RTL copies with a late path-list window, with ENABLE set in reset, with the path-list port left open after the block ends a stopped list and, on the registered ports' form, with its window entry for a sample offered with `tlast` stuck at 0 (where the bench alone passes), on an instance that judges nothing, and on five instances that each see one port changed |
| `make probe-port-timing`, `make probe-port-timing-delayed` | every transfer and every change of the ready outputs and of the symbol `tvalid` at the stream ports, in every bench run, `lists` without its stopped list (`+lists_without_tlast_lost`), on the RTL of `PORT_TRACE_ROOT` against release 1.5's, failing on any difference; and the same on a copy whose path-list `tready` rises a cycle late, which must fail |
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
