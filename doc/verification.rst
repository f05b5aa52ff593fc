Richterite-EQ verification
==========================

The design is checked against a bit-exact reference model, by a
self-checking testbench written from the interface and arithmetic documents,
by simulations of the final netlists, and by the sign-off command at each
level. This document lists what each check covers and what it leaves out.

Reference model
---------------

``model/eq_model.py`` follows *Richterite-EQ arithmetic* step by step.
``model/test_model.py`` checks its packing, list parsing, tables, scales,
factor and substitution. ``model/check_accuracy.py`` compares it with a
double-precision LMMSE solution on 27 channels with random symbols, among
them every channel of the design review, and fails on a case worse than
-30 dB, or than the rounding floor of 16-bit band words (``cond(G) * 2^-15``
plus 6 dB) for an ill-conditioned channel, or -20 dB with clamped pivots.
Two directed cases follow, the review's headroom channel (one path of gain
0.99, ``s2`` = 0.05) with every sample at 0.9 and at 0.9 + 0.9j, which also
fail on saturation in any stage. Every case passes; the worst
well-conditioned case is eight paths at delays 0 to 7, at -34 dB, and both
headroom cases reach -59.8 dB with no saturation.

``model/schedule.py`` gives the frame period for a lane count from each solve
step's rows and fails when its two-lane figure is more than 50 cycles from
the measured 14,859 (see *Richterite-EQ specification*, Lane count).

Testbench
---------

``tb/eq_top_tb.sv`` drives ``eq_top`` only at its ports and checks every
symbol against the model's output in ``tests/cases/``, which
``tests/gen_cases.py`` writes. The partitions are tested where they stand.
``CONTROL`` resets to 0x00, so every run but ``ring`` first checks that both
ports are closed at every ``clk`` edge after power-on until 64 cycles past
the resend time, and then writes ``ENABLE`` = 1. ``tb/runs.txt``, the
specification's locked run list, gives the twelve runs of the bench of
``design.json``, as many as the sign-off command's design check takes. A
stream-port checker instantiated in the testbench judges the ready and
valid outputs in every run, in the sign-off command's bench too, as
*Richterite-EQ production test*, section Stream-port checker, describes.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - four frames back to back, input offered in every cycle, output never
       stalled; prints ``FIGURE frame_cycles``
   * - ``stalls``
     - random gaps on both inputs and random ``m_axis_sym_tready``
   * - ``lists``
     - missing, replaced and malformed lists, lists ended at the ninth beat;
       the counters through a snapshot, then the ``list_tlast_lost``
       sequence
   * - ``channels``
     - the design review's channels, clamped pivots, saturation flags
   * - ``resets``
     - each reset alone and all together at their minimum lengths, in
       mid-traffic and at every offset of a transfer between the clocks;
       the ports' fall in reset and the first cycle after; a ring reset
       that closes open ports
   * - ``ring``
     - every register, forwarding latency, hop counts, cut packets,
       snapshot and clear during traffic, then the ``ring_reset`` sequence
   * - ``tap``
     - TRST with TCK stopped, IDCODE, BYPASS, IR capture, an MBIST run
       through the TAP on clean memories
   * - ``random``, two seeds
     - random channels and stalls
   * - ``framing``
     - a lost sample, a short frame whose zero fill waits for a bank, a
       late ``tlast`` and a missing one, each followed by two clean frames;
       ``tready`` and the list window held through the fill
   * - ``realign``
     - ``rst_n`` at samples 400 and 900 of a frame with the source carrying
       on, each followed by two clean frames
   * - ``headroom``
     - the review's headroom channel with every sample near full scale,
       then seven paths in phase (0.5 at delay 0, 0.18 at delays 1 to 6)
       carrying the symbol 0.5 + 0.5j, whose matched-filter sums before
       delay 7 pass 16 bits at the band scale; no clamp and no saturation
       flag
   * - ``list_tlast_lost``, alone or at the end of ``lists``
     - after a clear of the counters, frame 1's list (a header with P = 2
       and two path beats) loses its ``tlast`` and the source stops until
       frame 2's window: sample 0 of frame 1 accepted after the 1,024th and
       by the 1,035th cycle in which it is offered, with the path-list port
       low from the 1,025th, frame 1 as 1,024 zero symbols, frames 0 and 2
       exact, ``LISTS_MALFORMED`` and ``LISTS_MISSING`` at 1. The plusarg
       ``+lists_without_tlast_lost`` leaves it out of ``lists``. On release
       1.6's RTL the ``lists`` run passes its eight list cases and then
       fails here, with sample 0 of frame 1 not accepted in 3,844 cycles
       (``make bench-lists-release-1.6`` on commit 145d57a)
   * - ``ring_reset``, alone or at the end of ``ring``
     - a ring reset alone with frames in flight closes both ports within
       the resend time, ``CONTROL`` reads 0x00, ``ENABLE`` = 1 reopens
       them within one transfer, and the four workload frames stay exact

