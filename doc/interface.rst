Richterite-EQ interface
=======================

Richterite-EQ takes a stream of received samples and one path list per frame,
and returns one stream of equalized symbols in frame order. A frame is 1,024
complex samples in four subblocks of 256. This document gives everything that
can be seen at the ports and in the registers of ``eq_top``. The arithmetic
that produces each symbol is given in *Richterite-EQ arithmetic*. It
describes revision B, which every release from 1.2 on implements. The base of
releases 1.0 and 1.1 differs from it in the reset value of ``CONTROL`` and in the IDCODE, and
each place where it does says so.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1 GHz in operation, 100 MHz during scan shift
   * - ``rst_n``
     - in
     - Core reset, active low
   * - ``ring_clk``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - Register ring reset, active low
   * - ``jtag_tck``
     - in
     - Test clock, 25 MHz, asynchronous to ``clk``
   * - ``jtag_trst_n``
     - in
     - Test reset, active low

Each clock may run at any rate up to the one given (``clk`` down to 100 MHz),
in any ratio and phase to the others.

Each reset is asserted asynchronously and released in its own clock domain.
The minimum lengths below must be met with the clock running, except for
``jtag_trst_n``, which also works with ``jtag_tck`` stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves unchanged
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Sample distributor, path-list window and counters, every partition
       (frame state, path lists, bank selection), reorder buffer
       pointers, status counters, MBIST controller and results, the core
       side of both ring handshakes
     - SRAM contents, ring registers, TAP
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring node, ring registers (to their reset values), the ring side of
       both handshakes
     - Everything on ``clk`` and ``jtag_tck``
   * - ``jtag_trst_n``
     - 40 ns
     - TAP controller (to Test-Logic-Reset), instruction register (to
       IDCODE), MBIST control register (select and start low); entering
       Test-Logic-Reset through ``jtag_tms`` clears the same
     - Everything on ``clk`` and ``ring_clk``

While ``rst_n`` is low, and for 8 ``clk`` cycles after it rises,
``s_axis_smp_tready``, ``s_axis_path_tready`` and ``m_axis_sym_tvalid`` are
low. They fall as soon as ``rst_n`` falls, without waiting for a clock edge,
so no transfer completes at an edge at which ``rst_n`` is low. In the same
way ``ring_out_valid`` is low while ``ring_rst_n`` is low, and
``ring_in_valid`` is ignored while ``ring_rst_n`` is low and at the first two
``ring_clk`` edges after it rises. A reset of one domain alone leaves the
state of the other domains intact, except for the core's copy of
``CONTROL`` described below. A configuration or snapshot transfer that a
reset interrupts is repeated or dropped as described under Register ring.

The core keeps its own copy of ``CONTROL``. Both the copy and the ring's
register reset to ``ENABLE`` = 0. The ring sends ``CONTROL`` to the core
after ``ring_rst_n`` rises, and again whenever it sees the core leave reset,
so after either reset the core's copy equals the ring's register within
16 ``ring_clk`` plus 16 ``clk`` cycles. Until then the core accepts no
samples or path lists. A ring reset alone therefore closes the sample and
path-list ports, because the configuration transfer that follows it sends
``ENABLE`` = 0. After ``rst_n`` alone the ring's register keeps its value
and is sent again, so the ports reopen where ``ENABLE`` was 1.

Software must write ``CONTROL`` with ``ENABLE`` = 1 after every reset before
it sends samples or path lists. After a ring reset that write is what opens
the ports, and after ``rst_n`` alone it restates the register's value.

In the base the ring's ``CONTROL`` resets to 0x01, so a ring reset alone
opens the ports again even where software had cleared ``ENABLE``, and
software that keeps the core stopped must write ``CONTROL`` again after
every ring reset. The base accepts the write that opens the ports in the
same way, so software that follows the rule above works with both.

Samples in
----------

