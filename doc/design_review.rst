Richterite-EQ design review
===========================

Before design work the plan was read against the requirements by reviewers
who had no part in it. They worked concrete cases through it and reported
only faults that they could show. A second review of the specification, the
interface and the arithmetic, as first written, followed the same rules; its
faults are numbered from 13. A review of the floorplan revision, which
reads the top's utilization over its whole die and sizes each channel from
its own demand, followed after the first full layout; its faults are
numbered from 30. The table keeps each fault with its
failing case, its severity, the fix now in the specification, and the test
or run that covers it. The status column says whether that test or run has
passed on the current design, as recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 22 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - One path at delay 0, gain 0.7, ``s2`` = 0.02: the pivot's reciprocal
       square root is 1.40, which saturates to 1.0 in Q1.15, so every symbol
       is 5.8 dB low.
     - serious
     - The diagonal slot holds the reciprocal square root as a 16-bit
       mantissa and a shift count, covering 1 to 1/sqrt(pivot floor). The
       pivot itself is not stored.
     - model accuracy check against double-precision LMMSE over gains and
       ``s2`` down to the pivot floor; testbench run ``channels``
     - passed
   * - 2
     - Three paths at delay 0, gain 0.45 each, nearly in phase: the tap
       (1.25) and the Gram diagonal (1.83) saturate. Eight paths at delays 0
       to 7, gain 0.354: ``z`` reaches 2.8 and saturates.
     - serious
     - Gains are prescaled by the largest per-delay sum of magnitudes, the
       band scale follows the sum of magnitudes, and ``z`` has its own scale,
       undone on the output.
     - model accuracy check and testbench run ``channels`` with eight paths
       at one delay, eight at delays 0 to 7, and in-phase full-scale gains
     - passed
   * - 3
     - The kit's memory models OR each write into the old word and start
       unknown: March C- writes 0 over X and reads X, so all 20 memories
       fail at address 0, and the in-place ``y`` to ``z`` keeps stale ones.
     - moderate
     - The project's own model of each macro (a write replaces, read data
       holds) is used in every simulation and named to sign-off.
     - MBIST simulation on the final netlist, clean and with a planted
       fault; testbench run ``tap``
     - passed
   * - 4
     - The lockup latch after the ``ring_clk`` flip-flops was on the ``clk``
       tree. With 55 to 150 ps of skew between the trees against about 40 ps
       of clock-to-output, a bit is skipped in shift at the fast corner.
     - moderate
     - ``ring_clk`` flip-flops head a top segment, followed by a latch on
       ``ring_clk``. ``clk`` and ``ring_clk`` are one waveform in scan shift,
       so the hop is timed.
     - scan-shift hold at the fast corner in sign-off; shift simulation
       through every chain on the final netlist
     - passed
   * - 5
     - Status counters crossed to ``ring_clk`` bit by bit: a counter stepping
       from 0x0FF to 0x100 while sampled reads 0x1FF or 0x000, and a
       one-cycle event is missed seven times in eight.
     - moderate
     - Status returns as a snapshot through the request and acknowledge
       handshake, and the counters stay on ``clk``.
     - crossings check with the handshake as a qualified scheme; testbench
       runs ``ring`` and ``lists`` read counters during traffic
     - passed
   * - 6
     - At the air rate the last symbols of successive frames come 26,667
       cycles apart, over the 25,600 limit, though the design meets it.
     - minor
     - The sustained workload offers input in every cycle, holds ``tready``
       high and runs four frames.
     - testbench run ``workload`` prints ``frame_cycles``; the goal
       ``bench_frame_cycles``
     - passed
   * - 7
     - TDO from the falling edge cannot meet the 50% budget: launched at
       20 ns with 20 ns used outside and 1.2 ns of uncertainty, the slack is
       about -1.3 ns before any wire.
     - serious
     - ``jtag_tdo`` and ``jtag_tdo_en`` leave rising-edge registers, and the
       integration notes give the chip's falling-edge TDO stage.
     - sign-off slack on ``jtag_tdo`` in every mode and corner; testbench
       run ``tap``
     - passed
   * - 8
     - With a synchronous TAP reset, ``jtag_trst_n`` does nothing while TCK
       is stopped: the TAP, its instruction and the MBIST control keep their
       power-up values, and MBIST select can take the memories in mission
       mode.
     - serious
     - TAP flip-flops are reset asynchronously by ``jtag_trst_n``. MBIST
       select and start enter ``clk`` through a synchronizer that ``rst_n``
       clears.
     - four-state simulation with TCK stopped; testbench run ``resets``
       with traffic after TRST alone
     - passed
   * - 9
     - The first outline of 230 x 300 um cannot reach 52% at the top: the
       top's content of about 4,550 um2 over 16,000 um2 of channels gives
       28%.
     - serious
     - The outline is derived from 52%: channels of about 6 to 8 um, an east
       region of about 20 um, aspect about 1.35. Shared sample and path buses
       keep the nets in the central channel to about 230.
     - the floorplan check's utilization and aspect report; global route
       with zero overflow
     - missed, see the open items
   * - 10
     - Path lists bound to frames by order alone: ``rst_n`` alone in
       mid-frame clears both list slots, the stream resumes with the next
       frame's list, and every later frame is solved with the wrong channel.
     - moderate
     - Each list binds to the frame whose sample 0 follows its ``tlast``,
       within a window that opens after sample 768 of the previous frame. A
       missing, replaced or malformed list is counted and affects one frame.
     - testbench runs ``lists`` and ``resets``
     - passed
   * - 11
     - The partition area was too small for its registers: about 5,200 scan
       flip-flops and 13 multipliers leave 0.05 um2 a cell for the rest.
     - moderate
     - The partition is sized from its synthesized area at 54% utilization.
     - first synthesis cell count and area; placed utilization
     - passed
   * - 12
     - The cycle count disagrees with the requirements' 51,200 lane-cycles,
       and the lane count was chosen by cells alone: at 51,200 lane-cycles,
       two lanes take 25,600 cycles plus fill, over the limit.
     - moderate
     - The lane count is chosen first among counts whose schedule meets
       25,600 cycles with 5% to spare, then by cells.
     - testbench run ``workload`` (``frame_cycles``)
     - passed
   * - 13
     - The band scale followed the sum of magnitudes over all delays, which
       overstates the diagonal up to 16 times for spread channels. Eight
       paths at delays 0 to 7 with gains (0.25, 0.25): 186 of 256 pivots
       clamp at 30 dB SNR and the Cholesky scaling saturates.
     - serious
     - The band scale follows ``E``, the noise plus the sum of squared
       per-delay amplitudes, with the diagonal held at or below a half.
     - model accuracy check, eight paths at delays 0 to 7 (-16 dB before,
       -34 dB after)
     - passed (model)
   * - 14
     - Weak channels were never scaled up: four paths scaled by 1/16 gave
       -3.4 dB of accuracy at 40 dB SNR.
     - serious
     - The tap scale ``sg`` may go down to -4, scaling the taps and the
       noise up by as much as 16.
     - model accuracy check, four paths scaled by 1, 1/4 and 1/16
     - passed (model)
   * - 15
     - The lane operation count, the table size, the number of terms in a
       Gram sum, a product bound and a cross-reference were wrong in the
       documents.
     - minor
     - Corrected.
     - none needed
     - done
   * - 16
     - A source that offers the next list as soon as one is taken fills a
       window with many lists, each replacing the last, so every frame is
       solved with a later frame's list.
     - serious
     - The interface states that each list is presented once, in its
       frame's window. The workload presents each frame's list when its
       window opens.
     - testbench runs ``workload`` and ``lists``
     - passed
   * - 17
     - A header with ``tlast`` and sample 0 could be accepted in one cycle,
       with two possible bindings; a list with a missing ``tlast`` had no
       end; the counts of a well-formed, malformed, well-formed sequence
       were not stated.
     - moderate
     - Sample 0 is not accepted with a path beat or in the two cycles after
       a path ``tlast``. A list ends at ``tlast`` or its ninth beat. Each
       list is counted once.
     - testbench run ``lists``
     - passed
   * - 18
     - After ``rst_n`` alone the core's copy of ``ENABLE`` returned to 1 while
       the ring still read 0; MBIST select survived ``rst_n``.
     - moderate
     - The core's copy resets to 0 and the ring re-sends ``CONTROL`` when the
       core leaves reset. While MBIST select is set, no traffic is accepted,
       and ``rst_n`` is required after it clears.
     - testbench run ``resets``
     - passed
   * - 19
     - Ring framing counted bytes from reset and never resynchronized: a
       ring reset in mid-packet shifted every later packet.
     - serious
     - Packet bytes are consecutive, and an idle cycle ends any packet.
     - testbench run ``ring``
     - passed
   * - 20
     - The transfer bound of 4 ``ring_clk`` plus 4 ``clk`` cycles cannot be
       met by a four-phase handshake through two-flop synchronizers.
     - serious
     - The bound is 8 plus 8 cycles.
     - testbench run ``ring``
     - passed
   * - 21
     - ``SNAPSHOT`` and ``CLEAR`` together cleared first and returned zeros.
     - minor
     - Together they snapshot and clear in one ``clk`` cycle.
     - testbench run ``ring``
     - passed
   * - 22
     - ``SELECT`` and ``START`` cross separately, so one Update-DR setting
       both can start nothing.
     - moderate
     - ``START`` must follow ``SELECT`` in a later Update-DR.
     - testbench run ``tap``
     - passed
   * - 23
     - Registered ``tready`` and ``tvalid`` stay high for one edge after
       ``rst_n`` falls, so a transfer completes in reset and is lost.
     - moderate
     - The handshake outputs are gated by the asynchronously asserted
       reset.
     - testbench run ``resets``
     - passed
   * - 24
     - TCK stopped and TRST never asserted: the TAP's MBIST select may
       power up at 1, and after ``rst_n`` the synchronizer hands every
       memory to the BIST.
     - serious
     - After ``rst_n`` the MBIST controller takes ``SELECT`` only once it
       has seen it at 0, and the select synchronizer resets to 1 so that
       the reset value is never taken for a 0. Everything stays on ``clk``,
       so no reset crosses into ``jtag_tck``.
     - bench run ``probe-tap-power-up`` (TAP never reset, select and start
       at 1, workload frames); netlist run ``xcheck-tap-eq_top`` (four-state,
       the same registers loaded with 1, TCK stopped)
     - passed on the RTL, and on the routed top of run eq_top 13
   * - 25
     - ``rst_n`` alone in mid-frame while the source carries on: the
       distributor counts from 0 again, so every later frame is split at the
       wrong sample until the source restarts a frame.
     - moderate
     - The distributor realigns on ``tlast``. An early ``tlast`` ends the
       frame, whose rest is filled with zeros; a sample 1,023 without
       ``tlast`` ends the frame, and samples are discarded up to the next
       ``tlast``. Both flag the frame, which is still solved and sent whole.
       After the reset at sample 400 one frame is flagged and the next is
       aligned.
     - testbench runs ``realign`` (``rst_n`` at samples 400 and 900) and
       ``framing`` (lost sample, short frame, late and missing ``tlast``)
     - passed
   * - 26
     - A lost list: a partition pairing lists with frames in order would
       solve every later frame with the next frame's list.
     - serious
     - Each partition copies its staging list when a subblock starts and
       takes "no list" when the window closed empty, so one frame is
       affected.
     - testbench run ``lists``
     - passed
   * - 27
     - A source that offers every list at once fills a window with lists.
     - moderate
     - As fault 16.
     - testbench runs ``workload`` and ``lists``
     - passed
   * - 28
     - One path of gain 0.99, ``s2`` = 0.05, ``y`` = 0.9: ``w`` saturates
       when ``z`` is not scaled with the band.
     - serious
     - The revised scales keep the solution at a quarter of the symbol
       scale (``sz = sb + 2`` for such a channel).
     - model accuracy check and testbench run ``headroom``, each with this
       channel and every sample at 0.9 and at 0.9 + 0.9j
     - passed: -59.8 dB against double precision for both samples, no
       clamp and no saturation flag in any stage; the RTL's symbols match
       the model bit for bit
   * - 29
     - Valid and ready registered at both ends of the partition boundary
       lose beats in flight when ready falls.
     - moderate
     - The partition's readies mean room for a whole subblock, the sender
       never looks at them within one, and the path port's ready falls only
       in reset.
     - testbench runs ``stalls`` and ``workload``
     - passed
   * - 30
     - With the ring node, TAP and MBIST controller at the south end of a
       5.5 um vertical channel, about 201 nets (4 x 17 ``bist_*``, 17 memory
       test nets, 4 x 18 ``cfg_*`` and ``stat_*``, 42 scan, ``clk``,
       ``rst_n``) cross a cut south of the central channel on about 251
       usable tracks, and a 6.48 um channel overflowed at the crossing. A
       cell in the channel cannot reach M7 over a partition.
     - serious
     - The south ports stand on M7 along the south edge and run north over
       the south row to the cells that they meet, placed in the central
       channel above them. The vertical channel is the two halos wide and
       carries only the three clocks. The south row stands 0.54 um above the
       edge so that the ports' runs can step to their tracks.
     - global route and sign-off slack and electrical on the south ports,
       run eq_top 10
     - open: slack and electrical passed, and the global route ends with
       four cells one track over the router's adjusted capacity, none short
       of free tracks
   * - 31
     - Bumps anchored at one corner at a 50 um pitch: at 279.5 um wide the
       second rail falls from six columns (48 bumps) to five (40), and the
       drop scales to about 2.18% against 1.9%.
     - serious
     - The bump array is anchored where both rails keep their columns, each
       column nearest a strap of its own rail. Static IR is run on each new
       outline before it is kept. Centring alone is not enough: it moved
       VDD off the east region's memories (2.74%).
     - sign-off ir in whole runs, eq_top 12 and eq_top 13
     - failed at 2.16% in eq_top 12 (a run of the ir check alone had left
       out the partitions' power); passed in eq_top 13 after the M8 and M9
       straps were widened (see that record)
   * - 32
     - An east region of 18.7 um leaves no strip for the memories' pins:
       16.72 um of memory and 1.08 um halos on both sides take 18.88 um, the
       139 pins on each memory's west edge reach only through the strip, and
       a 3.28 um strip already peaked at 95%.
     - moderate
     - The east region is held at 19.6 um.
     - global route of run eq_top 10, tightest cell 98% in the east strip
     - passed; as built the region is 19.56 um, since the partitions snap
       to a 0.048 um grid (19.53 um in run eq_top 7)
   * - 33
     - 287 nets cross the central channel east of the vertical channel, not
       230. At 11.88 um the worst spot was 98% at 1.78 times the mean, so
       10.5 um would peak near 111%.
     - serious
     - The central channel stays at 11.88 um. No narrower width was tried,
       since the 11.88 um route still has cells at their capacity.
     - global route and congestion picture of run eq_top 10
     - open: three of fault 30's four cells over capacity lie in this
       channel
   * - 34
     - The outline's example figures were off the grid and inconsistent:
       4 x 13,200 + 4,490 is 57,290 um2, not 57,270; 127.7 x 191.5 um is
       over 24,440 um2; rounding to row pairs put the example at
       110,180 um2; its aspect of 1.41 was called as near square as allowed.
     - minor
     - The specification derives the outline from the measured content and
       the widths of each channel, rounded to the row and site grid, and
       holds the aspect between 1.35 and 1.5 with utilization binding. The
       targets report measures the die's utilization, channels and aspect
       on the final layout.
     - targets report on the layouts of runs eq_top 10 and eq_top 13
     - passed (52.8% of the die in eq_top 13, 109,223 um2, aspect 1.427)