The sign-off command runs the bench on the RTL, on the synthesized netlist
and on the final netlist of each level from three random starts and from
all ones, measures coverage (99.2% of lines and 98.8% of branches at the
partition) and draws mutants.

Revision B
~~~~~~~~~~

Revision B resets the ring side's ``CONTROL`` to 0x00 and gives the IDCODE
version 2. The bench's expectations changed only where these two asked:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 expectation
     - Revision B expectation
     - Reason
   * - ``tap``, and ``resets`` after TRST and after all resets
     - IDCODE 0x1EA07001
     - IDCODE 0x2EA07001
     - the version field is 2
   * - ``ring`` reset values, and ``resets`` after a ring reset in traffic
       and after all resets
     - ``CONTROL`` reads 0x01
     - ``CONTROL`` reads 0x00
     - the ring side's reset value
   * - every run but ``ring`` after power-on, and ``resets`` after all
       resets
     - frames offered at once
     - both ports closed until 64 cycles past the resend time, then
       ``CONTROL`` 0x01 written before the first frame
     - ``ENABLE`` is 0 after either reset
   * - ``resets``, ring reset with the ports stopped
     - ``CONTROL`` 0x00 written, ring reset, an empty list accepted within
       16 ``ring_clk`` and 16 ``clk`` cycles
     - ``CONTROL`` 0x01 written and a list accepted, ring reset, a list
       refused for 64 cycles from 16 ``ring_clk`` and 16 ``clk`` cycles
       after the release, ``CONTROL`` 0x00, a list accepted after
       ``CONTROL`` 0x01
     - the resend now carries ``ENABLE`` = 0, so the run starts with the
       ports open to see it act
   * - ``resets``, ring reset at ring offsets 0 to 7 of a configuration
       transfer
     - a write of 0x00 cut, a list accepted within the resend time,
       ``CONTROL`` 0x01, a later 0x00 refuses lists
     - a write of 0x01 cut, a list refused for 64 cycles from the resend
       time, ``CONTROL`` 0x00, a later 0x01 accepts a list within 200
       cycles
     - the cut transfer still carries the value opposite to the reset
       value, so a missing resend leaves the ports wrong
   * - ``ring``, at its end
     - no ring reset in traffic
     - the ``ring_reset`` sequence
     - a ring reset alone now closes the ports, and the sign-off's bench
       takes no thirteenth run

The ``ring_reset`` sequence ends the ``ring`` run, so the sign-off's bench,
gate-level runs, coverage and mutants take it, and ``+test=ring_reset`` runs
it alone after power-on. It loads the workload case and starts the four
frames, waits until the list of frame 2 is taken and both ports are open,
and then pulses ``ring_rst_n`` alone for 4 ``ring_clk`` cycles. At that
point frame 0 is in the partitions and frame 1 is received past sample 768,
so the window of frame 2 is open. A transfer that the reset cuts may hold
the core's side for one transfer time, 8 ``ring_clk`` plus 8 ``clk`` cycles,
before the ring's resend takes another, so both ports must be closed at
every ``clk`` edge from 16 ``ring_clk`` plus 16 ``clk`` cycles (180 ns)
after the release. This is the bound that the interface gives for the core's
copy of ``CONTROL``, and the run allows no extra time for the port
registers. The check covers the first edge at the bound and the 2,000 edges
after it, in which no sample or path beat may be accepted, and ``CONTROL``
and ``COMMAND`` must read 0x00 meanwhile. The run then writes
``ENABLE`` = 1, and both ports must open within one transfer time of the
write (90 ns). All four frames are compared with the case's symbols, frame 1
resuming where it stopped, and the counters are checked through a snapshot.
On the revision B RTL both ports were last open 30 ns after the release and
open again 21 ns after the write. On release 1.1's RTL the ``ring`` run
fails first on the reset value of ``CONTROL`` and then reaches the ring
reset, where it fails with both ports open after the resend time and
``CONTROL`` at 0x01 (run record *Ring reset bench for revision B*).