AXI4-Stream, 32 bits, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_smp_tdata[31:0]``
     - in
     - Sample: bits 15:0 in-phase, bits 31:16 quadrature, each two's
       complement Q1.15
   * - ``s_axis_smp_tvalid``
     - in
     -
   * - ``s_axis_smp_tready``
     - out
     -
   * - ``s_axis_smp_tlast``
     - in
     - Expected on the last sample (1,023) of each frame

Samples are counted from 0 after reset. Sample ``256k + n`` of a frame is
sample ``n`` of subblock ``k`` and goes to partition ``k``. A frame normally
ends at sample 1,023, which carries ``tlast``. A misplaced ``tlast`` ends the
frame as follows, so that the next frame starts after the source's next
``tlast``:

.. list-table::
   :header-rows: 1

   * - Case
     - Typical cause
     - Action
   * - ``tlast`` on sample ``c`` below 1,023
     - a short frame, a lost sample, ``rst_n`` in mid-frame
     - The frame ends at sample ``c``. Samples ``c + 1`` to 1,023 are filled
       with zeros inside the block while ``s_axis_smp_tready`` is low. The
       frame is flagged.
   * - no ``tlast`` on sample 1,023
     - a late or lost ``tlast``, an extra sample
     - The frame ends at sample 1,023 and is flagged. The samples that follow
       are discarded, up to and including the next sample with ``tlast``.

A flagged frame is solved and sent like any other, from its samples as
received and filled, as 1,024 symbols with ``tlast`` in frame order. Every
frame that the block starts therefore leaves as one whole frame, and the
output stays aligned frame by frame. ``FRAMING_ERRORS`` counts flagged frames,
once each. Discarded samples form no frame and are not counted. Note that a
``tlast`` lost from a frame of the right length costs the next frame as well,
since the block discards it while waiting for a ``tlast``. A stray ``tlast``
inside a frame of the right length splits it into two flagged frames, the
second ending at the source's own ``tlast``.

Filled samples are samples of their frame in every respect: they are stored
at most one per cycle, wait for a free bank at a subblock start, and count
toward the path-list window (see Binding to frames).

``s_axis_smp_tready`` is low while any of these holds:

* the core is in reset, or within 8 cycles of its release;
* ``CONTROL.ENABLE`` is 0;
* the block is filling a frame after an early ``tlast``;
* the next sample starts a subblock and the target partition has no free
  sample bank (each partition holds two);
* the next sample is sample 0 of a frame and the path-list port holds the
  slot of sample 0, or a path list is partly received or has just ended (see
  Binding to frames).

While the block discards, only the first two apply. It is high in every other
cycle, apart from MBIST (section TAP). The sustained rate is set
by the partitions (see Throughput). Samples are accepted one per cycle while
banks are free.

Reset in mid-frame
~~~~~~~~~~~~~~~~~~

``rst_n`` clears the count and the path lists of every partition, while a
source may carry on from where it was held. Take ``rst_n`` while the source
offers sample 400 of its frame ``F``. The block takes that sample as its
sample 0, and the source's ``tlast`` on sample 1,023 arrives at the block's
sample 623, an early ``tlast``. The block fills samples 624 to 1,023 with
zeros, flags the frame, and takes the source's frame ``F + 1`` as its next
frame, aligned. At the symbol port:

* The symbols of every frame in flight at the reset are lost, including the
  rest of a frame that was being sent.
* One frame of 1,024 symbols follows for samples 400 to 1,023 of ``F``. Its
  list was cleared by the reset, and its window closes at its sample 0,
  before the source offers the list of ``F + 1``. It is therefore solved with
  no paths: every symbol is 0, and ``LISTS_MISSING`` and ``FRAMING_ERRORS``
  count one each.
* Frame ``F + 1`` and every frame after it are exact. The list of ``F + 1``,
  offered after the source's sample 768 of ``F``, waits until the window
  opens during the fill.

A reset after sample 768 of ``F`` can also clear the list of ``F + 1``, which
the block may have taken before the reset. Frame ``F + 1`` is then solved
with no paths as well (counted in ``LISTS_MISSING`` but not flagged), and
``F + 2`` is the first exact frame.

