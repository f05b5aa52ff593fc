# Richterite-EQ

Release 1.1. Figures come from the layouts of commit c12e48f, built from an
empty `build/` by `make signoff` (run eq_top 22); later commits change only
documents, records and generated tables. Release 1.0 stands at commit
0c667da (figures of b61c17c, run eq_top 19): `git checkout 0c667da` and
`make signoff` rebuild it.

<img src="runs/eq_top_22_final.png" alt="eq_top layout" width="280" align="right">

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

## Status

Both levels are signed off. One `make signoff` from an empty `build/`
rebuilt both to GDS, the top's ECO stage included, in 39 minutes and gave
SIGNOFF PASS at each, goals included (`runs/eq_top_22.rst`,
`runs/eq_top_22_signoff.txt`, `runs/eq_top_22_partition_signoff.txt`). In
the same run every project check passed: the bump file against the
floorplan, the hand-off views, scan shift through all 20 chains and the
generated chain description, MBIST clean and with a planted fault, the TAP
and its power-up check, the four-state checks of both levels, flat timing of
both levels in all four modes at SS and FF with the hold of `rst_n` into the
partitions in both scan modes, the clock arrival table, the targets report
(all 12 targets met), the top's floorplan check and the pin, power and spare
cell tables (`runs/netlist_simulations.txt`, `runs/flat_timing.txt`,
`runs/clock_insertion.txt`). `signoff run --release` then gave SIGNOFF PASS
at both levels on the same layouts (`runs/eq_top_22_release.txt`,
`runs/eq_top_22_partition_release.txt`), and `runs/signoff.csv` holds the
run's recorded figures.

Release 1.1 recovers area. The lanes take the accumulator operand only in
their last stage, and the Cholesky and substitution engines keep their
stores in the Gram builder's window (specification, sections Lane timing and
Shared window). The three path lists stay, because a partition needs all
three at once for up to 6,727 cycles of every solve (section Path lists).
Hold repair now rests on wire estimates fitted to the extraction, with its
margins on the boundary paths sized from the measured gaps to flat timing.
Block-wide margins of 5 ps in the partition and 8 ps at the top remain, for
the estimate's measured error and for the top's hold-buffer share (section
Levels and floorplan, and `runs/eq_top_20.rst`). Both levels carry spare cells
for metal-only changes, about 1% of their own cell area, out of the scan
chains and counted apart in every area figure (`doc/integration.rst`).

| Figure | Release 1.0 (eq_top 19) | Release 1.1 (eq_top 22) |
|---|---|---|
| partition flip-flops, synthesized | 11,586 | 8,088 |
| partition cells, synthesized and placed | 51,843 and 64,854 | 42,837 and 50,612 |
| hold buffers, partition and top | 7,406 (6.0% of cell area), 1,881 (9.3%) | 1,767 (1.8%), 923 (4.7%) |
| spare cells, partition and top | none | 843 (81.9 um2, 1.09%), 180 (17.1 um2, 1.09%) |
| partition die | 127.44 x 191.16 um, 24,361 um2 | 117.72 x 176.58 um, 20,787 um2 |
| top die | 276.70 x 394.74 um, 109,223 um2 | 257.26 x 365.58 um, 94,048 um2 |
| utilization, spare cells apart | 54.5% partition, 52.8% top | 53.2% partition, 51.7% top |
| workload power | 27.3 mW a partition, 125.9 mW the top | 25.7 mW a partition, 119.5 mW the top |
| static IR drop | 0.15% partition, 1.20% top | 0.15% partition, 1.58% top |
| worst setup at SS (func) | +28.6 ps partition, +63.9 ps top, +26.5 ps flat | +33.9 ps partition, +72.1 ps top, +33.7 ps flat |
| worst hold at FF | +10.1 ps partition, +11.7 ps top, +11.7 ps flat | +6.0 ps partition, +9.0 ps top, +6.0 ps flat |
| `frame_cycles` | 14,859 | 14,859 |
| CI, `.ci/run` from a fresh clone with an empty home, 11 of 11 steps passed | 2,400 s of steps at 1680248, beside a sign-off | 2,414 s of steps at 629e47f (40 minutes in all, apt included), beside a release run |

One item of the plan is open and listed in `signoff/pending`, as a row of
the project's own that the sign-off command does not judge. The top's
global route ends with 3 cells one track over the router's adjusted
capacity, 2 of them in the central channel at x = 167 um, where the
south-east partition's input pins meet it and the plan asks for none. Every
such cell has free tracks, and detailed routing is clean. No new attempt was
made in this release beyond the new outline.