Bench runs with monitors
------------------------

The sign-off bench may not look inside the design, so ``tests/probes.mk``
runs the same testbench in the simulator with monitors bound into it or
forces applied from a second top module. Each fails on its own finding and
on anything but ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Result
   * - ``probe-pivot``
     - the workload run, with every pivot of every partition's Cholesky
       engine within 16 cycles of the previous one, the length of each
       solve step, and lane 0 free of Gram operations for every tap
       request, with a Gram operand of 0 three cycles later
     - 1,020 loops in each partition, all 14 cycles; steps of 142, 6,850,
       3,686 and 4,180 cycles; 6,656 tap requests in each partition, none
       with a Gram operation or operand; a copy of the engine with 17-cycle
       rows fails, and so does a copy of the Gram builder with one lane-0
       operation moved into the tap cycles (516 findings)
   * - ``probe-tap-power-up``
     - the workload run with ``jtag_trst_n`` held high, ``jtag_tck``
       stopped and the TAP's MBIST select and start registers forced to 1
       at time 0: exact frames, and MBIST select and every memory enable at
       0 after ``rst_n``. The stream-port checker cannot know ``SELECT`` from
       the ports with the TAP never reset, so an empty module
       (``tests/stream_checker_absent.sv``) stands in its place here
     - passes on 63,054 cycles (63,333 on commit 44b9923); fails on the RTL
       before the select was armed
   * - ``probe-gram-writes``
     - every run, with the band entries written back before their row is
       complete held within 16 bits after rounding at the band scale, and
       the matched-filter sums before their last delay rounded at the same
       scale, of which at least one must pass 16 bits
     - 1,732,197 band write-backs, the largest 16,384 of 32,767; 433,094
       sums, the largest 40,899 in the ``headroom`` run and 19,946 in any
       other; a copy with the band shift 2 bits short fails
   * - ``probe-lists``
     - every run, with the list that the setup and the tap generator read
       in each partition compared in every cycle of both steps with the
       list bound at the subblock's first sample; it also reports how long
       the staging list and both banks' lists are needed at once
     - no read unlike the bound list in any run; three lists needed for up
       to 6,727 cycles at a time in the workload run; a copy with one list
       for both banks fails, and so does its bench
   * - ``probe-memory-gates``
     - every run, with each of the 20 memories' ``ce_in`` sampled at every
       ``clk`` edge and its gated clock watched for that edge: no edge with
       ``ce_in`` high may be stopped by the memory's clock gate
     - no stopped edge in any run of the 12; in the workload run ``ce_in``
       is high on 4,096 of 63,127 edges of each sample bank (6.5%), 12,288
       of each band memory (19.5%) and 1,024 of each reorder memory (1.6%)
   * - ``probe-memory-gates-cut``
     - the workload run on a copy whose first reorder memory loses its
       gate's enable on its 100th access (``tests/memory_gate_cut.patch``)
     - the probe reports that memory alone, with one stopped edge, and the
       bench then fails on the symbols that the lost write held

Mutants
-------

