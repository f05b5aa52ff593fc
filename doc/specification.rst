Richterite-EQ specification
===========================

Richterite-EQ is the OTFS LMMSE block equalizer of a high-mobility test modem.
It is built in ASAP7 for 1 GHz at the slow corner (SS, 0.63 V, 100 C). Release
1.3 is the same design at 800 MHz. A frame of 1,024 samples arrives as four
subblocks of 256, separated by zero guards, so each subblock's time-domain
channel matrix ``H`` is lower banded with delays 0 to 7 and can be solved
alone as ``x = (H^H H + s2 I)^-1 H^H y``. Four identical hardened partitions
each solve one subblock of every frame. The top distributes samples and the
path list, reorders the equalized symbols into frame order, and holds the
register ring, the memory BIST controller and the TAP.

Every release from 1.2 on is revision B of the block (section Revision B).
Where the figures below describe the current layouts, they are those of the
release that *Richterite-EQ integration notes* names.

What is seen at the ports and registers is specified in *Richterite-EQ
interface*. The fixed-point operations are specified in *Richterite-EQ
arithmetic*, and the reference model follows them bit for bit.

Numbers that set the design
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - band half-width
     - 7 (delays 0 to 7)
     - a band row of 8 complex 16-bit entries fills two 128-bit words
   * - paths per frame
     - 0 to 8
     - path list format
   * - air rate
     - 30.72 Msample/s, one frame every 26,667 ``clk`` cycles at 800 MHz
       (33,333 at 1 GHz)
     - requirements
   * - schedule limit
     - 25,600 ``clk`` cycles a subblock (32 Msample/s at 800 MHz, 40 at
       1 GHz)
     - requirements
   * - lanes per partition
     - 2
     - see Lane count
   * - cell estimate
     - 25,000 a partition, 12,000 of the top's own
     - requirements
   * - partition, synthesized
     - 42,837 cells and 4 memories, 8,088 flip-flops, 9,741 um2 in all
     - synthesis of the current RTL (``runs/unit_counts.txt``)

The guard makes the last 7 samples of each transmitted subblock zero, so no
subblock leaks into the next and ``H`` is 256 x 256. All 256 positions are
estimated and sent out, so every frame gives 1,024 symbols.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Lane operations a subblock
   * - tap generator
     - holds the lists, computes the frame scales, runs one phase
       accumulator per path and turns each phase into a unit phasor; a lane
       multiplies it by the gain, and paths of equal delay are summed into
       ``h[n][0..7]``
     - 8 a sample
   * - Gram builder
     - adds ``conj(h[n][a]) h[n][b]`` into the 8-row band window, adds the
       noise variance on the diagonal, and forms ``z = H^H y`` in place of
       ``y``; its window also holds the Cholesky and substitution engines'
       stores
     - 44 a sample
   * - Cholesky engine
     - right-looking banded factor, in place, one row per band word;
       reciprocal square root of the pivot, scaling of the row, trailing
       update of the 7 x 7 window, which it keeps in the Gram builder's
       registers
     - 28 a row
   * - substitution engine
     - forward ``U^H w = z``, then back ``U x = w``, each step reading one
       band row; results overwrite the sample bank; ``U``, the forward
       partial sums and ``x`` are kept in the Gram builder's registers
     - 7 a row each way
   * - lane bank
     - two pipelined 16 x 16 complex multiply-accumulate lanes with 40-bit
       accumulators, shared by all four units, one unit at a time, 4 cycles
       of latency; the accumulator operand enters in the last stage
     -
   * - control
     - subblock sequencing, ping-pong bank selection, clock-gate enables,
       status
     -

The reciprocal square root, the row scaling and the pivot subtraction sit in
the Cholesky engine, so the recursion from one pivot to the next never waits
for a lane. That recursion is held to 16 cycles, from the pivot through
normalization, the table of 48 entries with interpolation, the scaling of
``U[j][1]``, its magnitude squared and the subtraction from the next pivot.
It measures 14 cycles in every row: 9 from the pivot to the scaled
``U[j][1]`` and 5 through its magnitude squared to the next pivot. The
figure comes from a monitor on every partition's Cholesky engine in the
workload run (``make probe-pivot``, 1,020 loops, 14 cycles each).

A pivot below the floor of 2^-14 is clamped to the floor and counted, because
fixed-point rounding can make a nearly singular system lose positive
definiteness. Saturation anywhere sets a sticky status bit.

Lane timing
~~~~~~~~~~~

A lane registers its multiplier operands, controls and tag in the issue
cycle, forms the partial products in its second stage and the complex
product in its third, and adds the product to the accumulator operand in its
fourth. The client writes the result into its own register at the end of the
fourth cycle after the issue. The accumulator operand is not carried through
the lane: the client presents it three cycles after the issue, as the product
reaches the adder, and selects it by the slot cycle or phase of three cycles
before. The operand therefore includes every write that lands up to two
cycles after the issue, and each client's schedule makes these exactly the
writes that the operation must see.