Path list in
------------

AXI4-Stream, 64 bits, on ``clk``, once per frame. A list is one header beat
followed by ``P`` path beats, with ``tlast`` on the last beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Format
   * - header
     - 15:0
     - ``s2``, noise variance
     - unsigned Q0.16
   * - header
     - 19:16
     - ``P``, path count, 0 to 8
     - unsigned
   * - header
     - 63:20
     - reserved, write 0
     -
   * - path
     - 15:0
     - gain, in-phase
     - Q1.15
   * - path
     - 31:16
     - gain, quadrature
     - Q1.15
   * - path
     - 47:32
     - Doppler phase step per sample
     - unsigned, 2^16 = one turn
   * - path
     - 50:48
     - delay, in samples
     - unsigned, 0 to 7
   * - path
     - 63:51
     - reserved, write 0
     -

A list ends at its ``tlast`` or at its ninth beat, whichever comes first, or
where the block ends it (see Binding to frames). It is well formed when ``P``
is 8 or less and ``tlast`` arrives on beat ``P`` (beat 0 being the header).
Any other list is malformed. Reserved bits are ignored.

Binding to frames
~~~~~~~~~~~~~~~~~

A list applies to the frame whose sample 0 is the first accepted after the
list's ``tlast``. Lists are accepted only in a window:

* the window for frame ``F + 1`` opens in the cycle after sample 768 of frame
  ``F`` is accepted, and closes when sample 0 of frame ``F + 1`` is accepted;
* a filled sample counts as accepted, so after an early ``tlast`` before
  sample 768 the window opens during the fill;
* discarded samples do not count, so the window stays open while the block
  discards, and lists taken then bind to the frame that starts after the
  discard;
* after ``rst_n``, the window for the first frame is open until its sample 0;
* outside the window ``s_axis_path_tready`` is low, and inside it high,
  whether or not a list is offered, except in the slot of sample 0 below;
* sample 0 of a frame is not accepted while a list is in progress, in a cycle
  in which a path beat is accepted, or in the two cycles after a ``tlast`` is
  accepted on the path list;
* a list in progress ends, malformed, at the 1,024th cycle of the slot of
  sample 0 in which sample 0 is offered, counted from the last cycle in which
  a path beat was offered. The block then ends it inside, in at most 8
  cycles, as if a ``tlast`` were accepted there; ``s_axis_path_tready`` is
  low from the cycle after the 1,024th until sample 0 is accepted, and sample
  0 is accepted within 11 cycles of the 1,024th if its partition has a free
  sample bank.

The slot of sample 0 is every cycle in which the next sample that the block
accepts is sample 0 of a frame, with no fill or discard under way. The
window is open there. While ``CONTROL.ENABLE`` is 1 and ``SELECT`` is not in
effect,
from the ninth cycle after ``rst_n`` rises, exactly one of
``s_axis_smp_tready`` and ``s_axis_path_tready`` is high in each such cycle,
except after the block has ended a list as above.
The path-list port holds the cycle when, in the cycle before it:

* a path beat was accepted, or a list was partly received;
* the last beat of a list had been accepted in the cycle before that; or
* a list was offered, and either no list has ended since the last sample 0
  was accepted (or since ``rst_n``), or no sample was offered.

Otherwise the sample port holds it if the partition of sample 0 has a free
sample bank, and the path-list port if not. Both ready outputs leave
registers, so the holder follows from the ports one cycle ahead: a list
first offered in a cycle that the sample port holds is not accepted in that
cycle, and if sample 0 is accepted there, the list waits for the next
window. This order has stood since release 1.4.

The source presents each frame's list once, while that frame's window is
open. A list presented earlier is held off by ``s_axis_path_tready`` only
outside windows, so a source that offers the next frame's list as soon as
the previous one is taken must wait for the window itself.

