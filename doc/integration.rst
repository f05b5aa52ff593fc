Richterite-EQ integration notes
===============================

Richterite-EQ is delivered as one hard macro, ``eq_top``, with the four
partitions (``u_partition0`` to ``u_partition3``) and the 20 memories placed
and routed inside. It has one supply and three clocks, and its scan chains,
memory BIST and IEEE 1149.1 TAP are reached through its own ports. The ports
and registers are specified in *Richterite-EQ interface*, and the test
procedures in *Richterite-EQ production test*.

Every figure below names the run whose layouts gave it. The current views
and tables come from run eq_top 40 (commit 6614278), release 1.8. The tables
are generated from the layouts and the sign-off reports, and are written
again by ``make signoff``. The block has revision B's function (section
Revision B), in which ``CONTROL`` resets to 0x00 and the IDCODE reads
0x2EA07001, with ``clk`` at 1.0 ns. The outlines, pins, pin order, macro
places and power grid of both levels are those of release 1.1, and each
memory is clocked through its own clock gate (section Power).

Views
-----

The views are written to ``build/handoff/LEVEL/`` from the final layouts of
each level. The chip needs those of ``eq_top``. Those of ``eq_partition`` are
the views from which the top is built.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
     - Use
   * - GDS
     - ``eq_top.gds``, ``eq_partition.gds``
     - ``make views``
     - merge into the chip; the top's GDS holds the partitions' layout
   * - LEF
     - ``eq_top.lef``, ``eq_partition.lef``
     - ``make views``
     - placement and routing at the chip level
   * - Liberty at SS and FF
     - ``eq_top_slow.lib`` (SS), ``eq_top_fast.lib`` (FF), and the same
       for ``eq_partition``
     - ``make views``
     - chip timing with the block as a black box
   * - netlist
     - ``eq_top.v``, ``eq_partition.v``
     - ``make views``
     - gate-level simulation and equivalence
   * - SPEF at SS and FF
     - ``eq_top_SS.spef``, ``eq_top_FF.spef``, and the same for
       ``eq_partition``
     - ``make views``, then ``make handoff-parasitics``
     - flat chip timing
   * - DEF
     - ``eq_top.def``, ``eq_partition.def``
     - ``make views``
     - pin and obstruction geometry as routed
   * - SDC of each mode
     - ``sdc/func.sdc``, ``sdc/scan_shift.sdc``, ``sdc/scan_capture.sdc``,
       ``sdc/mbist.sdc``, with ``sdc/eq_top.sdc`` (``sdc/interface.sdc`` for
       the partition) beside them
     - ``make views``
     - the block's own constraints, for reference and flat timing

``make signoff`` runs ``make views`` before the sign-off, because the top is
built from the partition's views, and ``make handoff-parasitics`` after it.
Both end with a check that fails on any missing or empty view
(``make check-views``).

Each Liberty view is written in a session of its own corner, from the
functional constraints without the ports' driving cell, with the clocks
propagated, so that its arcs hold the block's own insertion delay. The
partition's views come from its layout constraints, which hold no test
control by case analysis, so that every pin has its arcs and the top's mode
selects among them. On the paths into a partition with under 100 ps of hold,
the views read at most 3.2 ps more hold slack than flat timing (run record
Flat timing across the levels).

ASAP7 has one set of extraction rules, so both corners' SPEF files hold the
same parasitics. ``make views`` writes the flow's own extraction under both
names. ``make handoff-parasitics`` then replaces them with the sign-off's
extraction of each corner, which is what the sign-off timed, and it fails
if either level's file is missing.

Flat timing must join each net's parasitics at the partitions' pins, where
the top's SPEF and the partition's each hold one part of the 632 nets that
cross them. A timer that keeps only the top's part reads those paths about
28 ps fast at FF.

The mode files read their shared file from their own folder. That file takes
the port budgets' reference register from the sign-off's helper
``/opt/signoff/sdc.tcl`` (``at_mean_arrival``), so a session that reads the
SDC needs that file too.

Placement
---------

The block is a rectangle with its origin at the lower left corner, and its
pins are fixed at the positions below. Samples and the path list enter on
the west edge, symbols leave on the east edge, and the ring, the TAP, scan,
the resets and the three clocks are on the south edge, where the pins stand
on M7. The west and east pins stand on M4 and M6.

