# Richterite-EQ

Release 1.0. Figures come from the layouts of commit b61c17c, built from an
empty `build/` by `make signoff` (run eq_top 19); later commits change only
documents, records and generated tables.

<img src="runs/eq_top_19_final.png" alt="eq_top layout" width="280" align="right">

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
rebuilt both to GDS, the top's ECO stage included, and gave SIGNOFF PASS at
each, goals included (`runs/eq_top_19.rst`, `runs/eq_top_19_signoff.txt`,
`runs/eq_top_19_partition_signoff.txt`). In the same run every project check
passed: the hand-off views, scan shift through all 20 chains and the
generated chain description, MBIST clean and with a planted fault, the TAP
and its power-up check, the four-state checks of both levels, flat timing of
both levels in all four modes at SS and FF, the clock arrival table, the
targets report (all 12 targets met) and the top's floorplan check
(`runs/netlist_simulations.txt`, `runs/flat_timing.txt`,
`runs/clock_insertion.txt`). `signoff run --release` then gave SIGNOFF PASS
at both levels on the same layouts (`runs/eq_top_19_release.txt`,
`runs/eq_top_19_partition_release.txt`).

One item of the plan is open and listed in `signoff/pending`, as a row of
the project's own that the sign-off command does not judge. The top's
global route ends with 11 cells one track over the router's adjusted
capacity, 3 of them in the central channel at x = 156 um, where the plan
asks for none. Every such cell has free tracks, and detailed routing is
clean. Seven attempts (`runs/eq_top_11.rst`, `runs/eq_top_14.rst`) did not
clear it.

Also not closed: four mutants of each draw survive, answered in
`doc/verification.rst` (four of the partition's by proof, the top's by
argument and by other tests). The hold of `rst_n` into the partitions in
scan shift is timed nowhere. The 20 memories have a typical timing view only,
so every figure on their paths is an estimate. The model's cycle count for
three lanes (12,755) is a prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +28.6 ps, hold +10.1 ps; top setup +63.9 ps, hold +11.7 ps; flat setup +26.5 ps, hold +11.7 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 19) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 19) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +11.7 ps at FF | sign-off (eq_top 19) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside | met in every mode and corner | sign-off slack check (eq_top 19) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 30 ps of the mean | slew 32.3 ps partition, 27.6 ps top; port skew 14.7 ps partition, 13.9 ps top | sign-off clocks check (eq_top 19) |
| throughput | 25,600 cycles a frame at most | 14,859 | testbench workload, `frame_cycles` (eq_top 19) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges, 24,440 um2 at most | 127.44 x 191.16 um, 24,361 um2, 1.500 | sign-off goals, targets report (eq_top 19) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 276.70 x 394.74 um, 109,223 um2, 1.427; channels 2.26 to 11.88 um | sign-off goals, targets report (eq_top 19) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 54.5% partition, 52.8% top | targets report (eq_top 19) |
| global-route overflow | none in the central channel (plan) | 3 cells one track over there, 8 in the east strip (open) | router log (eq_top 19) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 19) |
| SLVT share | 32% of cells at most | 4.4% partition, 0% top | targets report (eq_top 19) |
| hold buffers | under 10% of cell area | 6.0% partition, 9.3% top | targets report (eq_top 19) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.15% partition, 1.20% top | sign-off, workload power (eq_top 19) |
| workload power | none stated | 27.3 mW a partition, 125.9 mW the top with the partitions | sign-off (eq_top 19) |
| scan | 20 chains within 5%, lockup latches | 2,420 to 2,422 flip-flops, 0.1% | chain description, scan simulation (eq_top 19) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address | final-netlist simulation (eq_top 19) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.9% partition and 98.3% top; mutants 27 of 30 and 19 of 20 partition, 26 of 30 and 20 of 20 top | sign-off (eq_top 19) |
| cells | about 25,000 a partition, 112,000 placed in all | 51,843 a partition after synthesis (64,854 placed), 215,062 at both levels | synthesis, sign-off (eq_top 19) |

The partition and the top are about twice the requirements' cell estimates.
The measured counts are now the planned size, and the specification gives
the reasons (section Size against the estimate).

The last RTL change is the MBIST select rule and the frame realignment,
both before commit 55e4bf7.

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
| `make ci` | the checks that run on every change; this is the test command. From a fresh clone of commit 1680248 its 11 steps took 2,400 s (40 minutes in all, apt included), run beside a sign-off at a lower priority |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (40 minutes on 4 threads in eq_top 19) |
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