Both draws passed their bars on the RTL of release 1.1 (eq_top 22), of
revision B (eq_top 25) and of release 1.3 with its clock gates (eq_top 33)
alike, drawing the same survivors, the
partition's with 27 of 30 and 20 of 20 caught and the top's with 26 of 30 and
20 of 20. The partition's survivors are the ``band_read``, ``slot_taps`` and
``amplitude_valid`` mutants below, and the top's the ``access_write``,
``address_delay[6]``, Cholesky ``lane_valid`` and lane 1 ``eq_saturate``
mutants. In release 1.6 the stream-port checker joined the bench, and the
draws of eq_top 38 again caught 27 of 30 and 20 of 20 at the partition and
26 of 30 and 20 of 20 at the top, with the same survivors, as did those of
eq_top 39 on release 1.7's RTL with the run ``list_tlast_lost``, and those of
eq_top 40 with that sequence at the end of ``lists``. On the
registered form of the sample and path-list ports (commit 3bb8124) the top's
draw caught 25 of 30, with a fifth survivor that changes no port in any run
(*Richterite-EQ production test*, section Registered ports), so that form
was left out. The sign-off command counts the mutants proved below as survivors,
because its own proof did not show them equivalent. The survivors of both
releases and their answers:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Reason
   * - ``eq_ring_node`` line 54, ``access_write``
     - the value of ``if (header)`` inverted, so the register takes the
       header's ``WRITE`` bit inverted and then inverts itself on every
       further byte
     - equivalent: the register is read only on byte 2, where the two
       inversions cancel. From the same state between packets, which reset
       and every idle cycle give, the outputs agree in every cycle, with the
       mutant's bit inverted on byte 1 and equal on byte 2 (proof
       ``ring_node_access``)
   * - ``eq_mbist_controller`` line 178, ``address_delay[6]``
     - bit 6 of the first stage stuck at 1, which every later stage copies
     - caught by ``make mbist-address-mutant``. The memory models never fail
       in the sign-off's bench, and the final-netlist MBIST run plants its
       fault at address 90, whose bit 6 is already 1, so neither can see it.
       The same MBIST bench with the fault at address 37, on the top's RTL
       around the routed partitions, reports 37 on the design and 101 on a
       copy with the mutant, and fails that copy
   * - ``eq_gram``, ``back_final``
     - a range bound stuck
     - drops the saturation flag of band entries that the band scale keeps
       below half of full scale (the model's largest over 46 extreme
       channels was 16,382 of 32,767)
   * - ``eq_cholesky`` line 211, ``lane_valid``
     - ``phase >= 4'd10`` stuck at 1, so the updates of the previous row
       (phases 0 to 9) are gated by the current row's bound
     - proved in part. The two forms differ only in phases 0 to 9 of rows
       -7 and 255, where the mutant adds the whole schedule in row -7 and
       drops it in row 255, and neither issues an update later (proof
       ``cholesky_issue``). From any window contents, the design and the
       mutant reach row 0 with the same window, lanes and pivot, and with
       the same band port, clamp and saturation outputs throughout the
       lead-in (proof ``cholesky_lead_in``). Still argued: the reciprocal
       square root holds row -1's pivot into row 0, but nothing stores what
       it gives before phase 8. In row 255 the dropped updates leave row
       254's pivot-row entries 5 and 6 in place, so ``U[255][5]`` and
       ``U[255][6]`` in the band word and their saturation flags come from
       those entries. Both rows are outside the matrix there, so they hold
       zero in the design and in the mutant alike: the taps after sample 255 are 0, so the
       Gram sums beyond column 255 are zero, and an update keeps a zero
       entry zero
   * - ``eq_saturate`` line 8 in the Cholesky engine, lane 1
     - ``value[18]`` stuck at 0 in the compare of the imaginary part's
       detector, which then flags every negative value of 16 bits
     - equivalent from the eighth reset cycle. The detector's outputs are
       stored only for a pivot-row result on lane 1, and no unit issues a
       pivot-row operation there, so lane 1 never returns one (proof
       ``saturate_lane_tags``, on the whole partition). Wherever lane 1
       returns none, the engine with the drawn detector gives the design's
       outputs and next state in every state (proof ``saturate_engine``)
   * - partition, ``eq_substitution`` line 133, ``band_read``
     - bit 1 of the back limit 257 inverted (259)
     - equivalent: the row never passes 257 while going back (proof
       ``substitution_row``)
   * - partition, ``eq_gram`` line 155, ``slot_taps``
     - ``sample[4]`` stuck at 1
     - equivalent: ``(sample | 16) <= 255`` equals ``sample <= 255`` for
       every 9-bit value (proof ``gram_slot_taps``)
   * - partition, ``eq_frame_scales`` line 170, ``amplitude_valid``
     - reset lost
     - equivalent: the value loaded in reset reaches ``square_valid`` only
       after a reset of one edge, which the reset synchronizer never gives
       (proof ``frame_scales_reset``)
   * - partition, ``eq_substitution`` line 359, ``partial`` store
     - lane 0's compare with tag 4 stuck at 0
     - equivalent: no unit issues tag 4 on lane 0 (proof ``lane_tags``, on
       the whole partition)
   * - partition, ``eq_gram`` line 236, ``back_final``
     - the range 28 to 35 stuck at 1 on lane 1
     - caught by the third frame of the ``headroom`` run. With the mutant
       applied by hand the run ends with ``FLAGS`` at 0x0F against the
       expected 0x00, and the RTL passes. The mutant flags every write-back
       of lane 1 that clips at its shift. The band entries that lane 1
       writes before their row is complete cannot clip, because a partial
       diagonal is at most ``E`` and a partial off-diagonal sum at most the
       geometric mean of two partial diagonals (Cauchy-Schwarz), which
       keeps every such entry at or below a half. Lane 1 also writes the
       matched-filter sums, which are compared at the band scale although
       ``z`` is rounded at ``sz``, 2 bits further when ``sg >= 0``. With
       one path at 0.5 holding ``sb`` at 0 and weaker paths in phase, these
       sums pass 16 bits while ``z`` stays clear of saturation. The
       sign-off's draw in eq_top 19 caught it with this run.