.. include:: integration_pins.inc

Signal layers M2 to M7 are the block's own, and M8 and M9 carry its supply
grid: straps 2 um wide on both layers, a pair of them every 12.5 um. The
LEF obstructs M1 to M9 over the whole outline, and in run eq_top 33, as in
release 1.2, the obstruction reaches 0.009 um past the south edge and
0.023 um past the north edge. The chip places no cell and routes no wire inside that keep-out, and
reaches every signal pin from outside it on the pin's own layer. The chip's bumps feed VDD and VSS onto the
M9 straps at a 50 um pitch per rail over the block. The static drop below
was computed with the bumps at the positions in ``signoff/eq_top_bumps.toml``
(anchored where each rail keeps five columns and seven rows), and a bump
array that differs from them must be checked again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Function, scan capture and MBIST
     - Scan shift
   * - ``clk``
     - 1.0 ns (1 GHz)
     - 10 ns, the same waveform as ``ring_clk``
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns, the same waveform as ``clk``
   * - ``jtag_tck``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - stopped, with ``jtag_trst_n`` low

Each clock pin drives one cell of its own, a ``BUFx16f`` for ``clk`` and a
``BUFx12`` for ``ring_clk`` and ``jtag_tck``, which stands on the foot rows
of the vertical channel directly above the pins. ``rst_n`` also drives one
``BUFx16f`` there, 68 um west of its pin, in place of a cell in the central
channel 178 um north of it. The chip's clock driver
therefore sees a small load, and the block's trees start from a sharp edge.
With the constraints' driving cell (``BUFx2_ASAP7_75t_R``) at SS, in run
eq_top 40:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Load: cell pins and wire
     - Edge at the first cell's input
   * - ``clk``
     - 2.40 fF (2.26 and 0.14)
     - 23.5 ps
   * - ``ring_clk``
     - 1.38 fF (1.16 and 0.22)
     - 16.2 ps
   * - ``jtag_tck``
     - 1.39 fF (1.16 and 0.22)
     - 16.3 ps

``make clock-insertion`` measures these figures in every mode
(``runs/clock_insertion.txt``).

In function the chip supplies ``clk``, ``ring_clk`` and ``jtag_tck`` as
asynchronous clocks. Every path between them passes a two-flop synchronizer
or a handshake whose data stand still, and is bounded by a maximum delay
with no hold check. In scan shift ``clk`` and ``ring_clk`` must be one 10 ns
waveform from one source, aligned at the block's pins, because the chains
pass from ``ring_clk`` flip-flops into ``clk`` flip-flops and that crossing
is timed only as one domain. For that crossing ``ring_clk``'s tree carries a
chain of buffers at its root, which brings its registers to 30 ps before
``clk``'s mean arrival at the top's registers, averaged over SS and FF. In
shift the ring's snapshot registers take ``clk`` data, and with the lead
those paths need few hold cells, while every path from ``ring_clk`` into
``clk`` keeps at least 40 ps of hold at FF. In scan capture ``clk`` runs at up to 1 GHz
and ``ring_clk`` at up to 100 MHz, and a capture cycle pulses only one of
them.

The table below gives the clock arrival at the register clock pins, midway
between early and late, with each mode's constraints on the flat final
layouts and the sign-off's parasitics (``make clock-insertion``, which also
writes ``runs/clock_insertion.txt``). Port registers are the top's own
registers that capture from an input or launch to an output on a path that
counts from a clock, which is the rule of the sign-off's clocks check, and
the counts of both agree in every mode. Resets and other inputs bounded only
by a maximum delay are no port paths, and neither is a path into a scan input
(``SI``) while the mode holds ``scan_en`` at 0. In func this leaves out the
first flip-flop of 17 chains, which only ``scan_in`` reaches. The skew is
the spread between the earliest and the latest port register.

Every memory is clocked through its own clock gate and buffer, so the
second table gives the arrival at each memory's ``clk`` pin in func,
measured in the same way. Beside it stands the memory's offset from the mean
arrival of the registers of its clock that launch into its inputs, and from
those that capture from its outputs. A positive offset means that the memory
is clocked later than those registers. ``runs/clock_insertion.txt`` gives the
same figures in every mode and corner. Note that the flat timing links the
design from Liberty alone, which cannot tell a memory's ``clk`` pin from a
register's, so the counts of the top's and the partitions' registers include
the 4 and 16 memories.

