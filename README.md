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

STATUS_TABLE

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

## Building

The flow needs the machine's installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the checks that run on every change (the test command) |
| `make route-eq_partition` | the partition through detailed routing |
| `make views-eq_partition` | the partition's hand-off views for the top |
| `make route-eq_top` | the top through detailed routing |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` is not committed. Each stage saves its database and redoes itself
only when the content of its inputs changes.