In the Gram builder every window entry moves one row at the end of slot
cycle 25, and a result that lands on or after that edge (issued at cycle 21
or later) is written to the shifted position. An operation issued at cycle
23 or later is read in cycles 0 to 2 of the next slot, after the shift, so
its operand is also taken from the shifted position. One issued at cycle 21
or 22 is read before the shift, from its own position. Each entry is updated
once a slot, and successive updates of one entry are at least 11 cycles
apart, so every read includes the previous update and no later one. The tap
generator's requests take lane 0 in slot cycles 4 to 11, where the Gram
schedule has no operation on lane 0, so the Gram's operand for them is 0.

The Cholesky engine reads ``W`` three phases after the issue, and two kinds
of write can land in between. The fresh entry ``W[j + a][7 - a]`` is reloaded
from the band memory at the end of phase ``a + 3`` (phase 10 for the
diagonal, ``a = 7``), so the update ``(a, 7)`` is issued in phase ``a`` or
earlier. The result of ``(a + 1, b + 1)`` overwrites the window entry that
``(a, b)`` reads, so ``(a, b)`` is issued at most one phase after it. Across
rows, the result of ``(3, b)`` for row ``j`` must land before row ``j + 1``'s
``(2, b - 1)`` reads it, which puts ``(3, 3)`` in phase 8 at the latest. The
updates ``(a, b)`` of ``W[j + a][b - a] -= cmul(U[j][a], U[j][b])`` are
issued in this order, phases 10 to 13 in the row's own period and phases 0 to
9 in the next:

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane 0
     - Lane 1
   * - 10 to 13
     - (1, 2) to (1, 5)
     - (2, 2) to (2, 5)
   * - 0, 1
     - (1, 6), (1, 7)
     - (2, 6), (2, 7)
   * - 2
     - (3, 7)
     - (4, 7)
   * - 3
     - (3, 6)
     - (5, 7)
   * - 4
     - (4, 6)
     - (3, 5)
   * - 5
     - (6, 7)
     - (5, 6)
   * - 6
     - (4, 5)
     - (3, 4)
   * - 7
     - (7, 7)
     - (6, 6)
   * - 8
     - (5, 5)
     - (3, 3)
   * - 9
     - (4, 4)
     - none

The substitution's row has 8 phases, and entry ``e`` is issued in phase
``(e - 1) / 2``, rounded down. Forward, entry ``e`` (1 to 6) of row ``i`` reads
``F[i + e]`` in phase ``3 + (e - 1) / 2``, and the result of entry ``e + 1``
replaces it with ``F[i + 1 + e]`` at the end of phase ``4 + e / 2``, after
the read. Entry 7 reads ``zs[i + 7]`` in phase 6, so ``zs[i + 8]`` is read
from the sample bank in phase 5 and taken at the end of phase 6, as ``w`` is
going back. Back, entry 1 reads the back sum in phase 3, which first changes
at the end of phase 4 with entry 2's result, and entry 2 reads ``w`` in phase
3, three phases before the next is taken. The other back entries add to 0.

Shared window
~~~~~~~~~~~~~

The Gram builder's window holds the 36 band entries by age and column, entry
``x (x + 1) / 2 + j`` for row ``x`` and column ``j`` (40 bits on the diagonal,
80 elsewhere), and the 8 matched-filter sums as entries 36 to 43 (80 bits).
In a subblock the Gram builder runs first, then the Cholesky engine, then the
substitution engine, so the two engines keep their stores in the same
registers. Each writes them through a second port (``store_write``,
``store_value``) only while it is busy, and reads them back from ``window``.
Each entry has its own clock gate, enabled by a Gram write-back, the slot end
or a store.

.. list-table::
   :header-rows: 1

   * - Engine
     - Store
     - Window entry
   * - Cholesky
     - ``W[j + a][b - a]`` for ``1 <= a <= b <= 6``
     - row ``6 - a``, column ``b - a``
   * - Cholesky
     - ``U[j][e]`` for ``e = 1 .. 7``
     - row 6, column ``e - 1``
   * - Cholesky
     - band word taken in phase ``e + 3`` for ``e = 0 .. 7``: ``W[j][7]``,
       which the scaler turns into ``U[j][7]``, the six fresh entries and
       the fresh diagonal
     - row 7, column ``e``
   * - Cholesky
     - next pivot row ``v``, entries 1 to 6, with the saturation flag in
       bit 32
     - matched-filter sums 0 to 5
   * - substitution
     - ``x[i + 1]`` to ``x[i + 5]`` going back
     - row 5, columns 0 to 4
   * - substitution
     - ``U[i][e]`` for ``e = 1 .. 7``
     - row 6, column ``e - 1``
   * - substitution
     - ``F[i + 1]`` to ``F[i + 6]`` going forward
     - row 7, columns 1 to 6