``make mutant-proofs`` runs the nine proofs (``tests/proofs``) with
SymbiYosys on the RTL as it stands. Each checker asserts that the original
and the mutated expression agree wherever the mutant could act, or runs the
design and the mutant side by side, and each proof must fail once the
checker is given a real difference. The clock gates are modelled as always
open there, because no register that the properties read is on a gated
clock, and the memories return free data.

The two Cholesky proofs build the mutant from the RTL by the draw's edit, in
a renamed copy of the module, and run it beside the design on the same
inputs. In ``cholesky_lead_in`` each copy has its own lanes and its own
window, a model of the Gram builder's window while it is idle, in which an
entry changes only on a store. The run is a bounded check of 106 cycles:
reset, one load of the same free contents into both windows, four idle
cycles to empty the lanes, the start, and the lead-in to row 0. A check of
the scaler's pipelines later in row 0 had not finished after 25 minutes and
was left out. The run record on the Cholesky ``lane_valid`` survivor gives
the failing demonstrations.

The ring node and saturation proofs build their mutants in the same way.
``ring_node_access`` is a k-induction of both nodes on the same ring input
from the same state, with ``byte_index`` at 0 and each copy's
``access_write`` free. ``saturate_engine`` takes the engine and a copy with the drawn detector on
lane 1's imaginary part, both with lane 1's pivot-row results masked, and
turns every register into an input that both share and every next state
into an output, so that one step covers every state. The reciprocal square
root's table is turned back from a ROM into logic first, since a ROM would
be free state of its own in each copy. ``saturate_lane_tags`` shows on the
partition that the mask never acts, counting the lanes empty after 8 reset
cycles as ``lane_tags`` does. The run record on the ring node and lane 1
saturation survivors gives the failing demonstrations and the other
readings of the ring node draw, which fail the proof and the ``ring`` run.

Final-netlist simulations
-------------------------

``tests/netlist.mk`` runs these on the routed netlists with the kit's cell
models and the project's memory models:

* scan shift through every chain, with chain lengths and inversions traced
  from the netlist, which the bench also measures from the shifted data;
* the MBIST run through the TAP in the steps of the test procedure, clean
  with polling and with a stuck bit planted in one memory and a fixed wait,
  checking every read-back value and the whole status word, which must name
  the memory and its first failing address, and both ready outputs low at
  every ``clk`` edge while MBIST is selected with a sample and a list
  offered;
* the TAP's IDCODE (0x2EA07001 from revision B), BYPASS and IR capture
  after TRST with TCK stopped, and the length of the instruction register
  and of the data register under each of the 16 codes;
* a four-state simulation in which no control output is unknown after
  reset;
* the same with the TAP never reset, ``jtag_tck`` stopped and its MBIST
  select and start flip-flops loaded with 1 (found by their RTL names), in
  which MBIST select and the memory enables stay 0 after ``rst_n``. It
  failed on the routed top built before the fix (select 1 in 711 of 716
  cycles) and passes on the routed top of run eq_top 13.

For revision B the TAP bench expects the new IDCODE, and the MBIST bench
opens both ports before it selects MBIST. ``CONTROL`` now resets to 0x00,
which would hold both ready outputs low whatever the MBIST gating did, so
the bench writes ``ENABLE`` = 1 over the ring after reset and requires the
sample port open within 144 ``clk`` cycles of the write, two transfer times,
because the write can wait behind the resend after the ring reset. With
nothing offered the sample port holds the slot of sample 0 and the path port
stays closed, so the path port must take an empty one-beat list within 16
cycles. The sample port must still be open when ``MBIST_CONTROL`` is loaded.
From the update of ``SELECT`` until ``MBIST_CONTROL`` is loaded again for
the release, a sample and a list are offered, because a list is taken ahead
of sample 0 only while it is offered. The x-check benches depend on neither
change.