.. include:: integration_clocks.inc

The block's port budgets count from the mean arrival at the top's own
registers. A chip clock tree that reaches the registers facing the block at
that mean keeps the budgets below as they stand. The Liberty views carry
the same delays in their arcs.

Port budgets
------------

The constraints give each port the share of its clock's period below to the
outside, against the mean clock arrival at the top's registers, and 0 as
the minimum. Every input is driven by a BUFx2_ASAP7_75t_R and every output
loads 10 fF. In scan shift the share is of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share outside
   * - ``s_axis_smp_tdata``, ``s_axis_smp_tvalid``, ``s_axis_smp_tlast``,
       ``s_axis_smp_tready``
     - ``clk``
     - 50%
   * - ``s_axis_path_tdata``, ``s_axis_path_tvalid``, ``s_axis_path_tlast``,
       ``s_axis_path_tready``
     - ``clk``
     - 40%
   * - ``m_axis_sym_tdata``, ``m_axis_sym_tvalid``, ``m_axis_sym_tlast``,
       ``m_axis_sym_tready``
     - ``clk``
     - 65%
   * - ``scan_in``
     - ``clk``
     - 50%
   * - ``scan_out``
     - ``clk``, falling edge
     - 50%
   * - ``scan_en``, in scan shift
     - ``clk``
     - 20%
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``
     - ``ring_clk``
     - 45%
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - ``jtag_tck``, rising edge
     - 50%
   * - ``rst_n`` in scan shift and capture
     - ``clk``
     - 50%
   * - ``ring_rst_n`` in scan shift and capture
     - ``ring_clk``
     - 50%

In function and MBIST the resets are asynchronous and bounded by a maximum
delay instead (see Timing exceptions). Each chain ends in a lockup latch of
its partition, which passes the bit on at the falling edge, so ``scan_out``
is budgeted against that edge.

``scan_en`` changes only between shift and capture, and is timed in scan
shift against the 10 ns waveform. A change must reach the port between 0 and
2.0 ns after a rising edge of ``clk``, so at least 8.0 ns before the next
edge, and every scan flip-flop, clock gate and partition then takes it by
that edge (``make scan-enable-timing`` at both levels, which in run eq_top
40 read setup of +2,817.6 ps in the partition and +6,314.5 ps at the top at
SS, and hold of +37.0 and +61.5 ps at FF). In the other modes it is held by
case analysis. ``scan_mode`` is static: it is set before a test,
held for all of it, and held by case analysis in every mode, so no mode
times it.

The symbol port drives the delay-Doppler transform across the die with no
retiming flip-flop between this block and the transform, which is why 65%
of the period is allowed outside. ``m_axis_sym_tready`` therefore arrives
with 350 ps left inside the block. It loads only the enables of the reorder
buffer's output register (``tdata``, ``tlast``) and the valids of the output
and skid registers. The prefetch FIFO drains into the skid stage on the skid
register's valid alone, and reorder memory reads are issued from registered
pointers, so ``tready`` reaches neither the FIFO nor a memory pin in the same
cycle.

Resets
------

Each reset is asserted asynchronously. ``rst_n`` and ``ring_rst_n`` are
released through a two-flop synchronizer in their own domain (each
partition has its own for ``rst_n``), and clear their registers at clock
edges, because ASAP7 has no scan flip-flop with an asynchronous reset.
Their minimum lengths must therefore be met with the clock running. In the
scan modes ``scan_mode`` bypasses the synchronizers, and the tester drives
the resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - ``clk``: the top's core logic and the four partitions
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, ``ring_clk`` running
     - ``ring_clk``: ring node and ring registers
   * - ``jtag_trst_n``
     - 40 ns, ``jtag_tck`` may be stopped
     - ``jtag_tck``: the TAP