``s_axis_path_tready`` is also low during reset and while
``CONTROL.ENABLE`` is 0.

The frame is solved with the last list received in its window if that list
is well formed. Otherwise, or if no list arrived, it is solved with no paths
(all its symbols are 0). Each list is counted once:

.. list-table::
   :header-rows: 1

   * - Event
     - Counter
   * - a malformed list ends
     - ``LISTS_MALFORMED`` + 1
   * - a well-formed list is followed by another list in the same window
     - ``LISTS_REPLACED`` + 1
   * - a window closes without a well-formed last list
     - ``LISTS_MISSING`` + 1

A lost, repeated, unfinished or reset-cleared list therefore affects one frame
at most.
A list cut short by ``rst_n`` is lost, and the beats that follow the reset
are taken as a new list, which is malformed unless it happens to start with
a header.

Symbols out
-----------

AXI4-Stream, 32 bits, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_sym_tdata[31:0]``
     - out
     - Symbol: bits 15:0 in-phase, bits 31:16 quadrature, Q1.15
   * - ``m_axis_sym_tvalid``
     - out
     -
   * - ``m_axis_sym_tready``
     - in
     - May be held low for any time; the block stalls behind it
   * - ``m_axis_sym_tlast``
     - out
     - On symbol 1,023 of each frame

Symbols leave in frame order, 1,024 for every frame that the block starts
(flagged frames included), symbol ``i`` being the estimate of the transmitted
sample at position ``i``. The output of a frame starts once all four
subblocks are solved. With ``m_axis_sym_tready`` held low from an idle block,
``s_axis_smp_tready`` stays low after 4,096 samples (four frames). ``m_axis_sym_tdata``, ``tvalid`` and ``tlast`` leave registers;
``m_axis_sym_tready`` reaches only registers.

Throughput
~~~~~~~~~~

With samples and path lists offered in every cycle and ``m_axis_sym_tready``
held high, successive frames' last symbols leave at most 25,600 ``clk``
cycles apart (the figure ``frame_cycles``).

Register ring
-------------

The ring is an 8-bit byte stream on ``ring_clk``. The block is one node of a
daisy chain: it forwards every byte from ``ring_in`` to ``ring_out`` with a
latency of exactly 2 ``ring_clk`` cycles, and acts on packets addressed to it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_data[7:0]``
     - in
     - Byte from the previous node
   * - ``ring_in_valid``
     - in
     - ``ring_in_data`` holds a byte in this cycle
   * - ``ring_out_data[7:0]``
     - out
     - Byte to the next node
   * - ``ring_out_valid``
     - out
     -

A packet is three bytes in consecutive cycles. A cycle with
``ring_in_valid`` low ends any packet in progress, so the next valid byte is
always taken as a header. A packet cut short is not acted on: no register
is written and no read data is inserted, although its header leaves by the
rule below, because the header is sent on before the cut can be seen.
Packets must therefore be separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0, header
     - 7
     - ``WRITE``: 1 write, 0 read
   * - 0, header
     - 6
     - ``DONE``: set by the node that carried out the access
   * - 0, header
     - 5:0
     - ``HOPS``: nodes still to pass
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data; for a read, the read data on the way out

A header with ``DONE`` = 0 and ``HOPS`` = 0 addresses this node: the access
is carried out and the header leaves with ``DONE`` = 1. A header with
``DONE`` = 0 and ``HOPS`` > 0 leaves with ``HOPS`` reduced by one. A header
with ``DONE`` = 1 passes unchanged. For an executed read, byte 2 leaves with
the register value; for every other packet bytes 1 and 2 pass unchanged.

Registers
~~~~~~~~~