On the revision B RTL view (``eq_top_VIEW=rtl``) the sample port opened 18
cycles after the write and the path port took the list 1 cycle after the
offer, and both MBIST runs passed. A copy of that RTL without the MBIST
term in the core's accept enable fails three checks: the sample port is
open after ``START`` is updated, both ports are open at the status read, and
a port is open at 11,840 ``clk`` edges while MBIST is selected. The bench
before this change passed on the same copy. On the routed netlists of
revision B (run eq_top 25), and again on those of release 1.3 with the
memories' clock gates (run eq_top 33), the TAP bench read IDCODE
0x2EA07001, the MBIST bench found the sample port open 18 cycles after the
write and passed both runs, and the x-check benches passed. In release 1.3
the clean run took the same 12,640 ``clk`` cycles, so the gates pass every
cycle that MBIST uses (``runs/netlist_simulations.txt``).

``make mbist-address-mutant`` answers the top draw's ``address_delay[6]``
survivor with the same MBIST bench. It plants the stuck bit at address 37,
whose bit 6 is 0, and runs the bench with a fixed wait on the top's RTL
around the routed partition netlist, once on ``rtl/`` and once on a copy in
which bit 6 of the first stage reads 1. It fails unless the design reports
memory 6 alone at address 37 and the mutant's run fails with address 101.
The routed top cannot take the mutant, which is a change of its RTL.
``MBIST_MUTANT_VIEW=rtl`` runs the partitions' RTL, as the ``ci-probes`` step
of CI does, and the sign-off's project checks run the target after
``mbist-eq_top``. With the partition rebuilt from this RTL (its final DEF
has the base checksum) the design reported address 37 and the mutant 101,
and the RTL view gave the same. With the fault at address 90 both reported
90, and with the bit held at 0 instead of 1 the target failed, since both
copies then report 37 (run record *MBIST address mutant*).

``make chain-description`` runs both scan simulations and then traces the
chains again into the chain table of *Richterite-EQ production test*,
section Scan. It fails where a chain cannot be traced, or where its length or
polarity, or that of the partition chain inside it, differs from what the
simulations measured.

Equivalence
-----------

CI proves the placed partition's netlist, with its chains stitched and
``scan_en`` held at 0, equal to the RTL. The sign-off command proves each
level's final netlist equal to its synthesized netlist and matches it with
the RTL.

At the partition that match is not a full proof. The rtl check proves every
output, clock, reset and memory input, and 7,387 of the 8,088 registers'
next states. The other 701 register bits rest on its 64 random runs of
20,000 cycles, which find no difference. They are the upper bits of every
product of data words (the lanes' half products, both scalers' partial
products, the reciprocal square root's interpolation and the squares in the
Cholesky engine and the frame scales), 77 bits of the lanes' accumulators
and bit 32 of the frame energy. Every such register keeps its RTL name
through synthesis and layout. The proof stops because synthesis builds
products and add-or-subtract choices in a form that shares almost no
internal signals with the check's reference. A ``keep`` attribute on these
registers left 717 points open and added 774 cells, and a synthesis run
without its hardest-to-prove rewrites left 727, so neither was kept. CI's
proof, which reads the synthesis stages, covers these registers. These
figures come from the rtl check run alone at commit 62ce776, on a rebuild
whose synthesized netlist, final DEF and list of open points equal release
1.2's (eq_top 25), and from the trials beside it (run record *Partition rtl
check: points left to random cycles*). On release 1.3 (eq_top 33) the note
reads 702 of 24,683 points, led by the same ``u_cholesky.square_im_high``
bits.

Timing across levels
--------------------