``rst_n`` alone clears the top's synchronizer and every partition's at once,
so ``s_axis_smp_tready``, ``s_axis_path_tready`` and ``m_axis_sym_tvalid``
fall without a clock edge. The sample distributor, the path-list broadcast,
the reorder buffer's pointers, the status counters, the MBIST controller and
its results, the core side of the ring handshakes and every partition's
state clear at the following ``clk`` edges. After the release the ports stay
closed for 8 ``clk`` cycles, and until the core's copy of ``CONTROL`` has
``ENABLE`` set, which the reset clears. The ring side sees the core's reset
indication fall through its synchronizer and sends ``CONTROL`` again, so the
copy returns to the ring register's value. A transfer that the reset
interrupted is acknowledged again once the core leaves reset, and a
snapshot then returns the cleared counters. The MBIST controller ignores
``SELECT`` until it has seen it at 0 after the release. The ring registers,
the TAP and the memory contents are left as they were.

``ring_rst_n`` alone drops ``ring_out_valid`` at once. The ring node and the
ring registers clear at the following ``ring_clk`` edges: ``CONTROL`` returns
to 0x00, the snapshot registers to 0, pending commands are dropped, and the
request to the core falls, so the core drops its acknowledge and completes
its half of the handshake alone. The transfer's data registers have no reset
and are loaded again at the second ``ring_clk`` edge of the reset. After the release the ring sends ``CONTROL``
to the core, and because its reset value has ``ENABLE`` at 0, a ring reset
alone closes the sample and path-list ports. A ring reset while samples
arrive therefore stops the sample and path-list ports, in mid-frame if it
comes there, until software writes ``CONTROL``, and the frame then goes on
where it stopped. Nothing else on ``clk`` or ``jtag_tck`` is touched.

In the base, ``CONTROL`` returns to 0x01 at a ring reset, so a ring reset
alone opens the ports again even where ``ENABLE`` had been cleared, and
software that keeps the core stopped must write ``CONTROL`` again after
every ring reset. Revision B resets it to 0x00 so that the block never
opens its ports before software asks for it.

Software must write ``CONTROL`` with ``ENABLE`` = 1 (0x01) after every
reset, before it sends samples or path lists. After a ring reset, and so at
power-up, that write opens the ports. After ``rst_n`` alone the ring sends
its register to the core again, so the ports reopen by themselves where
``ENABLE`` was 1, and the write restates it. No write is needed after a ring
reset to keep the core stopped. The base accepts the same write, so one
start-up sequence serves both revisions. The ring's ``ID`` reads 0xE7 in
both. Software that must tell them apart can read ``CONTROL`` after a ring
reset and before its own write, which gives 0x00 in revision B and 0x01 in
the base.

``jtag_trst_n`` alone resets the TAP without a clock: Test-Logic-Reset,
the IDCODE instruction, ``SELECT`` and ``START`` low, ``jtag_tdo`` and
``jtag_tdo_en`` low and the ``DONE`` synchronizer cleared. ``SELECT`` at 0
reaches the MBIST controller through its synchronizer on ``clk``: a run in
progress stops without setting ``DONE``, the memories return to functional
traffic and the results stay as they were. Nothing on ``clk`` or
``ring_clk`` is reset. After ``SELECT`` has been 1, ``rst_n`` must be pulsed
before functional traffic (*Richterite-EQ interface*, section TAP).

TAP
---

``jtag_tdo`` and ``jtag_tdo_en`` leave rising-edge flip-flops, and the
constraints give them half of the ``jtag_tck`` period after the rising edge.
IEEE 1149.1 requires TDO to change on the falling edge of TCK at the chip's
pins, so the chip's TDO pad stage must retime both on the falling edge of
``jtag_tck``. The block has no boundary-scan register. EXTEST and
SAMPLE/PRELOAD select the bypass register, and the chip's pads carry the
boundary scan. The IDCODE is 0x2EA07001 in revision B and 0x1EA07001 in
the base, which differ in the version field (bits 31:28) alone, so a tester
tells the revisions apart by it. The IDCODE's manufacturer field is 0 and
is to be set at chip level.

Power
-----