The Cholesky and substitution engines store nothing before they are busy,
two cycles after the done of the step before. The Gram builder uses the window last in cycle 9 of its
last slot, when ``zs[255]`` is written to the sample bank, and the Cholesky
engine in the cycle before its done, when the band word of ``U`` row 255 is
written from row 6. No engine's results depend on what another left in the
window. The Gram builder shifts every entry in from row 0 and the first sum
before a valid operation reads it, the Cholesky engine's seven lead-in rows,
with ``U`` forced to 0, replace every entry before row 0 uses it, and the
substitution engine's lead-in rows and its clear of ``x`` at the turn do the
same for its own.

Size against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate 25,000 cells and 5,200 flip-flops for a partition.
The first synthesis gave about twice both, and two changes have since
recovered area. The lanes take the accumulator operand only in their last
stage (Lane timing), which removed 480 flip-flops. The Cholesky engine keeps
its window, the entering band words, ``U`` and the next pivot row, and the
substitution engine its ``U``, forward partial sums and ``x``, in the Gram
builder's registers (Shared window), which removed about 3,000 more.
Flip-flops by unit, as synthesized after each step:

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Accumulator in the last stage
     - Cholesky stores shared
     - Substitution stores shared
     - with the tap generator trimmed
   * - Gram builder
     - 3,389
     - 3,389
     - 3,389
     - 3,389
     - 3,389
   * - Cholesky engine
     - 2,684
     - 2,682
     - 580
     - 582
     - 582
   * - lane bank
     - 1,386
     - 906
     - 906
     - 906
     - 906
   * - substitution engine
     - 1,322
     - 1,322
     - 1,320
     - 460
     - 460
   * - tap generator
     - 976
     - 976
     - 976
     - 976
     - 922
   * - path lists, staging and one for each sample bank (see Path lists)
     - 1,285
     - 1,285
     - 1,285
     - 1,285
     - 1,285
   * - frame scales, control, output stage, ports, memory wrappers
     - 544
     - 544
     - 544
     - 544
     - 544
   * - partition
     - 11,586
     - 11,104
     - 9,000
     - 8,142
     - 8,088
   * - cells
     - 51,847
     - 51,020
     - 44,535
     - 42,625
     - 42,837

The last column also drops the tap generator's copy of its running sums and
an always-0 bit of its phasor table output (54 flip-flops). The release has
3,498 fewer flip-flops than the first synthesis. It still holds about 1.6
times the planned flip-flops and 1.7 times the estimated cells. The larger
remaining shares are the shared window with the matched-filter sums, the
three path lists and the tap generator. Of the tap generator's flip-flops,
512 hold the taps of the current sample and those of the next. Both sets are
needed, because the Gram builder reads taps of delays 0 to 6 up to slot
cycles 19 to 25, while the next sample's taps are complete in slot cycles 9
to 16. ``make unit-counts`` gives the current counts by unit
(``runs/unit_counts.txt``).

Lane count
~~~~~~~~~~

The lane count is chosen in two steps: first every count in the allowed
range (2 or 3) whose schedule meets 25,600 cycles with 5% to spare, then
among those the one whose synthesis comes nearest 25,000 cells. The
schedule model (``model/schedule.py``, run in CI) takes each step's rows at
the longer of their lane operations spread over the lanes and their
recursion, and adds the setup, the fills and the handshakes as the RTL's
counters give them. For two lanes it gives 14,859 cycles, the measured frame
period, and it must stay within 50 cycles of it. For three lanes it predicts
12,755 cycles: only the Gram slot shortens (52 operations in 18 cycles),
while the Cholesky and substitution rows stay at their 14- and 8-cycle
recursions. Both counts therefore meet 24,320 cycles. The three-lane figure
is a prediction, since no three-lane design was built, simulated or
synthesized. Two lanes are used, because a third lane only adds cells to a
partition that already synthesizes to about twice 25,000. The synthesized
cell count is recorded in the run records.

The requirements estimate 51,200 lane-cycles a subblock, about twice the
24,064 lane operations counted here (256 x (52 + 28 + 14)). The measured frame period replaces both
estimates and binds.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles a subblock
   * - setup: two passes over the path lists for the frame scales
     - 142
   * - taps, Gram and matched filter: 264 slots x 26 cycles (52 operations
       a sample on 2 lanes), with the last slot cut short
     - 6,850
   * - Cholesky: 263 rows (7 of them lead-in) x 14 cycles
     - 3,686
   * - forward and back substitution: 522 rows x 8 cycles
     - 4,180
   * - solve, and one idle cycle before the next
     - 14,858 + 1

The figures were measured by the step and pivot monitors in the workload run
(``make probe-pivot``). A partition holds two sample banks, so the next
subblock is received, and the previous one sent out, while the current one
is solved. In sustained operation the frame period is therefore the solve
time of one subblock, and the testbench's workload run measures
``frame_cycles`` at 14,859.

A Cholesky row lasts 14 cycles because the pivot loop does. Within it the
two lanes issue the row's 27 window updates in 27 of their 28 slots, the
band word of the previous row is written in phase 1 and the next eight rows
are read in phases 2 to 9, and the seven scaled entries of the row leave the
scaler in phases 8 to 13 and 0. The diagonal update ``|U[j][1]|^2`` is the
28th operation of a row, and it runs in the engine rather than in a lane.

