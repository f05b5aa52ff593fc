# Richterite-EQ

Release 1.3, a power recovery on a new base. Figures come from the layouts
of commit 7fadb9b, built from an empty `build/` by `make signoff` (run
eq_top 33). Release 1.2 stands at commit 62ce776 (figures of fe79cb2, run
eq_top 25), release 1.1 at commit ebf6881 (figures of c12e48f, run
eq_top 22) and release 1.0 at commit 0c667da (figures of b61c17c, run
eq_top 19): `git checkout` any of them and `make signoff` rebuilds it.

<img src="runs/eq_top_33_final.png" alt="eq_top layout" width="280" align="right">

Richterite-EQ is the OTFS LMMSE block equalizer of a high-mobility test
modem, in ASAP7 at 800 MHz. Each 1,024-sample frame arrives as four subblocks
of 256, and four identical hardened partitions each solve one subblock as a
banded linear system: taps from the frame's path list, Gram matrix and
matched filter, banded Cholesky factor, forward and back substitution. The
top distributes the samples and the path list, returns the symbols in frame
order, and holds the register ring, the memory BIST controller and an
IEEE 1149.1 TAP. Scan, MBIST and the TAP are built in.

The block is delivered as one hard macro, `eq_top`, with its views built by
`make views` and described in the integration notes (`doc/integration.rst`).
The test team's chain description, shift protocol and MBIST and TAP
procedure are in `doc/test.rst`.

## Release 1.3

Release 1.3 has revision B's function, laid out anew at release 1.1's
outlines. The RTL is synthesized at the top's default `REVISION` of 2, so
release 1.2's metal patch, its checks and its frozen comparison have left the
flow. The pins, the pin order, the macro places and the power grid are
release 1.2's: every pin is drawn from the listing of release 1.2's hand-off
LEF, and `make compare-lef` finds both levels' outlines and pins equal to it.

Each of the 20 memories is clocked through its own clock gate, enabled by
the memory's `ce_in`, which is the datapath's access or MBIST's. The gate's
test enable is `scan_en`, and the gate and a clock buffer stand beside the
memory's clock pin, fed from the tree two buffer levels above the register
leaves in the partition and from the leaves' feed at the top. A probe over every run of the bench checks that
no memory sees `ce_in` high on an edge that its gate stops, and fails on a
copy that cuts one gate's enable for one access. Three seldom-loaded register
banks of the partition are gated at their load enables too: the tap
generator's taps, the Gram builder's next sample and the output stage's word.
Gates on the top's own banks saved 1.3 mW but took its hold buffers past the
specification's 10% of its cell area, so they were dropped
(`runs/eq_top_26_to_31.rst`). Leakage is 3.2% of the workload power at TT,
so no threshold recovery stage was added.

The partition's inputs now carry a minimum delay of -45 ps in its
constraints, the top's earliest arrival, where 0 had let the partition alone
read hold up to 28.2 ps better than flat timing (`runs/boundary_r6.rst`).
The boundary table of eq_top 33 shows every gap within its margin. The top
draw's `access_write` and lane 1 `eq_saturate` survivors now have proofs,
and `make mbist-address-mutant` catches the `address_delay[6]` survivor.

The memories' part of the saving is what their Liberty views charge per
clock edge: 1.345 pJ on each edge of the clock pin, whatever `ce_in` is. A
memory whose model charges only enabled cycles would show a smaller saving.

## Status

Both levels are signed off. One `make signoff` from an empty `build/` at
7fadb9b gave SIGNOFF PASS at each, goals included (`runs/eq_top_33.rst`,
`runs/eq_top_33_signoff.txt`, `runs/eq_top_33_partition_signoff.txt`), and
every project check passed: the bump file, the hand-off views and their LEF
comparison with release 1.2, scan shift through all 20 chains and the chain
description, MBIST clean and with a planted fault, the MBIST run that
catches the `address_delay[6]` mutant, the TAP reading 0x2EA07001 and its
power-up check, the four-state checks of both levels, flat timing in all
four modes at SS and FF, the clock table, the targets report, the floorplan
check and the pin, power, power breakdown and spare tables
(`runs/netlist_simulations.txt`, `runs/flat_timing.txt`,
`runs/power_eq_top_33.txt`). `signoff run --release` then gave SIGNOFF PASS
at both levels on the same layouts (`runs/eq_top_33_release.txt`,
`runs/eq_top_33_partition_release.txt`), and `runs/signoff.csv` holds the
run's figures.

