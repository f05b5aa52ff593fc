# Richterite-EQ

Richterite-EQ is the OTFS LMMSE block equalizer of a high-mobility test
modem, in ASAP7 at 800 MHz. Each 1,024-sample frame arrives as four subblocks
of 256, and four identical hardened partitions each solve one subblock as a
banded linear system: taps from the frame's path list, Gram matrix and
matched filter, banded Cholesky factor, forward and back substitution. The
top distributes the samples and the path list, returns the symbols in frame
order, and holds the register ring, the memory BIST controller and an
IEEE 1149.1 TAP. Scan, MBIST and the TAP are built in.

![eq_top](runs/eq_top_6_final.png)

## Status

Both levels are signed off: the last whole sign-off run of each gave
SIGNOFF PASS (`runs/eq_partition_2_signoff.txt`, `runs/eq_top_7_signoff.txt`),
and the final-netlist scan, MBIST, TAP and unknown-value simulations pass
(`runs/netlist_simulations.txt`). Four items are open and listed in `signoff/pending`: the top's utilization
of 29% against 52%, which the partitions' size and the routable channel
width rule out; flat timing across both levels, which misses hold by 6.1 ps
at FF on MBIST address paths into a partition until a hold ECO at the top
is done; an unreset TAP that can power up with MBIST select set; and frame
realignment after a core reset in mid-frame (design review, faults 24 and
25).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz, flat across levels too | partition setup +24 ps, hold +6.5 ps; top setup +91.6 ps, hold +14.2 ps; flat hold -6.1 ps at FF (open) | sign-off, all four modes, SS and FF; flat timing, func and scan_shift |
| ring and TCK clocks | 100 MHz, 25 MHz, asynchronous | met at both levels | sign-off |
| scan shift | 100 MHz | met, hold +9 ps at FF | sign-off |
| throughput | 25,600 cycles a frame at most | 14,859 | testbench workload, `frame_cycles` |
| accuracy against double-precision LMMSE | none stated | -34 to -75 dB on well-conditioned channels | `model/check_accuracy.py` |
| partition outline | 1.5:1, SRAMs on the long edges | 128.9 x 192.8 um, 1.496 | targets report |
| top outline, channels | near square, channels of 12 um at most | 289.2 x 397.4 um (1.37), 11.8 um | targets report |
| utilization | 54% partition, 52% top | 53.1% partition, 28.9% top (missed) | sign-off, targets report |
| layers | partition M6, top M7, M8 and M9 for power | as specified | sign-off routing check |
| SLVT share | 32% of cells at most | 5.1% partition, 0% top | targets report |
| hold buffers | under 10% of cell area | 2.9% partition, 5.7% top | targets report |
| static IR drop | 0.5% inside a partition, 1.9% at the top | 0.15% partition, 1.82% top | sign-off, workload power |
| workload power | | 27.2 mW a partition, 125.9 mW the top with the partitions | sign-off |
| scan | 20 chains within 5%, lockup latches | 2,420 to 2,422 flip-flops, 0.1% | chain tracer, scan simulation |
| MBIST and TAP | pass/fail and first address through the TAP | clean run passes, planted fault reported | final-netlist simulation |
| cells | about 25,000 a partition, 112,000 placed in all | 51,843 a partition, 215,039 at both levels | synthesis, sign-off |

The RTL is frozen at commit 58e0429, its last change. The die of the partition is 128.9 x 192.8 um and of the top
289.2 x 397.4 um.

Figures come from the layouts and runs of commit 65d4d17, recorded in `runs/`; later commits change only documents and records.
The partition is about twice the requirements' cell estimate; the
specification explains why (section Size against the estimate).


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
| `make ci` | the checks that run on every change; this is the test command |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