Path lists
~~~~~~~~~~

A partition holds three path lists of 428 bits each. The staging list takes
every list as it arrives, with the result of its check. At a subblock's
first sample the staging list, or no list (no paths and ``s2`` = 0xFFFF)
when it is not valid, is copied into the list of the sample bank that takes
the subblock. The setup reads that list for its 142 cycles and the tap
generator through the Gram step, so a bank's list is needed from the bank's
first sample until its Gram step ends, 6,992 cycles after its solve starts.

Three lists are needed at once in sustained operation. A bank is filled
again as soon as it has been sent, 264 cycles after the solve of the
other bank starts, and the next frame's window opens when partition 3
takes that frame's sample 768, long before the Gram step ends. In the
workload run, partition 0 starts solving frame 1 in bank 1 at cycle
15,281, binds frame 2 to bank 0 at cycle 15,545 and receives frame 3's list
at cycle 16,314, while bank 1's Gram step runs until cycle 22,273. All three
lists are then needed for 5,959 cycles of each solve. Two lists would
require the partition to hold off either the fill of a free bank or a list
inside its window, and the interface allows neither: samples are accepted
one per cycle while banks are free, and lists are held off only outside
windows.

``make probe-lists`` checks in every bench run that the setup and the tap
generator read exactly the list bound at the subblock's first sample, and
reports how long three lists are needed.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - sample distributor
     - takes the sample stream, counts samples in the frame, sends samples
       ``256k`` to ``256k + 255`` to partition ``k``, holds ``tready`` low
       while the target bank is busy or the core is in reset, ends a frame
       early at ``tlast`` with a zero fill or discards after a missing
       ``tlast``, and counts framing errors
   * - path-list broadcast
     - keeps the list window, checks and counts lists, and registers each
       beat once for each partition, near that partition. A list whose
       source stops while sample 0 waits is ended after 1,024 cycles with
       beats of the broadcast's own up to the ninth, which the partitions
       end by their own rule
   * - reorder buffer
     - four 256 x 64 memories, memory ``k`` holding subblock ``k`` of two
       frames, two symbols a word; reads in frame order into a 4-entry
       prefetch FIFO, which feeds the output register through a skid
       register
   * - register ring
     - an 8-bit ring node on ``ring_clk`` with the configuration and status
       registers; configuration and status cross to ``clk`` through
       request and acknowledge handshakes with the data held stable
   * - MBIST controller
     - March C- at 1 GHz over all 20 memories in parallel, with a solid
       and a checkerboard background
   * - TAP
     - IEEE 1149.1 controller with a 4-bit instruction register, BYPASS,
       IDCODE and the MBIST control and status registers

The symbol port is the timing risk of the top. ``m_axis_sym_tready`` arrives
with 65% of the period used outside, so it drives only the enables of the
output register and the valids of the output and skid registers. The FIFO
drains into the skid stage on the skid register's valid alone, and memory
reads are issued from the FIFO's registered pointers, so ``tready`` reaches
neither the FIFO nor a memory pin in the same cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Kit macro
     - Count
     - Place
   * - received samples, ping-pong; the active bank then holds ``z``, ``w``
       and ``x`` in place
     - fakeram7_256x32
     - 2 a partition, 8
     - partition
   * - band rows: entries 0 to 3 in one macro, 4 to 7 in the other
     - fakeram_256x128
     - 2 a partition, 8
     - partition
   * - reorder buffer, two frames
     - fakeram_256x64
     - 4
     - top

Every macro sits behind a wrapper that holds the BIST input multiplexer,
the read-data comparator and the macro's clock gate. The macros ship a typical view only, so their
timing carries a 10% derate, and every figure that rests on them is an
estimate. The kit's simulation models OR each write into the old word, so
the project has its own model of each macro (a write replaces the word, read
data holds until the next read) for every simulation.

Each macro is clocked through its own clock gate, whose enable is the
macro's ``ce_in``: the datapath's access in mission mode and MBIST's read or
write in MBIST, so at-speed MBIST reaches the macro in every cycle that it
uses. A macro ignores an edge with ``ce_in`` low and holds its read data, so
the gate changes no function. Its test enable is ``scan_en``, as for every
other clock gate. In the layout the gate and a clock buffer stand beside the
macro's clock pin. In the partition the gate is fed from two buffer levels
above the register leaves, so that the gate's stage takes the place of a
level of the tree. The top's tree is shallower, so there the gate is fed
from the net that feeds the nearest leaf, as release 1.2 fed the macro's
buffer. The clock table of the integration notes gives each macro's latency
beside the registers that talk to it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns; 10 ns in scan shift
     - partitions, distributor, broadcast, reorder buffer, MBIST controller,
       core side of the ring handshakes
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node and register file
   * - ``jtag_tck``
     - 40 ns, asynchronous to ``clk``
     - TAP

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, with a ``scan_mode`` bypass. Each partition
synchronizes ``rst_n`` itself. Functional flip-flops on ``clk`` and
``ring_clk`` have synchronous resets from the synchronizer, because ASAP7 has
no scan flip-flop with an asynchronous reset, so ``rst_n`` and ``ring_rst_n``
must be held for a stated number of cycles with their clocks running. TAP
flip-flops are reset asynchronously by ``jtag_trst_n``, because 1149.1
requires TRST* to reset the TAP with TCK stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``scan_mode``
     - MBIST select
   * - func
     - 1.0 ns
     - 0
     - 0
     - 0
   * - scan_shift
     - 10 ns, with ``ring_clk`` as the same waveform
     - 1
     - 1
     - 0
   * - scan_capture
     - 1.0 ns
     - 0
     - 1
     - 0
   * - mbist
     - 1.0 ns
     - 0
     - 0
     - 1

