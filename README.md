# Richterite-EQ

Release 1.2 (revision B). Figures come from the layouts of commit fe79cb2,
built from an empty `build/` by `make signoff` (run eq_top 25). Later commits
add the check that the patch covers exactly the registers whose function
changed (`make revision-b-difference`, run on eq_top 25's synthesized
netlists and now part of `make signoff`), and change documents and records.
Release 1.1 stands at commit ebf6881 (figures of c12e48f, run eq_top 22),
and release 1.0 at commit 0c667da (figures of b61c17c, run eq_top 19):
`git checkout` either and `make signoff` rebuild it.

<img src="runs/eq_top_25_final.png" alt="eq_top layout" width="280" align="right">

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

## Revision B

Revision B changes two functions of the top. The ring side's `CONTROL`
resets to 0x00, so the block comes out of either reset with the sample and
path-list ports closed, and a ring reset alone closes them. Software opens
them by writing `CONTROL` with `ENABLE` = 1 after every reset. The IDCODE's
version field becomes 2 (0x2EA07001), so that a tester can tell revision B
from the base. The partitions, the datapath and every case's symbols are
unchanged (specification, section Revision B; interface, reset rules).

It is a metal-only change on release 1.1's layouts. Every `make signoff`
rebuilds the base of both levels from revision 1 of the RTL and checks their
final DEFs against the checksums of eq_top 23, the rebuild of release 1.1 at
ebf6881. A register-by-register comparison of the two synthesized tops finds
the three registers whose next state differs, and the patch file gives each
its function on spare cells. The patch stage then connects five of the top's spare cells on the
routed base and routes the changed nets on M2 and M3 while every other net
is held. The partition is not touched. The top's sign-off compares its cells,
placement, pins, pin order, outline, clock tree and every layer from V3
upwards with the base, and proves the patched netlist equal to revision B's
synthesized RTL. The patch table with each spare cell, net and layer is in
the integration notes, section Revision B.

## Status

Both levels are signed off. One `make signoff` from an empty `build/` at
fe79cb2 rebuilt the base, made the patch and gave SIGNOFF PASS at each,
goals and the top's frozen check included (`runs/eq_top_25.rst`,
`runs/eq_top_25_signoff.txt`, `runs/eq_top_25_partition_signoff.txt`). In
the same run every project check passed: the base's checksums, the bump
file, the hand-off views, scan shift through all 20 chains and the chain
description, MBIST clean and with a planted fault, the TAP reading
0x2EA07001 and its power-up check, the four-state checks of both levels,
flat timing in all four modes at SS and FF, the changed paths at the top and
flat, the clock table, the targets report, the floorplan check and the pin,
power, spare and patch tables (`runs/netlist_simulations.txt`,
`runs/flat_timing.txt`, `runs/changed_paths.txt`). `signoff run --release`
then gave SIGNOFF PASS at both levels on the same layouts
(`runs/eq_top_25_release.txt`, `runs/eq_top_25_partition_release.txt`), and
`runs/signoff.csv` holds the run's figures.

The bench changed only where revision B asks, and the `ring` run now ends
with a ring reset in mid-traffic that must close both ports within the
resend time, read `CONTROL` as 0x00 and reopen them on `ENABLE` = 1 with the
frames exact. That sequence fails on release 1.1's RTL with the ports open
and `CONTROL` at 0x01 (`runs/bench_ring_reset.rst`). The final-netlist MBIST
bench now opens both ports before MBIST, so that its check of the ports'
gating can fail again.

| Figure | Release 1.1 (eq_top 22) | Release 1.2 (eq_top 25) |
|---|---|---|
| spare cells used, partition and top | none | none in the partition; 5 at the top (AOI22, NOR2, NAND2, AO22, OAI21) |
| spare cells left, partition and top | 843, 180 | 843, 175 (of them 50 tie cells and 10 flip-flops) |
| nets changed | none | 22 (5 new, 8 routed anew after losing a pin, 9 with a branch added) |
| wire added and removed | none | M2 +193.1 um and -2.8 um, M3 +82.0 um and -3.2 um; V1 24 vias added and 22 removed, V2 172 and 17 |
| layers changed (masks) | none | M1, V1, M2, V2, M3: 3 metal and 2 via layers, M1 by the V1 enclosures alone |
| frozen check (cells added, removed, resized, moved; nets rerouted) | not run | 0, 0, 0, 0; 22 |
| changed paths, top with views | none | setup +908.3 ps at SS (the 1.25 ns bound from MBIST status into IDCODE bit 28), hold +54.6 ps at FF (bit 29) |
| changed paths, flat | none | setup +908.3 ps at SS, hold +54.6 ps at FF |
| worst setup at SS (func) | +33.9 ps partition, +72.1 ps top, +33.7 ps flat | +33.9 ps partition, +72.2 ps top, +33.7 ps flat |
| worst hold at FF | +6.0 ps partition, +9.0 ps top, +6.0 ps flat | +6.0 ps partition, +9.0 ps top, +6.0 ps flat |
| workload power | 25.7 mW a partition, 119.5 mW the top | 25.6 mW a partition, 119.4 mW the top |
| static IR drop | 0.15% partition, 1.58% top | 0.15% partition, 1.58% top |
| `frame_cycles` | 14,859 | 14,859 |
| CI, `.ci/run` from a fresh clone with an empty home | 11 of 11 steps, 2,414 s at 629e47f, beside a release run | 11 of 11 steps, 2,631 s of steps at 6bde94b (2,669 s in all, apt included), beside the sign-off and release runs of eq_top 25 |