| Figure | Release 1.2 (eq_top 25) | Release 1.3 (eq_top 33) |
|---|---|---|
| workload power, a partition | 25.65 mW | 17.87 mW (-30.3%, target 19.2 mW) |
| workload power, the top with its partitions | 119.39 mW | 79.78 mW (-33.2%, target 89.5 mW) |
| partition by class: memories (allowance + Liberty), clock, sequential, combinational; leakage | 16.57 (7.40 + 9.17), 1.86, 3.68, 3.55; 0.57 mW | 9.08 (7.40 + 1.68), 1.77, 3.52, 3.49; 0.58 mW |
| the top's own by class: memories (allowance + Liberty), clock, sequential, combinational; leakage | 13.93 (4.80 + 9.13), 0.97, 1.86, 0.04; 0.52 mW | 5.46 (4.80 + 0.66), 0.95, 1.86, 0.04; 0.52 mW |
| clock gates added, with their enable's duty in the workload | none | 20 memory gates: sample banks 6.49%, band memories 19.47%, reorder memories 1.62%; 3 a partition: taps 1.7%, the Gram builder's next sample 1.7%, the output word 1.6% |
| worst setup at SS | +33.9 ps partition, +72.2 ps top, +33.7 ps flat | +35.0 ps partition, +42.7 ps top, +34.6 ps flat |
| worst hold at FF | +6.0 ps partition, +9.0 ps top, +6.0 ps flat | +6.5 ps partition, +9.6 ps top, +6.5 ps flat |
| boundary hold gap (`make boundary-hold`, largest over the modes) | partition inputs 28.2 ps against a margin of 14 ps; top 4.4 ps in and 2.8 ps out against 7 ps (base, eq_top 23) | partition inputs -10.1 ps against a margin of 7 ps beyond the -45 ps budget; top 8.6 ps in and 2.5 ps out against 10 ps |
| global-route overflow of the top | 3 cells one track over, 2 in the central channel | none in the central channel; 3 cells one track over in the east strip beside the memories |
| static IR drop | 0.15% partition, 1.58% top | 0.09% partition, 0.91% top |
| cells, partition synthesized and placed; both levels | 42,837 and 50,612; 179,244 | 42,215 and 50,493; 176,857 |
| hold-buffer area | 1.8% partition, 4.7% top | 2.3% partition, 6.2% top |
| SLVT share | 5.8% partition, 0% top | 6.7% partition, 0% top |
| utilization, spare cells apart | 53.2% partition, 51.7% top | 53.0% partition, 51.6% top |
| `frame_cycles` | 14,859 | 14,859 |
| CI, `.ci/run` from a fresh clone with an empty home | 11 of 11 steps, 2,631 s of steps at 6bde94b | 11 of 11 steps, 3,055 s of steps at 7fadb9b (3,059 s in all, apt included), at a lower priority beside the sign-off and release runs of eq_top 33 |

## Open items

`signoff/pending` holds no row. The top's global-route overflow in the central
channel, open since release 1.0, is closed by the third attempt
(`runs/overflow_third_attempt.rst`): standard cells are kept off the router
columns under the grid's M5 straps in the central channel, over the east
partitions' input pins. The global route of eq_top 33 ends with no cell over
the router's adjusted capacity in the channel. Three cells in the east strip
beside the memories (x = 238.8 to 240.5 um) end one track over, each with
free tracks, where the plan sets no bound, and detailed routing is clean.

Also not closed:

- The sign-off's rtl check of the partition is not a full proof: 702 of its 24,683
  compare points, the upper bits of the products and the accumulators behind
  them, rest on 20,000 random cycles. Keeping those registers' names and a
  synthesis mode that avoids the hardest rewrites both left more points open,
  so neither was kept (`runs/rtl_check.rst`). CI's equivalence proof of the
  placed partition, with the synthesis stages as hints, covers them.
- The top draw's Cholesky `lane_valid` survivor is proved in part: row 255
  and the scaler's first phases in row 0 are still argued
  (`runs/cholesky_lane_valid.rst`). The top draw's `access_write` and lane 1
  `eq_saturate` survivors are proved equivalent, each within a stated window,
  and the `address_delay[6]` survivor is caught by `make mbist-address-mutant`
  (`runs/top_survivor_proofs.rst`, `runs/mbist_address_mutant.rst`).
- The partition's input hold budget of -45 ps is set from the gaps of three
  builds of the top; `make boundary-hold` reads the gaps on every build.
- Every specification target is met, but some figures are worse than
  release 1.2's: the SLVT share (6.7% against 5.8% in the partition, 893
  more SLVT cells spread over the whole partition, 12 of them in the 58
  cells of the memory gates' enable cones), the hold-buffer area (2.3%
  against 1.8% in the partition and 6.2% against 4.7% at the top; the
  -45 ps input budget alone added 312 to the partition on release 1.2's
  base, and the top went from 619 in eq_top 32 to 1,220 with its 10 ps
  boundary margin and the later memory clocks), the top's worst setup (+42.7 ps against +72.2 ps), the
  partition's clock slew (33.5 ps against 29.4 ps) and the top's port skew
  (24.8 ps against 12.4 ps). No threshold recovery stage was run to take the
  SLVT share back.
- The trial runs eq_top 27 to 31 have the sign-off's power figures in their
  record but no power table, since the table needs a whole run's top figure
  with its partitions.
- The top's tree offers its memory gates only whole levels of about 25 ps.
  Fed from the leaves' feed, the reorder memories are clocked 3.6 to 17.4 ps
  after the registers that launch into them at FF and 20.6 to 36.6 ps at SS
  (release 1.2: up to 9.4 and 13.8 ps); fed from one level higher they were
  15 to 25 ps ahead at FF (`runs/eq_top_32.rst`). The partition's memories
  are within 8.4 ps (`runs/clock_insertion.txt`).
- The top's clock tree is four levels deep in some builds and five in others,
  with about 60 ps more insertion, from small changes of placement.
- The 20 memories have a typical timing view only, so every figure on their
  paths is an estimate. The model's cycle count for three lanes (12,755) is a
  prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +35.0 ps, hold +6.5 ps; top setup +42.7 ps, hold +9.6 ps; flat setup +34.6 ps, hold +6.5 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 33) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 33) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +6.5 ps at FF flat; `rst_n` hold into the partitions +60.3 ps; latch borrow 482.5 ps at SS, other endpoints setup +4,208.8 ps flat | sign-off, flat timing (eq_top 33) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside | met in every mode and corner | sign-off slack check (eq_top 33) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 30 ps of the mean | slew 33.5 ps partition, 30.7 ps top; port skew 12.8 ps partition, 24.8 ps top | sign-off clocks check (eq_top 33) |