Setup uncertainty is 3% of the period, but never under 37.5 ps, which is
3.75% of the 1.0 ns period. Hold uncertainty is 10 ps in every mode.
Every mode is closed at the slow and the fast corner with 5% on-chip
variation.

Because scan shift times ``clk`` and ``ring_clk`` as one waveform, the two
trees are balanced in the top. ``clk``'s tree is about twice as deep as
``ring_clk``'s, so a chain of buffers at ``ring_clk``'s root brings its mean
arrival at the registers to 30 ps before ``clk``'s, averaged over the slow
and the fast corner (section Levels and floorplan gives the reason for the
lead). Without it, every ``clk`` register that captures ``ring_clk`` data
needs about 240 ps of hold delay, and hold buffers exceed 10% of the top's
cell area.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Used outside
     - Left inside
   * - samples
     - 50% of 1.0 ns
     - 500 ps
   * - path list
     - 40%
     - 600 ps
   * - symbols and ``m_axis_sym_tready``
     - 65%
     - 350 ps
   * - ring
     - 45% of 10 ns
     - 5.5 ns
   * - TAP
     - 50% of 40 ns
     - 20 ns

Every partition input enters a flip-flop and every output leaves one, and
the top registers the other end, so no path crosses the partition boundary
combinationally. The boundary split gives 40% of the period to the partition
and 60% to the top.

Partition boundary
~~~~~~~~~~~~~~~~~~

Because both ends of every boundary signal are registered, the partition's
ready outputs are levels that give room for a whole subblock. The top
starts a subblock of 256 samples to partition ``k`` only when it sees
``smp_ready`` high, and sends all 256 without looking at it again. Path-list
beats go to all four partitions at once, with the same latency from the
top's ports as the samples, and ``path_ready`` falls only in reset. A
partition starts a subblock's 256 symbols only when it sees ``sym_ready``
high and sends them one a cycle. The partition checks each list itself,
keeps it in a staging list, and copies it (or "no list") into the list of
the sample bank that receives the subblock's first sample. ``bist_fail``
returns 4 cycles after a read at the partition's pins.

Levels and floorplan
--------------------

There are two levels: ``eq_partition``, hardened once and placed four times
(``u_partition0`` to ``u_partition3``), and ``eq_top``. A partition routes
signals on M1 to M6 and its grid ends on M6, where its supply pins are. The
top routes signals up to M7 and its grid on M8 and M9, with stubs on M7 down
to the partitions' M6 pins.

The partition is portrait, 1.5:1, at 54% utilization once routed (standard
cells and macros, taps, fill and decaps apart, over the die). Release 1.1
holds its die at least 8% below release 1.0's 24,361 um2, so at 22,400 um2 at
most. The recovered partition synthesizes to 6,230 um2 of cells beside
3,511 um2 of memories, and with about 23% growth in layout it holds about
11,150 um2 once routed. The outline is set on the site and row grid at 2,180
sites by 654 rows, which gives 117.72 x 176.58 um (20,787 um2, 14.7% below
release 1.0), and the core stands 0.54 um inside every edge. Run
eq_partition 4 routed it at 53.6% without the spare cells. Each long
edge holds one 256 x 128 and one 256 x 32, pins facing the middle, the
256 x 32 nearest the pin edge. The lanes sit between the two 256 x 128. The
tap generator and the Gram builder sit near the pin edge and the sample banks.
The pin edge is the south edge, with inputs in its west half, outputs in its
east half and ``clk`` at its middle.