The block has one supply, VDD and VSS, with no power switch. The sign-off
takes the power of each level from the final netlist with its parasitics,
running the testbench's sustained workload (four frames back to back,
samples and path lists offered in every cycle, ``m_axis_sym_tready`` held
high) with ``clk`` at 1.0 ns. The top's figure includes the four
partitions. Static drop is held to 3% per rail at 1.25 times that power,
which is 2.4% at the workload's power, shared as 0.5% inside a partition
(from its M6 pins) and 1.9% at the top (from the bumps to the partitions'
pins and the top's cells).

.. include:: integration_power.inc

Each memory is clocked through its own clock gate (an ``ICGx1`` in the
memory's wrapper, followed by a clock buffer), enabled in exactly the cycles
in which the memory's ``ce_in`` is high. The memories' Liberty views charge
1.345 pJ on each edge of their clock pin, whatever ``ce_in`` is, so most of
the memories' part of the saving against release 1.2 is that charge on the
edges that the gates now stop. A memory whose model charges only enabled
cycles would show a smaller saving. Three of the partition's register banks
that load seldom are clocked through gates of their own as well: the tap
generator's taps, the Gram builder's next sample and the output stage's
word. The top's own banks have no such gates (*Richterite-EQ
specification*, section Power).

Spare cells
-----------

Both levels carry spare cells for metal-only changes. They stand in clusters,
one near the centre of every tile of about 30 um by 30 um of the core that
has four free rows for it, clear of the macros, the partitions and their
halos. At the top that leaves the central channel and the east region. The
spares take about 1% of each level's own standard-cell area, measured after
global placement. The mix holds inverters, buffers, NAND2, NOR2, AOI21,
OAI21, AOI22 and OAI22 gates and flip-flops, with AO22 for a 2:1 multiplexer
(the kit has none, so an AO22 and a spare inverter on the select stand in).
Where a level has fewer copies of the mix than clusters, as at the top,
neighbouring clusters hold different parts of it.

The spares are added after global placement, once the scan chains are
stitched. Every data input is tied low by a tie cell of its own cluster,
which drives at most eight inputs, and every output is open. The gates, the
tie cells and the tie nets are dont_touch. The flip-flops are not, because a
dont_touch sink stops the tree builder, so the repair may change their
threshold flavour. Each spare flip-flop's clock pin is on its level's
``clk`` tree, balanced with the other registers, so an ECO that uses one
needs only to move its data input off the tie net and to connect ``QN``.
A spare gate is used in the same way, once its dont_touch is lifted in the
ECO session. The spare flip-flops are in no scan chain, and the chain
description in *Richterite-EQ production test* gives their count.

Spare cells are named ``spareN_`` after their cluster ``N``. The targets
report (``make targets``) gives utilization, cell area, the SLVT share and
the hold-buffer share without them, and their count and share beside those.
The table below is generated from the final DEFs of both levels by
``make spare-table``.

.. include:: integration_spares.inc

Revision B
----------

Revision B (*Richterite-EQ specification*, section Revision B) is the
function of the block since release 1.2. Release 1.2 made it by a metal-only
patch on release 1.1's layouts. From release 1.3 the base of both levels is
laid out anew from the RTL at revision B, so there is no patch, and every
spare cell of both levels is free again. The partition's function is
unchanged, and its layout is new because of the clock gates.

Timing exceptions
-----------------

Every exception in the constraints is listed below with the reason given
beside it in the SDC. The layout files (``flow.sdc`` of the top and
``layout.sdc`` of the partition) are used by the layout flow only.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_false_path -setup -to scan_out[*]``
     - func, scan_capture, mbist, layout
     - the tester reads ``scan_out`` only while the chains shift, so
       outside shift its setup carries no data
   * - ``set_max_delay`` 10 ns ``-from scan_in[*]``
     - func, scan_capture, mbist, layout
     - ``scan_en`` is held at 0 outside shift, so no flip-flop takes its scan
       input. The paths into ``ring_clk`` flip-flops still cross clocks, and
       keep a bound of one ``ring_clk`` period and their hold check
   * - ``set_false_path -setup -from rst_n -to`` ``s_axis_smp_tready``,
       ``s_axis_path_tready``, ``m_axis_sym_tvalid``
     - scan_shift, scan_capture, layout
     - a reset forces these outputs low at once, without a clock edge, and
       the tester never strobes them in the cycle in which it moves a reset
   * - ``set_false_path -setup -from ring_rst_n -to ring_out_valid``
     - scan_shift, scan_capture, layout
     - ``ring_out_valid`` follows ``ring_rst_n`` in the same way
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns ``-from rst_n`` to
       every asynchronous register pin
     - func, mbist
     - ``rst_n`` is asserted at any time and released through the top's
       reset synchronizer
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns
       ``-to u_partition*/rst_n``
     - func, mbist
     - each partition takes ``rst_n`` raw into its own reset synchronizer,
       so the bound ends at its pin
   * - ``set_false_path -hold -from rst_n``
     - func, mbist
     - no hold relation to ``clk`` exists for an asynchronous reset
   * - ``set_max_delay -ignore_clock_latency`` 10 ns ``-from ring_rst_n``
     - func, mbist
     - ``ring_rst_n`` is asserted at any time and released through the
       ring's reset synchronizer
   * - ``set_false_path -hold -from ring_rst_n``
     - func, mbist
     - no hold relation to ``ring_clk`` exists for an asynchronous reset
   * - ``set_max_delay -ignore_clock_latency`` 10 ns
       ``-from jtag_trst_n``
     - all
     - ``jtag_trst_n`` clears the TAP at any time, also with ``jtag_tck``
       stopped
   * - ``set_false_path -hold -from jtag_trst_n``
     - all
     - no hold relation to ``jtag_tck`` exists for an asynchronous reset
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns from ``ring_clk``
       to ``clk``
     - func, scan_capture, mbist, layout
     - ring requests and acknowledges pass two-flop synchronizers, and their
       data stand still while the handshake runs
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns from ``clk`` to
       ``ring_clk``
     - func, scan_capture, mbist, layout
     - core acknowledges and snapshot data return to the ring under the same
       handshake
   * - ``set_false_path -hold`` between ``ring_clk`` and ``clk``, both ways
     - func, scan_capture, mbist
     - the ring and core clocks are asynchronous, so no hold relation exists.
       The layout pads these crossings for hold as if both clocks ran from
       one waveform, as they do in scan shift
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns from ``jtag_tck``
       to ``clk``
     - all
     - the MBIST select and start bits pass two-flop synchronizers into
       ``clk``
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns from ``clk`` to
       ``jtag_tck``
     - all
     - Capture-DR loads the MBIST status, which stands still once ``DONE``
       is set
   * - ``set_false_path -hold`` between ``jtag_tck`` and ``clk``, both ways
     - all
     - the test clock and ``clk`` are asynchronous, so no hold relation
       exists
   * - ``set_false_path -from scan_mode``
     - layout
     - ``scan_mode`` is static within each mode, and every sign-off mode
       holds it by case analysis. Left timed in the layout, its reset-bypass
       paths into the ring outputs would bound a ``clk`` input against
       ``ring_clk``
   * - partition: ``set_max_delay -ignore_clock_latency`` 400 ps (40% of the period)
       ``-from rst_n``, ``set_false_path -hold -from rst_n``
     - every partition mode, layout
     - ``rst_n`` is the raw core reset, asynchronous to ``clk``. Its paths
       are bounded to 40% of the period from the pin and have no hold check

Each mode also holds the test controls by case analysis:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Other
   * - func
     - 0
     - 0
     - partition ``bist_enable`` 0
   * - scan_shift
     - 1
     - free, timed
     - partition ``bist_enable`` 0
   * - scan_capture
     - 1
     - 0
     - partition ``bist_enable`` 0
   * - mbist
     - 0
     - 0
     - partition ``bist_enable`` 1; the output of the MBIST select
       synchronizer's last stage at 0, because that flip-flop has only the
       inverting output, so 0 there is select 1

What the sign-off leaves out
----------------------------

* The 20 memories are the kit's fakeram macros, which have a typical timing
  view only. Their timing carries a 10% derate in every mode and corner, in
  the Liberty views too, and every figure that rests on it is an estimate.
* ASAP7 has one set of extraction rules, so the slow and fast corners share
  their parasitics and no RC corner is covered.
* The partition's constraints cut the hold of ``rst_n``, so its views have
  none. In the scan modes, where the tester drives ``rst_n`` into the
  partitions directly, flat timing times that hold. The removal at the
  partitions' reset synchronizer stages is not judged there, since
  ``scan_mode`` selects ``rst_n`` past them.
* Apart from ``rst_n`` in the scan modes, flat timing judges the paths
  between registers and memories and leaves the port paths to the top's
  sign-off, where the partitions stand in by their views. The typical corner was not timed flat.
* ASAP7 has no antenna rules, so the sign-off's antenna check does not
  apply (reported as not applicable at both levels).
* The kit's behavioural memory models OR each write into the stored word.
  Every simulation of this block uses the models in ``tb/models/``, where a
  write replaces the word and read data holds until the next read.