Also not closed: the worst hold at FF is +6.0 ps, inside the partition,
alone and flat alike. The mutant draws keep three survivors in the partition,
proved equivalent, and four in the top, of which the new Cholesky
`lane_valid` survivor is argued equivalent and not proved (`doc/verification.rst`,
Known weaknesses). No metal-only change has been made on the spare cells.
The 20 memories have a typical timing view only, so every figure on their
paths is an estimate. The model's cycle count for three lanes (12,755) is a
prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +33.9 ps, hold +6.0 ps; top setup +72.1 ps, hold +9.0 ps; flat setup +33.7 ps, hold +6.0 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 22) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 22) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +6.0 ps at FF flat; `rst_n` hold into the partitions +47.8 ps | sign-off, flat timing (eq_top 22) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside | met in every mode and corner | sign-off slack check (eq_top 22) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 30 ps of the mean | slew 29.4 ps partition, 28.3 ps top; port skew 18.1 ps partition, 12.4 ps top | sign-off clocks check (eq_top 22) |
| throughput | 25,600 cycles a frame at most, 24,320 for release 1.1 | 14,859 | testbench workload, `frame_cycles` (eq_top 22) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition flip-flops | 3,000 fewer than release 1.0 | 3,498 fewer (8,088) | synthesis, `make unit-counts` |
| partition outline | 1.5:1, SRAMs on the long edges, 22,400 um2 at most for release 1.1 | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 22) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 22) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 53.2% partition, 51.7% top, spare cells apart | targets report (eq_top 22) |
| global-route overflow | none in the central channel (plan) | 2 cells one track over there, 1 in the east strip (open) | router log (eq_top 22) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 22) |
| SLVT share | 32% of cells at most | 5.8% partition, 0% top | targets report (eq_top 22) |
| hold buffers | under 10% of cell area | 1.8% partition, 4.7% top | targets report (eq_top 22) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.09% at both levels | targets report, spare table (eq_top 22) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.15% partition, 1.58% top | sign-off, workload power (eq_top 22) |
| workload power | none stated | 25.7 mW a partition, 119.5 mW the top with the partitions | sign-off (eq_top 22) |
| scan | 20 chains within 5%, lockup latches | 1,721 to 1,723 flip-flops, 0.1% | chain description, scan simulation (eq_top 22) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address | final-netlist simulation (eq_top 22) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top | sign-off (eq_top 22) |
| cells | about 25,000 a partition, 112,000 placed in all | 42,837 a partition after synthesis (50,612 placed), 179,265 at both levels | synthesis, sign-off (eq_top 22) |

The partition is about 1.7 times the requirements' cell estimate, and the
specification gives the reasons (section Size against the estimate).

The last RTL change is the area recovery of release 1.1, merged in commit
70c27c4: the accumulator operand in the lanes' last stage and the shared
window (specification, sections Lane timing, Shared window and Size against
the estimate), and the tap generator's trim (section Size against the
estimate).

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
| `make ci` | the checks that run on every change; this is the test command. From a fresh clone of commit 629e47f, with an empty home, its 11 steps passed in 2,414 s (40 minutes in all, apt included), run beside a release run at a lower priority; the aim of 20 minutes was not met that way |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (39 minutes on 4 threads in eq_top 22) |
| `make flat-timing` | both levels timed flat in every mode and corner |
| `make clock-insertion` | clock arrival at the top's, the partitions' and the port registers, flat, in every mode and corner (`runs/clock_insertion.txt`) |
| `make targets` | the specification's layout targets that the sign-off leaves out, with the spare cells' area apart |
| `make pin-table`, `make power-table`, `make spare-table` | the top's ports from its final DEF, both levels' workload power and static drop from the sign-off reports, and both levels' spare cells from their final DEFs, as tables for the integration notes |
| `make unit-counts` | every unit of the partition synthesized alone, and its flip-flops and cells by unit (`runs/unit_counts.txt`) |
| `make layer-rc` | each routing layer's resistance and capacitance per um, the flow's against a fit to the sign-off's extraction (`runs/layer_rc.txt`) |
| `make boundary-hold`, `make estimate-hold-eq_partition` | hold on the partitions' boundary pins at FF alone, with the views and flat, and the global route's hold estimate against the extraction, from which the hold margins are set (`runs/boundary_hold.txt`, `runs/estimate_hold.txt`) |
| `make probes`, `make mutant-proofs` | the RTL monitors (pivot loop, tap slots, TAP power-up, list binding) and the proofs of the mutants shown equivalent |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