Hold repair works on the global route's estimate, whose resistance and
capacitance per layer are fitted to the sign-off's extraction of run eq_top 19
(``make layer-rc``). The partition's constraints give every input that a top
register drives a minimum delay of -41 ps against the partition's mean clock
arrival. The top feeds each partition's clock pin from a branch of its trunk
through a buffer of its own, and the partitions' registers come about 64 ps
after the top's at FF and 112 ps at SS (run eq_top 37). With -45 ps the
partition alone read hold at least 4.65 ps worse than flat timing at every
such input on the release 1.4 trunk (``make boundary-hold``), and with 0 up
to 44.9 ps better on release 1.3's tree (``runs/boundary_r6.rst``). On
release 1.5's trunk, with -41 ps, it reads at least 21.9 ps worse at every
input (``u_partition3/path_data[33]``, eq_top 37), so the earliest arrival
there is about -19 ps. The budget stays at -41 ps: a budget nearer -19 ps would move
the inputs' hold delay from the partition's repair to the top's, whose cell
count the layout targets bound, and the partition's hold cells stay within
1.9% of its cell area as they are. The repair keeps 7 ps beyond that on
the inputs, and 10 ps on the top's paths into and out of the partitions (gaps
of 8.2 and 2.5 ps on eq_top 32, ``make boundary-hold``). Beyond them it keeps
5 ps over the partition, the 99th percentile by which the estimate reads hold
better than the extraction (``make estimate-hold-eq_partition``), and 8 ps
over the top, without which the top's hold buffers came to 10.0% of its cell
area (run eq_top 20). The top's repairs delay only the ends under these
margins, and the timing ECO keeps 10 ps of hold on the routed extraction,
which read the reorder memories' inputs up to 9.7 ps better than the
sign-off's (``runs/hold_trials_1_8.rst``). Setup is repaired 35 ps beyond the
constraints at the top (50 ps in the timing ECO, and the Vt recovery keeps
35 ps), for the
clock target of +25 ps at the sign-off; release 1.5 repaired to 0 ps and
ended at +15.0 ps in func and +5.7 ps in scan capture. At 45 ps the repair
took the margin for out of reach on the port paths and ended worse (trials
r2 and r3, ``runs/setup_trials_1_6.rst``). The partition repairs setup to
0 ps as before. The margins are the flow's own and appear in neither the
sign-off's constraints nor the views.

The top puts the partitions in two rows, the north row in R0 and the south
row mirrored about X, so that every pin edge faces the central horizontal
channel. That channel carries samples and path lists east from the west pins,
and symbols to the east region, where the four 256 x 64 stack along the east
edge with their pins facing west. The partitions block M1 to M6, and above
them M7 carries only the grid's stubs (0.544 um wide, two in every 5.4 um),
so most M7 tracks over a partition are free.

The ring, TAP, scan and reset ports stand on M7 along the south edge and run
north on M7 over the south row to the central channel, where the cell that
each port meets is placed directly above its pin. ``rst_n`` is the exception:
its first cell, a ``BUFx12f``, stands on the foot rows of the vertical
channel beside the clock pins' cells, and the port's net runs 68 um west
along the south strip to it. Left in the central channel at the end of
178 um of M7, that cell had the sign-off's port driver take 86 ps into the
run at SS, on the worst path of scan capture; on the foot rows the port's
net took 26 ps (trials p1 and q3), and the cell drives the run up the
channel. The west column's scan
outputs stand below it, next to the lockup latches beside those partitions'
pins, and every other south port stands below the east column, so that none
crosses the cut at the vertical channel. The ring node, the TAP and the
MBIST controller are placed in the central channel just east of the
crossing.

``clk``, ``ring_clk`` and ``jtag_tck`` enter at the foot of the vertical
channel, where each pin drives a cell of its own (a ``BUFx16f`` for ``clk``
and a ``BUFx12`` for the others), so that a pin carries under 3 fF and its
edge at that cell stays near 20 ps at SS with the constraints' driving cell.
The cells stand on eight foot rows of 25 sites between the partitions,
0.43 um from each, with a well tap at the start of each row: the clock
pins' cells on the first, third and fifth, ``rst_n``'s cell on the seventh,
each with a free row above it for its output's via stack. For those rows the
partitions' halos are cut on the sides that face the vertical channel, and
the west column's halo also at the die's west edge, where it held nothing.
The grid then carries the foot rows' rails to a strap of each supply on M5
and on M7 up the vertical channel, which meet the M8 straps 5 um and 11 um
above the south edge. The pins' corridor, 1.25 um of M7 west of the pins'
columns to the foot rows' east end, is kept free of the grid's straps, and
the clock outputs run north in it. No other row stands in the channel, so no
other cell is placed there. The cut costs no partition pin access, since
every partition pin stands on the central channel's edge, and no strap of
the grid outside the channel. The south ports keep their runs over the south
row, since none of them crosses the vertical channel.

``clk``'s trunk is placed by the flow: its root on the central channel's
first row above the port, a branch to each half of the channel and one to the
east strip, and below each branch a buffer for each half of its taps. The
fourteen taps, eight along the channel and six between the memories, each
stand three buffers below the root. The tree builder builds only below the
taps. Every clock net that reaches no register's or macro's clock pin, the
trunk, its pads and the builder's upper levels, is routed on M6 and M7 only,
so that its wires, like its buffers, do not depend on the placement. On
global routes the taps whose output the trunk reaches early get delay
buffers until every tap's output meets the latest tap's within 8 ps,
averaged over SS and FF. The builder's levels below the taps are then alike
enough that the top's registers spread 21.9 ps at SS and 25.8 ps at FF (eq_top 37). Each
reorder memory's gate hangs on its nearest strip tap, beside the builder's
first buffers, so that the gate and the memory's buffer stand where the
builder's two levels stand for the registers, and the memory meets them by
construction, within 12.2 ps in eq_top 37. Each partition's clock pin has a buffer of its
own on the branch of its half of the channel, one level above the halves.