Unmapped addresses read 0, and writes to them or to read-only registers are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - r
     - 0xE7
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - rw
     - 0x00
     - Bit 0 ``ENABLE``: the block accepts samples and path lists. Bits 7:1
       read 0. The base resets to 0x01.
   * - 0x02
     - ``COMMAND``
     - rw
     - 0x04
     - Write bit 0 ``SNAPSHOT`` to copy the status counters into registers
       0x03 to 0x11. Write bit 1 ``CLEAR`` to clear the status counters in the
       core. Reads give bit 0 snapshot busy, bit 1 clear busy, bit 2
       configuration transfer busy. Bit 2 reads 1 from each reset until the
       configuration transfer that follows it ends. Bits 7:3 read 0.
   * - 0x03
     - ``FLAGS``
     - r, snapshot
     - 0x00
     - Bits 3:0 saturation seen in partition 0 to 3 (sticky until
       ``CLEAR`` or ``rst_n``), bit 4 MBIST select in effect
   * - 0x04, 0x05
     - ``FRAMES``
     - r, snapshot
     - 0
     - Frames sent on the symbol port, 16 bits, low byte first, wraps
   * - 0x06
     - ``FRAMING_ERRORS``
     - r, snapshot
     - 0
     - Frames flagged for a misplaced ``tlast`` (see Samples in), saturates
       at 255
   * - 0x07
     - ``LISTS_MISSING``
     - r, snapshot
     - 0
     - Saturates at 255
   * - 0x08
     - ``LISTS_REPLACED``
     - r, snapshot
     - 0
     - Saturates at 255
   * - 0x09
     - ``LISTS_MALFORMED``
     - r, snapshot
     - 0
     - Saturates at 255
   * - 0x0A + 2k, 0x0B + 2k
     - ``CLAMPS`` k
     - r, snapshot
     - 0
     - Pivots clamped to the floor in partition ``k`` (0 to 3), 16 bits, low
       byte first, saturates at 65,535

Snapshot registers hold the values of the last completed snapshot; they are
0 after ``ring_rst_n``. Counters live in the core and are cleared by
``rst_n`` and by ``CLEAR``.

Transfers between ring and core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL`` starts a configuration transfer, and a write of
``SNAPSHOT`` or ``CLEAR`` starts a command transfer. Each transfer is a
four-phase request and acknowledge with the data held stable on the ring side,
and takes at most 8 ``ring_clk`` plus 8 ``clk`` cycles. Its busy bit in
``COMMAND`` falls on the ``ring_clk`` edge at which the ring side sees the
acknowledge fall. Requests that meet are handled in this order, each
completing before the next starts: configuration, then command. A write that
arrives while the same kind of transfer is busy is held and sent after it;
only the latest value of ``CONTROL`` is sent, and command bits written while
a command is busy are merged into the next command. A snapshot is taken in
one ``clk`` cycle, so all snapshot registers come from the same cycle. When
``SNAPSHOT`` and ``CLEAR`` are in one command, the snapshot is taken and the
counters are cleared in the same ``clk`` cycle, so no event is lost.

If ``rst_n`` falls during a transfer, the core repeats the acknowledge once
it leaves reset, so a configuration transfer still completes; a snapshot
then returns the cleared counters. If ``ring_rst_n`` falls during a
transfer, the ring side drops its request and the core completes its half
of the handshake alone.

TAP
---

IEEE 1149.1 test access port, with a 4-bit instruction register and no
boundary-scan register (the chip's pads carry it).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``jtag_tck``
     - in
     -
   * - ``jtag_trst_n``
     - in
     - Asynchronous reset of the TAP
   * - ``jtag_tms``
     - in
     - Sampled on the rising edge of ``jtag_tck``
   * - ``jtag_tdi``
     - in
     - Sampled on the rising edge of ``jtag_tck``
   * - ``jtag_tdo``
     - out
     - Changes after the rising edge of ``jtag_tck``
   * - ``jtag_tdo_en``
     - out
     - High in Shift-DR and Shift-IR, changes after the rising edge

Note that 1149.1 requires TDO to change on the falling edge at the chip's
pins. ``jtag_tdo`` and ``jtag_tdo_en`` leave rising-edge registers, and the
chip's TDO pad stage provides the falling-edge retiming (see the integration
notes).

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0000
     - EXTEST
     - bypass
     - 1
   * - 0001
     - IDCODE
     - identification, 0x2EA07001
     - 32
   * - 0010
     - SAMPLE/PRELOAD
     - bypass
     - 1
   * - 1000
     - MBIST_CONTROL
     - MBIST control
     - 2
   * - 1001
     - MBIST_STATUS
     - MBIST status, capture only
     - 182
   * - 1111, and every other code
     - BYPASS
     - bypass
     - 1