| throughput | 25,600 cycles a frame at most, 24,320 for release 1.1 | 14,859 | testbench workload, `frame_cycles` (eq_top 33) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition flip-flops | 3,000 fewer than release 1.0 | 3,500 fewer (8,086) | sign-off size figures (eq_top 33) |
| partition outline | 1.5:1, SRAMs on the long edges, 22,400 um2 at most for release 1.1 | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 33) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 33) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 53.0% partition, 51.6% top, spare cells apart | targets report (eq_top 33) |
| global-route overflow | none in the central channel (plan) | none there; 3 cells one track over in the east strip | router log (eq_top 33) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 33) |
| SLVT share | 32% of cells at most | 6.7% partition, 0% top | targets report (eq_top 33) |
| hold buffers | under 10% of cell area | 2.3% partition, 6.2% top | targets report (eq_top 33) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.07% at both levels, none in use | targets report, spare table (eq_top 33) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.09% partition, 0.91% top | sign-off, workload power (eq_top 33) |
| workload power | 19.2 mW a partition and 89.5 mW the top with its partitions for release 1.3, 25% below release 1.2 | 17.87 mW a partition, 79.78 mW the top with its partitions | sign-off (eq_top 33) |
| scan | 20 chains within 5%, lockup latches | 1,721 to 1,722 flip-flops, 0.1% | chain description, scan simulation (eq_top 33) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address; IDCODE 0x2EA07001 | final-netlist simulation (eq_top 33) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top | sign-off (eq_top 33) |
| cells | about 25,000 a partition, 112,000 placed in all | 42,215 a partition after synthesis (50,493 placed), 176,857 at both levels | synthesis, sign-off (eq_top 33) |

The partition is about 1.7 times the requirements' cell estimate, and the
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
| `make ci` | the checks that run on every change; this is the test command. Its 11 steps run in four lanes side by side, and each step writes its own log in `build/ci/logs/`. The model, probes and function benches share one lane, each mutant draw has a lane of its own with 6 and 4 cores (`CI_TOP_MUTANT_THREADS`, `CI_PARTITION_MUTANT_THREADS`), and the layout steps keep to one lane, since they build the partition's flow in turn. The summary lists the steps in a fixed order, with the end of each failing step's log. From a fresh clone of commit eaf7829, with an empty home, all 11 passed in 944 s (apt apart), run at a lower priority beside other flows at a load average between 9 and 39; the layout lane took longest, and the top's mutant draw 838 s |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (46 minutes on 4 threads in eq_top 33) |
| `make bench-rtl BENCH_RUN=... BENCH_RTL_DIR=...` | one bench run in the simulator on this RTL or on another release's RTL folder |
| `make flat-timing` | both levels timed flat in every mode and corner |
| `make clock-insertion` | clock arrival at the top's, the partitions' and the port registers, and at each memory beside the registers that launch into it and capture from it, flat, in every mode and corner (`runs/clock_insertion.txt`) |
| `make targets` | the specification's layout targets that the sign-off leaves out, with the spare cells' area apart |
| `make pin-table`, `make power-table`, `make spare-table` | the top's ports from its final DEF, both levels' workload power and static drop from the sign-off reports, and both levels' spare cells from their final DEFs, as tables for the integration notes |
| `make power-breakdown` | both levels' workload power by unit, memory and class from the sign-off reports, checked against the sign-off's figures, with each memory's `ce_in` duty and the register banks by clock-pin power and enable (`runs/power_RUN.txt`); `POWER_SIGNOFF` and `POWER_RUN` name another run's sign-off folder and label |
| `make compare-lef` | both levels' hand-off LEFs listed by outline, pins and obstructions (`make lef-listings`, in `build/lef/`), failing on any difference in outline or pins from release 1.2's listings in `flow/common/handoff_lef_1.2/`; obstructions are reported, not compared |
| `make unit-counts` | every unit of the partition synthesized alone, and its flip-flops and cells by unit (`runs/unit_counts.txt`) |
| `make layer-rc` | each routing layer's resistance and capacitance per um, the flow's against a fit to the sign-off's extraction (`runs/layer_rc.txt`) |
| `make boundary-hold`, `make estimate-hold-eq_partition` | hold on the partitions' boundary pins at FF alone, with the views and flat, and the global route's hold estimate against the extraction, from which the hold margins are set (`runs/boundary_hold.txt`, `runs/estimate_hold.txt`) |
| `make probes`, `make mutant-proofs` | the RTL monitors (pivot loop, tap slots, TAP power-up, list binding, memory clock gates and their failing copy) and the proofs of the mutants shown equivalent |
| `make mbist-address-mutant` | the MBIST bench with a planted fault on the top's RTL around the routed partitions and on a copy with the top draw's `address_delay[6]` mutant, which must report another address (`MBIST_MUTANT_VIEW=rtl` for the partitions' RTL) |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