``ring_clk``'s root carries a chain of delay buffers that puts its registers
30 ps ahead of ``clk``'s mean arrival at the top's registers, averaged over
SS and FF. In scan shift the two clocks are one waveform: the ring's
snapshot registers then take the core's status from ``clk`` registers, and
the ring's data and chains pass into ``clk`` registers. With the two means
matched, the first direction took 196 hold cells while every path of the
second kept at least 40 ps of hold at FF (trial t6, ``runs/clock_trials_1_5.rst``).

The south row stands one row pair
(0.54 um) above the south edge, in a strip without rows, where a port's run
can step east or west to its track, since no layer runs that way over a
partition.

Top utilization is the utilization of the die as a whole: every standard
cell and macro of both levels, those inside the four partitions included,
over the die area. Taps, fill and decaps are left out at both levels. The
top's own cells and memories over the die less the partitions' footprints
are reported beside it for information. The requirement sets the outline at
52% with channels of 12 um at most.

The requirement asks for a near-square top, which is read as an aspect ratio
between 1.35 and 1.5. A hardened partition keeps the direction of its gates,
so it can be mirrored or turned by 180 degrees but never by 90. Two rows of
two partitions of 1.5:1, all standing upright, therefore give a die of about
1.5:1, and the east region, which widens the die only, brings it down to
1.42.

For partitions of ``w`` x ``h`` the die is ``2w + c_v + E`` wide and
``2h + c_h + s`` high, each width rounded to the site and row grid. Each
width follows its own demand:

.. list-table::
   :header-rows: 1

   * - Width
     - Setting
     - Reason
   * - central channel ``c_h``
     - 11.88 um
     - about 287 nets cross it east of the vertical channel; it overflowed
       at 6.48 um, and at 11.88 um its busiest cells are at their capacity
   * - vertical channel ``c_v``
     - 2.2 um
     - the two partitions' halos of 1.08 um, cut at the foot rows; only the
       three clocks run along it
   * - east region ``E``
     - 19.6 um
     - a 256 x 64 (16.72 um) with its halo and the partition's halo, and the
       strip that carries each memory's 139 pins on its west edge
   * - south strip ``s``
     - 0.54 um
     - the steps of the south ports' runs to their tracks

The partitions snap to a 0.048 um grid, so the vertical channel is 2.21 um
as built and the east region 19.60 um. With the partition at 117.72 x
176.58 um the die is 257.26 x 365.58 um (94,048 um2, 14% below release 1.0's
109,223 um2), at an aspect of 1.42. The routed top of run eq_top 22 holds
4 x 11,056 um2 in the partitions and 4,368 um2 of its own cells and memories,
spare cells apart, 51.7% of the die, and the top's own density outside the
partitions is 40.1%. The bump array is anchored where each rail keeps five
columns and seven rows on the die of release 1.1, every column nearest a
strap of its own rail, and static IR is run on each new outline before it is
kept.

Power
-----

Static IR drop is held to 3% per rail at 1.25 times the full-load power of
the sustained workload. Drop is linear in current, so the limit is 2.4% at
the workload's power, shared as 0.5% inside a partition (from its M6 pins)
and 1.9% at the top (from bumps at a 50 um pitch per rail on M9 to the
partitions' pins and the top's cells). Each 256 x 128 counts 2.5 mW and every
other macro 1.2 mW, all of them active.

The top's M8 and M9 straps are 2 um wide, the widest the layers allow, and a
pair of them repeats every 12.5 um. Each partition's current enters the top's
grid near its centre, and the eastern partitions' centres lie 25 um from the
nearest VDD bump column, so straps of 1.6 um every 25 um gave 2.16% there
(run eq_top 12). The denser grid gave 1.20% on both rails (run eq_top 13).
On release 1.1's smaller die, with its own bumps, the drop is 1.58% on VDD
and 1.27% on VSS (run eq_top 22), the worst beside a reorder buffer memory.

The memories' Liberty views charge 1.345 pJ on each edge of their clock pin,
whatever ``ce_in`` is, which made the memories' clock pins 9.2 mW of a
partition's 25.6 mW and 8.6 mW of the top's own power in release 1.2. In
the sustained workload ``ce_in`` is high in 6.5% of a sample bank's cycles,
19.5% of a band memory's and 1.6% of a reorder memory's, so each memory is
clocked through its own clock gate on ``ce_in`` (section Memories). Three
register banks of the partition that load seldom are gated at their load
enables as well: the tap generator's taps (at the end of each sample slot),
the Gram builder's next sample and the output stage's word. Gates on the
top's seldom-loaded banks saved 1.3 mW of its own power but raised its hold
buffers past 10% of its cell area (runs eq_top 28 and 29), so the top has
none.