The changed paths are timed in every mode at SS and FF (`runs/changed_paths.txt`).
Their endpoints are on `ring_clk` and `jtag_tck`. The slacks of every other
path stay within 0.01 ps of release 1.1's, where a patched net's new branch
loads a path that the change does not own, and the workload power moves by
0.1% because each run of the bench now waits for the ports to open after
reset (`runs/eq_top_24.rst`). In scan shift the flat summary gives the
latch borrow of 553.3 ps at `scan_lockup_clk_4` apart from the worst setup
slack of the other endpoints, +4,278.2 ps at SS.

## Open items

One item of the plan is open and listed in `signoff/pending`, as a row of
the project's own that the sign-off command does not judge. The top's
global route ends with 3 cells one track over the router's adjusted
capacity, 2 of them in the central channel at x = 167 um, where the
south-east partition's input pins meet it and the plan asks for none. Every
such cell has free tracks, and detailed routing is clean. A metal-only
change on the frozen base is no attempt at it, so it waits for the next base.

Also not closed:

- The hold margins on the partitions' boundary were sized on release 1.0's
  layouts and stay frozen with the base. On the base (eq_top 23),
  `make boundary-hold` read a gap of 28.2 ps at the partition's inputs
  against a margin of 14 ps, and 4.4 ps into and 2.8 ps out of the
  partitions at the top against 7 ps. Flat timing covers the first: the
  boundary hold at FF is +18.3 ps flat (`runs/eq_top_23.rst`). A new margin
  waits for the next base.
- The worst hold at FF is +6.0 ps, inside the partition, alone and flat
  alike.
- The top draw's Cholesky `lane_valid` survivor is now proved in part, by
  two proofs in `make mutant-proofs`: its extra updates in row -7 leave the
  outputs and the whole state at row 0 as the design's. Row 255, where it
  needs the band entries beyond column 255 to be zero, and the scaler's first
  phases in row 0 are still argued (`runs/cholesky_lane_valid.rst`,
  `doc/verification.rst`, Known weaknesses). The top draw's `access_write`
  and lane 1 `eq_saturate` survivors are proved equivalent, the latter from
  the eighth reset cycle, and `make mbist-address-mutant` catches its
  `address_delay[6]` survivor with the MBIST bench
  (`runs/top_survivor_proofs.rst`, `runs/mbist_address_mutant.rst`). The
  partition draw keeps three survivors, proved equivalent.
- The spare for the IDCODE capture is named in the patch file: the nearest
  NAND2 took a via to the capture net's M4 wire, which the patch stage's
  layer check refused (`runs/revision_b.rst`).
- The sign-off's `[frozen] layers` names the layers that must stay as the
  base has them, so the configuration lists V3 to Pad, and the layers that
  the change uses are given in the patch table.
- The sign-off's rtl check of the partition is not a full proof: 701
  register bits of its products and accumulators rest on 64 random runs of
  20,000 cycles, as in release 1.1 (635 in release 1.0). They keep their
  names, and the proof stops at the arithmetic that synthesis builds. CI's
  equivalence proof covers them (`doc/verification.rst`, Equivalence).
- The 20 memories have a typical timing view only, so every figure on their
  paths is an estimate. The model's cycle count for three lanes (12,755) is a
  prediction; no three-lane design was built.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +33.9 ps, hold +6.0 ps; top setup +72.2 ps, hold +9.0 ps; flat setup +33.7 ps, hold +6.0 ps | sign-off, all four modes, SS, TT and FF; flat timing, all four modes, SS and FF (eq_top 25) |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels; the patch's paths setup +908.3 ps at SS, hold +54.6 ps at FF, at the top and flat | sign-off (eq_top 25) |