Capture-IR loads 0001. After Test-Logic-Reset the instruction is IDCODE.
The IDCODE has version 2, part number 0xEA07 and a manufacturer field of 0,
which chip integration replaces. The base's IDCODE has version 1
(0x1EA07001), so the version field (bits 31:28) tells revision B from the
base, while the ring's ``ID`` reads 0xE7 in both. Data registers shift
least significant bit first.

MBIST control register (Update-DR loads it, Capture-DR loads its current
value):

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``SELECT``
     - Gives all 20 memories to the MBIST controller. Functional traffic must
       be stopped first; the functional contents are lost.
   * - 1
     - ``START``
     - A rising edge while ``SELECT`` is 1 starts a run

MBIST status register (Capture-DR loads it):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``DONE``: the last run has finished
   * - 1
     - ``FAIL``: any memory failed in the last run
   * - 21:2
     - fail flag of memory 0 to 19
   * - 181:22
     - first failing address of memory ``m`` at bits ``22 + 8m`` upward; 0
       for a memory that passed

``SELECT`` and ``START`` reach ``clk`` through synchronizers that ``rst_n``
clears. ``START`` must be set by a later Update-DR than ``SELECT``, because
the two bits cross separately. Status bits are stable whenever ``DONE`` is 1.

After ``rst_n`` rises, the MBIST controller ignores ``SELECT`` until it has
seen it at 0. A TAP that powers up without ``jtag_trst_n`` and with
``jtag_tck`` stopped can hold ``SELECT`` at 1, and the rule keeps such a TAP
from taking the memories from functional traffic. ``SELECT`` must therefore
be loaded after ``rst_n`` has been released, following a 0 from
``jtag_trst_n``, Test-Logic-Reset or an Update-DR of 00.

While ``SELECT`` is in effect (synchronized, and honoured under the rule
above), ``s_axis_smp_tready`` and ``s_axis_path_tready`` are low and no symbols are sent. After ``SELECT``
returns to 0, ``rst_n`` must be pulsed before functional traffic, because the
memories and the partitions' state are left undefined.

Memory BIST
-----------

One run tests every memory in parallel with March C-,
⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), first with a solid
background and then with a checkerboard, 5,120 operations a memory, at the
``clk`` frequency. In the checkerboard, bit ``b`` of the word at address
``a`` holds ``a[0] ^ b[0]`` for data 0 and its inverse for data 1. A run
takes under 5,200 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Size
   * - 4k
     - partition ``k``, sample bank 0
     - 256 x 32
   * - 4k + 1
     - partition ``k``, sample bank 1
     - 256 x 32
   * - 4k + 2
     - partition ``k``, band rows, entries 0 to 3
     - 256 x 128
   * - 4k + 3
     - partition ``k``, band rows, entries 4 to 7
     - 256 x 128
   * - 16 + k
     - reorder buffer, subblock ``k``
     - 256 x 64

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain
   * - ``scan_mode``
     - in
     - 1 in every scan mode: reset synchronizers are bypassed, so ``rst_n``
       and ``ring_rst_n`` act directly
   * - ``scan_in[19:0]``
     - in
     - Chain inputs
   * - ``scan_out[19:0]``
     - out
     - Chain outputs

There are 20 chains. Chain ``i = 5k + c`` runs through a segment of the top's
flip-flops and then through chain ``c`` of partition ``k``. In scan shift,
``clk`` and ``ring_clk`` must be driven with one 10 ns waveform. The chain
order and lengths are in the test description.