At 1.0 ns the repair turns about 9% of the partition's cells to SLVT. A
threshold recovery stage after the detailed route then turns cells with
setup slack from SLVT to LVT and from LVT to RVT, keeping 10 ps of setup at
every endpoint that a swap touches and their hold, and times the layout
again. In release 1.4 it took the partition's SLVT share from 8.9% to 1.9%
and its cells' leakage at TT from 56.8 to 25.2 uW, and the top's LVT share
from 16.8% to 4.3%. Clock-tree cells, flip-flops, clock gates and spare
cells keep their threshold.

The stage also counts the setup ends below 25 ps of slack at SS, and those
below 0, before and after the swaps, in the mode of the layout's constraints.
On release 1.4's layouts the partition's rose from 42 to 936, none failing,
and the top's from 256 to 365, with one end short before and after (worst
setup -1.6 and -1.4 ps). On release 1.5's (eq_top 37) the partition's, on
the same layout, again rose from 42 to 936, and the top's from 175 to 405,
none failing; the top's LVT share went from 12.0% to 3.4%.

Test
----

There are 20 scan chains. Chain ``i = 5k + c`` runs from ``scan_in[i]``
through top segment ``i``, a lockup latch on the top's clock tree, partition
``k``'s chain ``c``, and a lockup latch on partition ``k``'s tree at that
chain's end, to ``scan_out[i]``. Each partition has five chains of equal
length and each top segment holds a twentieth of the top's scan flip-flops,
so all chains agree within a few flip-flops. Chains are stitched in placement
order after global placement. Flip-flops on ``ring_clk`` form the heads of
top segments, followed by a lockup latch clocked by ``ring_clk``, because a
lockup latch only protects a crossing when the launching clock drives it. In
scan shift ``clk`` and ``ring_clk`` are one 10 ns waveform from the tester,
so those hops are timed. TAP flip-flops stay out of the chains, since the TAP
runs the test. Clock gates take ``scan_en`` on their test enable, the
memories' gates included, so every gate is open through scan shift.

MBIST reaches the partition memories through the registered ``bist_*``
ports. Each MBIST read or write raises the memory's ``ce_in``, so its clock
gate opens in every cycle that the test uses. The partition compares its read data locally and returns one fail bit
for each memory 4 cycles after the read at its pins, from which the
controller takes the first failing address.

Sign-off
--------

The levels are ``eq_partition`` and ``eq_top``, each with its own
configuration and locked limits. The partition is tested where it stands, by
the top's testbench. The throughput figure is ``frame_cycles``, the
steady-state ``clk`` cycles between the last symbols of successive frames in
the sustained workload, held to 25,600 or fewer. The sustained workload
offers samples and path lists in every cycle, holds ``m_axis_sym_tready``
high and runs four frames back to back. Its activity also gives the power
for the IR drop. SLVT share (32% of cells at most), hold-buffer area (under
10%), utilization, chain balance, skew and flat timing across the hierarchy
are measured by the project's own scripts.

Revision B
----------

Revision B changes two functions of the top. The partitions, the datapath
and the symbols of every case are exactly those of the base.

.. list-table::
   :header-rows: 1

   * - Function
     - Base, releases 1.0 and 1.1
     - Revision B, every release from 1.2 on
   * - ring's ``CONTROL`` at reset
     - 0x01 (``ENABLE`` = 1)
     - 0x00 (``ENABLE`` = 0)
   * - IDCODE
     - 0x1EA07001, version 1
     - 0x2EA07001, version 2
   * - ring's ``ID``
     - 0xE7
     - 0xE7

In the base a ring reset alone opens the sample and path-list ports again,
even where software had stopped the core, because the configuration
transfer that follows every ring reset sends ``ENABLE`` = 1. Software that
keeps the core stopped must then write ``CONTROL`` again after every ring
reset. In revision B the same transfer sends ``ENABLE`` = 0, the reset value
of the core's own copy in both revisions, so the block comes out of a ring
reset, and of power-up, with those ports closed. Software opens them by
writing ``CONTROL`` with ``ENABLE`` = 1 after every reset, a write that the
base also accepts. Every other rule of the transfers between ring and core
is unchanged. The version field of the IDCODE (bits 31:28) lets a tester
tell revision B from the base, which the ring's ``ID`` does not.

Release 1.2 made revision B by a metal-only patch on release 1.1's layouts.
From release 1.3 both levels are laid out from the RTL at revision B, so
there is no patch. The top's parameter ``REVISION`` selects the function of
its RTL:

.. list-table::
   :header-rows: 1

   * - ``REVISION``
     - Function
     - Use
   * - 1
     - the base of releases 1.0 and 1.1
     - only to rebuild those releases' function
   * - 2, the default
     - revision B
     - every layout from release 1.3

No other value is defined.
