# Richterite-EQ

Release 1.6, the 1 GHz grade with the stream-port checker in the bench and
the top's setup at +25 ps or more. Figures come from the layouts of commit
60cf226, built from an empty `build/` by `make signoff` (run eq_top 38).
Release 1.5 stands at commit da9c8c1 (figures of 2a78fcf, run eq_top 37),
release 1.4 at commit 71cfd60 (figures of 146addc, run eq_top 34), release
1.3, the 800 MHz grade, at commit 857a189 (figures of 7fadb9b, run eq_top
33), release 1.2 at commit 62ce776, release 1.1 at commit ebf6881 and
release 1.0 at commit 0c667da: `git checkout` any of them and `make
signoff` rebuilds it.

<img src="runs/eq_top_38_final.png" alt="eq_top layout" width="280" align="right">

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

## Release 1.6

Release 1.6 keeps release 1.5's RTL, every case's symbols bit for bit,
`frame_cycles` (14,859), the partition's netlist and DEF (the same
SHA-256; its GDS differs only in the dates it records), the outline, pins and pin order (`make compare-lef` passes at
both levels), the grid, and `clk` at 1.0 ns in function, scan capture and
MBIST.

- The stream-port checker (`tb/eq_stream_checker.sv`) is an instance in
  `eq_top_tb` and one of the bench's files in `design.json`, in place of a
  `bind` that the sign-off's design check refused. It now counts in the
  sign-off's bench, gate simulations, coverage and mutant draws. The bench
  changed by that instance alone (`runs/registered_ports_1_6.rst` gives the
  diff).
- The interface now specifies the slot of sample 0, which release 1.5 left
  open: exactly one ready output is high there, and which one follows from
  the ports in the cycle before, as the design has done since release 1.4
  (*Richterite-EQ interface*, Binding to frames). The checker judges it,
  and judges the path-list port high in the window with no list offered.
- `rst_n` meets its first cell, a `BUFx12f`, on the foot rows beside the
  clock pins' cells, 68 um from its pin, instead of at the end of 178 um of
  M7 in the central channel; the top repairs setup 35 ps beyond its
  constraints, with the router's setting that closes the ends within reach.
  The top's worst setup went from +15.0 ps (+5.7 ps in scan capture) to
  +38.8 ps (+32.8 ps) (`runs/setup_trials_1_6.rst`).
- The registered form of the sample and path-list ports was built again,
  from commit 5a79131 and its branch, and left out: its port timing equals
  release 1.5's in all 12 runs and the checker catches its window mutant,
  but the top's mutant draw on it fell to 25 of 30 against the bar of 26,
  with a new survivor that changes no port in any run of the bench (see
  Open items).

## Status

Both levels are signed off. One `make signoff THREADS=4 TOP_THREADS=4` from
an empty `build/` at 60cf226 gave SIGNOFF PASS at each, goals included
(frame cycles, energy per frame, die area), and every project check passed:
the bump file, the hand-off views and their LEF comparison with release
1.2, scan shift through all 20 chains and the chain description, MBIST clean
and with a planted fault, the MBIST run that catches the `address_delay[6]`
mutant, the TAP reading 0x2EA07001 and its power-up check, the four-state
checks of both levels, flat timing in all four modes at SS and FF, the
clock table, the hold classes, the flat partition comparison, the targets
report (41 met, 2 open with a reason), the floorplan check and the pin,
power and spare tables (`runs/eq_top_38.rst`, `runs/eq_top_38_signoff.txt`,
`runs/eq_top_38_partition_signoff.txt`, `runs/netlist_simulations.txt`,
`runs/flat_timing.txt`, `runs/clock_insertion.txt`,
`runs/hold_classes_eq_top_38.txt`, `runs/power_eq_top_38.txt`,
`runs/boundary_hold.txt`). `signoff run --release` then gave SIGNOFF PASS
at both levels on the same layouts (`runs/eq_top_38_release.txt`,
`runs/eq_top_38_partition_release.txt`), and `runs/signoff.csv` holds the
run's figures.

Release 1.5 against release 1.6, each measured by the project's scripts or
the sign-off on eq_top 37 and eq_top 38:

| Figure | Release 1.5 (eq_top 37) | Release 1.6 (eq_top 38) |
|---|---|---|
| sample and path-list ports | logic between the pin and the first register | the same; the registered form left out |
| top's worst setup at SS (target: +25 ps in func, scan capture and MBIST) | +15.0 ps func and MBIST, +5.7 ps scan capture: open | +38.8 ps, +32.8 ps: met |
| top's worst path | `s_axis_smp_tvalid` to `u_broadcast.tready`, +15.0 ps; in scan capture `rst_n` to `u_mbist.partition_bist_address[0]`, +5.7 ps, after 178 um of M7 before its first cell | `s_axis_smp_tvalid` to `u_distributor.input_data[7]`, +38.8 ps, through the input buffer and the distributor's logic; in scan capture `rst_n` to `u_partition1/rst_n`, +32.8 ps, through its cell on the foot rows and the run up the channel |
| worst setup at SS, partition and flat | +13.2 ps, +13.2 ps | +13.2 ps, +13.2 ps |
| worst hold at FF, partition, top, flat | +6.5, +11.1, +6.4 ps | +6.5, +11.8, +6.4 ps |
| clock target 1: clock pins' load and edge at SS | `clk` 2.40 fF, 23.5 ps; `ring_clk` 1.38 fF, 16.2 ps; `jtag_tck` 1.38 fF, 16.3 ps | `clk` 2.40 fF, 23.5 ps; `ring_clk` 1.38 fF, 16.2 ps; `jtag_tck` 1.39 fF, 16.3 ps |
| clock target 2: top's `clk` registers at SS and FF (50 and 35 ps) | 21.9 ps, 25.8 ps | 20.4 ps, 18.1 ps |
| clock target 3: stream port registers at SS and FF (25 ps) | 18.3 ps, 24.9 ps | 14.5 ps, 17.0 ps |
| clock target 4: each reorder memory within 20 ps of its registers | within 10.1 ps at SS, 12.2 ps at FF | within 8.0 ps, 10.7 ps |
| the sign-off's port skew at the top (limit 50 ps) | 13.4 ps | 11.1 ps |
| hold cells after `m_axis_sym_tready` (target: none) | 8: open | 5: open |
| hold repair at the top (target: 394 cells, 2.05%) | 494 cells, 31.0 um2, 1.95%: count open | 461 cells, 28.9 um2, 1.79%: count open |
| hold cells by class: ports, crossings in shift, top internal, ring and TAP internal | 153, 16, 322, 3 | 126, 17, 318, 0 |
| mutants caught, partition | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| mutants caught, top | 26 of 30, 20 of 20, checker outside the bench | 26 of 30, 20 of 20, checker in the bench |
| clock class power at TT, the top's own and a partition | 1.51 mW, 2.16 mW | 1.52 mW, 2.16 mW |
| workload power at TT, partition and top with its partitions | 19.73 mW, 88.34 mW | 19.73 mW, 88.35 mW |
| energy per frame, partition and top | 293.2 nJ, 1,312.6 nJ | 293.2 nJ, 1,312.7 nJ |
| CI, `.ci/run` from a fresh clone with an empty home | 11 of 11 steps, 937 s at fd84048, 15 min 39 s with the package install | 11 of 11 steps, 766 s at 44b9923, 12 min 49 s with the package install; a first run at df27f32 failed the probe lane (the TAP power-up probe with the checker in its bench), fixed in 44b9923 |

## Open items

`signoff/pending` holds no row. These are not closed:

- The sample and path-list ports are not registered before their logic. The
  registered form (commit 3bb8124, kept in the history by the merge e769aa9)
  matches release 1.5's port timing in all 12 runs (`make
  probe-registered-ports`), and the checker, now in the bench, catches its
  window mutant in 10 of the sign-off's 12 runs while the bench alone passes
  (`make checker-window-slot`). But the sign-off's draw on it caught 25 of
  30, against the bar of 26: its new survivor, the path port's `tready`
  stuck at 1 in the busy flag for an offered beat (`eq_path_broadcast` line
  98), leaves every run's port trace equal to release 1.5's (`make
  probe-registered-survivor`), so no check at the ports catches it with this
  bench, whose runs stay as in release 1.5 for this release. Read from the
  RTL, and not proved, it shows only in the first cycle after the ports open
  again in the slot of sample 0 with a second list and sample 0 both
  offered; a bench run that reaches that case would let the form in
  (`runs/registered_ports_1_6.rst`).
- Clock target 6's second half, no hold cell after `m_axis_sym_tready`: 5
  cells (8 in release 1.5). With a minimum input delay of 0 from the mean,
  the 10 ps hold uncertainty and the repair's 8 ps margin, the port's
  shortest paths need about 20 ps at FF; a buffer that clocked the
  registers behind the port early removed every such cell but spread the
  stream registers by 46 ps, against target 3 (`runs/clock_trials_1_5.rst`).
- Target 7, the hold repair's cell count: 461 against 394 (494 in release
  1.5); the area target is met. Most of the cells delay inputs of the
  reorder memories, whose timing views ask 50 ps of hold at every input,
  and 126 serve port paths. Clocking the memories ahead of the registers
  that write them would save the first, but the registers that read them
  stand 6 to 13 ps later than those that write them, inside target 4's
  20 ps.
- The checker does not judge the first cycle after `ENABLE` rises, nor the
  slot of sample 0 while the bank of its partition is unknown beyond the
  rule of exactly one ready output (`doc/test.rst`, Left unchecked).
- Target 5, repeatability, was measured in release 1.5 (eq_top 37 against
  trial t7) and not again; release 1.6 changes the top's cells and repair
  but not its trunk.
- The partition's earliest input arrival stays at -41 ps. The boundary table
  of eq_top 38 reads the partition alone at least 23.3 ps worse in hold than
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
  draws of eq_top 38 left the same survivors as eq_top 37.
- The top's global route ends with 7 router cells one track over (4 in
  eq_top 37), all in the east strip beside the memories (x = 237.7 to
  240.0 um), each with free tracks, and detailed routing is clean (`make
  congestion-map-eq_top` on eq_top 38).
- The 20 memories have a typical timing view only, so every figure on their
  paths is an estimate. The model's cycle count for three lanes (12,755) is a
  prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1 GHz since release 1.4 (limit 800 MHz), flat across levels too | partition setup +13.2 ps, hold +6.5 ps; top setup +38.8 ps (+32.8 ps in scan capture), hold +11.8 ps; flat setup +13.2 ps, hold +6.4 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 38) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 38) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +6.4 ps at FF flat; latch borrow 583.2 ps at SS, other endpoints setup +4,279.3 ps flat | sign-off, flat timing (eq_top 38) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside | met in every mode and corner | sign-off slack check (eq_top 38) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 5% of the period or 30 ps of the mean | slew 30.1 ps partition, 27.5 ps top; port skew 8.7 ps partition, 11.1 ps top | sign-off clocks check (eq_top 38) |
| throughput | 16,500 cycles a frame at most since release 1.4 | 14,859 | testbench workload, `frame_cycles`, sign-off goal (eq_top 38) |
| energy per frame | 365 nJ a partition, 1,630 nJ the top since release 1.4 | 293.2 nJ, 1,312.7 nJ | sign-off goal (eq_top 38) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 38) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 38) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 52.5% partition, 51.1% top, spare cells apart | targets report (eq_top 38) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 38) |
| SLVT share | 32% of cells at most | 1.9% partition, 0% top | targets report (eq_top 38) |
| hold buffers | under 10% of cell area, and in the partition no more than 1.9% | 1.9% partition, 1.79% top | targets report (eq_top 38) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.08% partition, 1.06% top, none in use | targets report, spare table (eq_top 38) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.12% partition, 1.01% top | sign-off, workload power (eq_top 38) |
| scan | 20 chains within 5%, lockup latches | 1,682 to 1,684 flip-flops, 0.1% | chain description, scan simulation (eq_top 38) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address; IDCODE 0x2EA07001 | final-netlist simulation at 1.0 ns (eq_top 38) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top, with the stream-port checker in the bench | sign-off (eq_top 38) |
| cells | about 25,000 a partition, 112,000 placed in all | 41,209 a partition after synthesis (49,268 placed), 172,673 at both levels | synthesis, sign-off (eq_top 38) |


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
| `make ci` | the checks that run on every change; this is the test command. Its 11 steps run in four lanes side by side, and each step writes its own log in `build/ci/logs/`. The model, probes and function benches share one lane, each mutant draw has a lane of its own with 6 and 4 cores (`CI_TOP_MUTANT_THREADS`, `CI_PARTITION_MUTANT_THREADS`), and the layout steps keep to one lane, since they build the partition's flow in turn. The summary lists the steps in a fixed order, with the end of each failing step's log. From a fresh clone of commit 44b9923, with an empty home and nothing else running, all 11 passed in 766 s, 12 min 49 s with the package install |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (58 minutes on 4 threads in eq_top 38) |
| `make bench-rtl BENCH_RUN=... BENCH_RTL_DIR=...` | one bench run in the simulator on this RTL or on another release's RTL folder, with the bench's files from `design.json`, the stream-port checker among them |
| `make bench-rtl-runs` | every run of `tb/runs.txt` in the simulator, with the stream-port checker's summary of each |
| `make stream-checker-mutants` | the stream-port checker shown failing on RTL copies with a late path-list window, with ENABLE set in reset and, on the registered ports' form, with its window entry for a sample offered with `tlast` stuck at 0 (where the bench alone passes), on an instance that judges nothing, and on five instances that each see one port changed |
| `make probe-port-timing`, `make probe-port-timing-delayed` | every transfer and every change of the ready outputs and of the symbol `tvalid` at the stream ports, in every bench run, on the RTL of `PORT_TRACE_ROOT` against release 1.5's, failing on any difference; and the same on a copy whose path-list `tready` rises a cycle late, which must fail |
| `make probe-registered-ports`, `make probe-registered-survivor` | the port timing of the registered ports' form (commit 3bb8124) against release 1.5's, and of that form with the top draw's survivor on it, both alike in every run |
| `make endpoints-eq_partition`, `make endpoints-eq_top` | the setup path ends of a saved stage (`ENDPOINT_STAGE`, default `3_place`) within `ENDPOINT_SLACK` ps, tabled by the unit of the end and by class, on placement estimates |
| `make vt-recovery-eq_partition`, `make vt-recovery-eq_top` | the threshold recovery stage between the detailed route and the finish, with its report of cells by threshold, slack and TT leakage before and after (`build/LEVEL/vt_recovery.log`), and the count of setup ends at SS below `VT_RECOVERY_NEAR` ps (25) and below 0 ps before and after, one line each in the level's `vt_recovery_endpoints.txt` among its reports, such as `endpoints when=after mode=flow corner=slow check=setup limit_ps=25 below=365 failing=1` |
| `make flat-timing` | both levels timed flat in every mode and corner |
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
