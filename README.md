# Richterite-EQ

Richterite-EQ is the OTFS LMMSE block equalizer of a high-mobility test
modem, in ASAP7 at 800 MHz. Each 1,024-sample frame arrives as four subblocks
of 256, and four identical hardened partitions each solve one subblock as a
banded linear system: taps from the frame's path list, Gram matrix and
matched filter, banded Cholesky factor, forward and back substitution. The
top distributes the samples and the path list, returns the symbols in frame
order, and holds the register ring, the memory BIST controller and an
IEEE 1149.1 TAP. Scan, MBIST and the TAP are built in.

![eq_top](runs/eq_top_13_final.png)

## Status

Both levels are signed off: one `make signoff` from an empty `build/` rebuilt
both to GDS, the top's ECO stage included, and gave SIGNOFF PASS at each
(`runs/eq_top_13.rst`, `runs/eq_top_13_signoff.txt`,
`runs/eq_top_13_partition_signoff.txt`). In the same run the project's own
checks passed: scan shift through all 20 chains and the generated chain
description, MBIST clean and with a planted fault, the TAP, the four-state
checks of both levels, the TAP power-up check on the routed top, flat timing
of both levels in all four modes at SS and FF, and the top's floorplan check
(`runs/netlist_simulations.txt`, `runs/flat_timing.txt`). The targets report
failed on one target, so the target as a whole ended with an error.

Two items are open and listed in `signoff/pending`:

- hold buffers take 10.4% of the top's own cell area against the
  specification's 10%. In scan shift `clk` and `ring_clk` are one waveform,
  and the top's `clk` tree inserts about 240 ps more than `ring_clk`'s, so
  each `clk` register that captures `ring_clk` data needs that much hold
  delay, at its `D` pin too, which sign-off times in shift. Balancing the
  two trees in the test modes was not done;
- the top's global route ends with four cells one track over the router's
  adjusted capacity, none short of free tracks. Detailed routing is clean.

The last partition mutant survivor without an answer (`eq_gram`, lane 1
`back_final`) is now caught by the third frame of the headroom run in the
simulator. The sign-off's mutant draw has not been run since
(`doc/verification.rst`). The model's cycle count
for three lanes (12,755) is a prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +28.6 ps, hold +10.1 ps; top setup +47.7 ps, hold +11.1 ps; flat setup +26.5 ps, hold +11.1 ps | sign-off, all four modes, SS and FF; flat timing, all four modes (eq_top 13) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off (eq_top 13) |
| scan shift | 100 MHz | met, hold +11.1 ps at FF | sign-off (eq_top 13) |
| throughput | 25,600 cycles a frame at most | 14,859 | testbench workload, `frame_cycles` (eq_top 13) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges, 24,440 um2 at most | 127.44 x 191.16 um, 24,361 um2, 1.500 | sign-off goals, targets report (eq_top 13) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 276.70 x 394.74 um, 109,223 um2, 1.427; channels 2.26 to 11.88 um | sign-off goals, targets report (eq_top 13) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 54.5% partition, 52.8% top | targets report (eq_top 13) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check |
| SLVT share | 32% of cells at most | 4.4% partition, 0% top | targets report (eq_top 13) |
| hold buffers | under 10% of cell area | 6.0% partition, 10.4% top (open) | targets report (eq_top 13) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.15% partition, 1.20% top | sign-off, workload power (eq_top 13) |
| workload power | | 27.3 mW a partition, 125.9 mW the top with the partitions | sign-off (eq_top 13) |
| scan | 20 chains within 5%, lockup latches | 2,420 to 2,422 flip-flops, 0.1% | chain description, scan simulation (eq_top 13) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address | final-netlist simulation (eq_top 13) |
| cells | about 25,000 a partition, 112,000 placed in all | 51,843 a partition after synthesis (64,854 placed), 215,062 at both levels | synthesis, sign-off (eq_top 13) |

The partition and the top are about twice the requirements' cell estimates.
The measured counts are now the planned size, and the specification gives
the reasons (section Size against the estimate).

Figures come from the layouts of commit 55e4bf7, built by `make signoff`
(run eq_top 13); later commits change only documents, records and the
testbench's headroom case. The last
RTL change is the MBIST select rule and the frame realignment, both before
that commit.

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
| `make ci` | the checks that run on every change; this is the test command (2,690 s of steps on 4 threads at commit 55e4bf7, run beside a sign-off) |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (about an hour on 4 threads) |
| `make flat-timing` | both levels timed flat in every mode and corner |
| `make clock-insertion` | clock arrival at the top's, the partitions' and the port registers, flat, in every mode and corner (`runs/clock_insertion.txt`) |
| `make targets` | the specification's layout targets that the sign-off leaves out |
| `make pin-table`, `make power-table` | the top's ports from its final DEF, and both levels' workload power and static drop from the sign-off reports, as tables for the integration notes |
| `make probes`, `make mutant-proofs` | the RTL monitors (pivot loop, TAP power-up) and the proofs of the mutants shown equivalent |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