``make flat-timing`` times both levels flat in the router's timer: the
top's final netlist linked with the partition's as a module, the top's
parasitics and each partition copy's at its instance path, joined at the
partitions' pins, and the top's constraints of each mode, with 5% derates
(10% on the memories) and propagated clocks, in one session for each mode
and corner. It fails on a missing input, a net whose parasitics come from
one level only, an unconstrained endpoint of no known class, or any negative
slack. Port budgets count from the mean clock arrival at the top's own
registers, which a flat netlist moves, so the flat run leaves port paths to
the top's sign-off and judges the paths between registers and memories. The
only unconstrained endpoints are the first flip-flop of each of the top's 20
chains, which only ``scan_in`` feeds. In both scan modes the tester drives
``rst_n`` straight into the partitions, whose constraints cut its hold, so
the flat run times that hold itself, against the mean ``clk`` arrival at the
top's own registers as the top's budget counts it. Only the removal at the
two stages of each partition's reset synchronizer is left out there, because
``scan_mode`` selects ``rst_n`` past them. The script finds those stages
itself, as the registers from which every path ends at another such stage,
and fails if none remain to be judged. The results of every mode and corner,
and the cause of the hold miss that an earlier timer showed, are in the run
record on flat timing.

``make targets`` measures the specification's layout targets that the
sign-off leaves out, from both levels' final layouts: SLVT share, hold-buffer
area (the repair step's ``holdN`` instances), utilization, channel width,
aspect and the balance of the 20 chains. It also measures release 1.5's
targets: the clock pins' load and edge, the top's skew, the stream port
registers and the reorder memories against their registers from ``make
clock-insertion``, the top's worst setup at SS from its sign-off reports,
the hold repair's cells and area against half of release 1.4's, the hold
cells after ``m_axis_sym_tready``, and flat setup against the partition's.
A missed target that ``flow/common/open_targets.txt`` names, with its
reason, is reported as open instead of missed; a row there that names no
missed target fails the report, and a target whose input is missing is
never open. The report was seen failing on a row that names no target and
on a row without a reason.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect
   * - the simulator exits with 0 after ``BENCH FAIL``
     - every make target and the sign-off judge the ``BENCH PASS`` line, so
       a script that reads only the exit code would miss a failure
   * - the bound that keeps band entries below half of full scale before
       their row is complete is argued, not proved
     - release 1.0's top draw kept the ``eq_gram`` ``back_final`` survivor
       on that argument
   * - the top's ``eq_cholesky`` ``lane_valid`` survivor is proved in
       part: row 255 and the scaler's first phases in row 0 are argued
     - its equivalence in row 255 needs zero band entries beyond column
       255, which no proof covers. If such an entry were nonzero, the
       mutant could change the band word of row 255 and the saturation
       flag, and the draw would not see it
   * - the stages' stamps hold absolute paths of the router's settings
     - make run from another checkout redoes the top from its floorplan,
       which gives the same layout but costs the time
   * - the final GDS holds dates
     - a rebuilt GDS never equals an earlier one byte for byte; the DEF and
       netlists do
   * - the operands that the lanes read three cycles after the issue are
       shown free of intervening writes by the schedule (specification,
       Lane timing), not by a proof
     - a schedule change that lets a write land in those cycles would be
       found only by the bench's symbols
   * - the partition's earliest input arrival of -41 ps is set from the
       boundary table of a release's top, and the top's tree and paths move
       it from build to build
     - a later top whose shortest path into a partition is much shorter
       would need a new budget; ``make boundary-hold`` reads it on every
       build
   * - the top's trunk stands at fixed points on fixed layers, but the load
       below each tap and each memory gate's place after legalization still
       follow the placement: between trial t6 and trial t7, taps moved up to
       5.0 ps and the memories up to 3.9 ps at SS
       (``runs/clock_trials_1_5.rst``)
     - the top's skew, the stream registers and the memories kept their
       targets in both builds, but a balancing buffer may flip between
       builds where a tap stands near the 8 ps margin
   * - the sign-off's rtl check leaves 702 register bits of the
       partition's products and accumulators to 64 random runs of 20,000
       cycles
     - a fault in those bits that the random runs miss would pass that
       check. CI's equivalence proof of the placed netlist covers them, and
       the sign-off's equiv check proves the final netlist equal to the
       synthesized one, but the sign-off's own comparison with the RTL has
       no proof for them
   * - the end of a stopped path list runs in one case only
       (the ``list_tlast_lost`` sequence: three beats received, the bank of
       sample 0 free, no fill before it)
     - the closing beats for other beat counts, the end with no free bank
       and the end just after a fill are reached by no run; the stream-port
       checker does not judge the last of these, whose count it cannot see
   * - ``scan_en`` is timed at each level, not flat
     - ``make scan-enable-timing`` reads the top with the partitions as
       their views, whose ``scan_en`` arcs carry the partition's tree; flat
       timing leaves input ports to the levels