| scan shift | 100 MHz, `clk` and `ring_clk` one waveform | met, hold +6.0 ps at FF flat; `rst_n` hold into the partitions +47.7 ps; latch borrow 553.3 ps at SS, other endpoints setup +4,278.2 ps flat | sign-off, flat timing (eq_top 25) |
| port budgets | 50%, 40%, 65%, 45% and 50% of the period outside | met in every mode and corner | sign-off slack check (eq_top 25) |
| clock tree | slew at registers 60 ps at most (typical), port registers within 30 ps of the mean | slew 29.4 ps partition, 28.3 ps top; port skew 18.1 ps partition, 12.4 ps top | sign-off clocks check (eq_top 25) |
| throughput | 25,600 cycles a frame at most, 24,320 for release 1.1 | 14,859 | testbench workload, `frame_cycles` (eq_top 25) |
| pivot recursion | 16 cycles at most | 14 cycles in every loop | `make probe-pivot` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels, -59.8 dB on the headroom case | `model/check_accuracy.py` |
| partition flip-flops | 3,000 fewer than release 1.0 | 3,498 fewer (8,088) | synthesis, `make unit-counts` |
| partition outline | 1.5:1, SRAMs on the long edges, 22,400 um2 at most for release 1.1 | 117.72 x 176.58 um, 20,787 um2, 1.500 | sign-off goals, targets report (eq_top 25) |
| top outline | 110,100 um2 at most, aspect 1.35 to 1.5, channels of 12 um at most | 257.26 x 365.58 um, 94,048 um2, 1.421; channels 2.23 to 11.88 um | sign-off goals, targets report (eq_top 25) |
| utilization | 54% partition, 52% top (all cells and macros of both levels over the die) | 53.2% partition, 51.7% top, spare cells apart | targets report (eq_top 25) |
| global-route overflow | none in the central channel (plan) | 2 cells one track over there, 1 in the east strip (open); the frozen base keeps them | router log (eq_top 22) |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check (eq_top 25) |
| SLVT share | 32% of cells at most | 5.8% partition, 0% top | targets report (eq_top 25) |
| hold buffers | under 10% of cell area | 1.8% partition, 4.7% top | targets report (eq_top 25) |
| spare cells | about 1% of the cell area, a cluster about every 30 um | 1.09% at both levels; 5 of the top's 180 in use for revision B | targets report, spare table (eq_top 25) |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.15% partition, 1.58% top | sign-off, workload power (eq_top 25) |
| workload power | none stated | 25.6 mW a partition, 119.4 mW the top with the partitions | sign-off (eq_top 25) |
| scan | 20 chains within 5%, lockup latches | 1,721 to 1,723 flip-flops, 0.1% | chain description, scan simulation (eq_top 25) |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported with memory and address; IDCODE 0x2EA07001 | final-netlist simulation (eq_top 25) |
| coverage and mutants | 90% of lines and branches, 85% of the mutants and 70% of the control mutants caught | lines 99.2% at both levels, branches 98.8% partition and 98.2% top; mutants 27 of 30 and 20 of 20 partition, 26 of 30 and 20 of 20 top | sign-off (eq_top 25) |
| cells | about 25,000 a partition, 112,000 placed in all | 42,837 a partition after synthesis (50,612 placed), 179,244 at both levels with the top counted by revision B's synthesized netlist | synthesis, sign-off (eq_top 25) |

The partition is about 1.7 times the requirements' cell estimate, and the
specification gives the reasons (section Size against the estimate).

The last RTL change is revision B's parameter, which gives `CONTROL`'s
ring-side reset value and the IDCODE's version field (specification,
section Revision B). The area recovery of release 1.1 (commit 70c27c4) is
the last change to the partition's RTL.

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
| `make ci` | the checks that run on every change; this is the test command. From a fresh clone of commit 6bde94b, with an empty home, its 11 steps passed in 2,631 s (2,669 s in all, apt included), run at a lower priority beside the sign-off and release runs of eq_top 25; the aim of 20 minutes was not met that way, and the longest steps are the two mutant draws (530 s and 811 s) |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and the SDC of each mode, of both levels in `build/handoff/` |
| `make handoff-parasitics` | the sign-off's own SPEF of each corner in place of the flow's, once the sign-off has run (part of `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, the base and then revision B's patch at the top, then the sign-off command and the project's own checks (45 minutes on 4 threads in eq_top 25) |
| `make revision-b-eq_top` | revision B's metal-only patch on the routed base top, from `flow/eq_top/revision_b.patch`, with its own route and layer checks |
| `make check-base` | both levels' base DEFs against the checksums of release 1.1's rebuild (`flow/common/base_layouts.sha256`) |
| `make changed-paths` | the paths through the patch's new nets at the top with the partitions' views and flat, in every mode and corner (`runs/changed_paths.txt`) |
| `make patch-table`, `make picture-revision-b-eq_top` | the patch's spare cells, nets and wire by layer from the final DEF against the base's, for the integration notes, and pictures of the changed nets |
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
| `make probes`, `make mutant-proofs` | the RTL monitors (pivot loop, tap slots, TAP power-up, list binding) and the proofs of the mutants shown equivalent |
| `make mbist-address-mutant` | the MBIST bench with a planted fault on the top's RTL around the routed partitions and on a copy with the top draw's `address_delay[6]` mutant, which must report another address (`MBIST_MUTANT_VIEW=rtl` for the partitions' RTL) |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
