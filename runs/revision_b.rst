Revision B: the patch on the frozen base
=========================================

The patch was developed on the base top of eq_top 23 (``make signoff`` at
commit ebf6881), whose top was rebuilt from its floorplan in a second
checkout and gave the same final DEF, byte for byte. Each trial ran the
patch stage alone on the routed base (about 10 seconds) and compared every
net of the final DEF with the base's. The figures below are from those
comparisons and from ``signoff run --only`` on the patched top.

Finding the difference
----------------------

Synthesis of the top at revision 1 gave a netlist identical to release
1.1's, so the base is rebuilt from the current RTL. Three registers differ
between revision 1 and revision 2, and the patch maps each onto spare
cells, expressed by nets of the base:

.. list-table::
   :header-rows: 1

   * - Register
     - Base next state
     - Revision B next state
     - Spare cells
   * - ``u_ring_registers.control_enable``
     - AO221 whose C input is the ring reset
     - the AO221's other two terms, cleared in reset
     - AOI22 of the AO221's inputs, NOR2 with the reset
   * - ``u_tap.dr_shift[28]``
     - 1 when Capture-DR loads IDCODE (no term of its AO332 is active)
     - cleared in that case
     - NAND2 of the capture state and instruction bits 2 to 0, AO22 with
       instruction bit 3
   * - ``u_tap.dr_shift[29]``
     - 0 in that case (OA332)
     - set in that case
     - OAI21 of the same NAND2 and instruction bit 3 with the OA332's output

After the release run, ``make revision-b-difference`` was added to find
the difference by script: it compares revision B's synthesized top with the
base's, register by register, and requires the registers that differ to be
exactly those that the patch file changes. On the synthesized netlists of
eq_top 25 it found these three and no other (5,877 compare points, under a
second)::

  revision difference: u_ring_registers.control_enable differs, patched: yes
  revision difference: u_tap.dr_shift[28] differs, patched: yes
  revision difference: u_tap.dr_shift[29] differs, patched: yes
  revision difference: 3 registers differ, and the patch changes exactly those

With the entry of IDCODE bit 29 taken out of a copy of the patch file it
failed::

  revision difference: registers that differ without a patch entry: ['u_tap.dr_shift[29]']; patched without a difference: []

The capture term has no net of its own in the base, since synthesis folded
the constant into each bit. A search of the base netlist by simulation found
no net equal to it or its inverse, so it is rebuilt from the capture state
(``_03209_``) and the decode of instruction bits 2 to 0 (``_04093_``).

Routing trials
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - incremental route of the 16 changed nets, other nets free
     - only the changed nets differ, but the new wires use M2 to M6
   * - 2
     - every changed net held to M2 and M3
     - nets that only gained a pin were routed anew, losing their M4 to M6
       wire, and 8 untouched nets were moved
   * - 3
     - every other net held as special wiring of its own shapes
     - no untouched net differs; the new wires still reach M6
   * - 4
     - global route on M2 and M3
     - the CONTROL patch's AO22 sat 22 um from the reset driver, and that
       branch climbed to M6
   * - 5
     - CONTROL patch rebuilt from the AO221's local inputs
     - one new net took a 0.4 um jog on M4
   * - 6
     - only the nets routed anew held to M2 and M3
     - the capture net ``_03209_`` took a via from its M4 wire down to the
       nearest NAND2 (``spare10_nand2x1_3``, and ``_4`` beside it)
   * - 7
     - the NAND2 east of the TAP logic named in the patch
     - 22 nets changed, the change on M1, V1, M2, V2 and M3 alone

The detailed route's own top layer was tried as well: it routes every net
with wire above it anew, so the branch nets lost their upper wires, and it
was dropped. After trial 6 the stage got its own check, which fails when a
changed net gains or loses a shape outside M1 to M3. Run on the patch
without the named NAND2 it failed as it should::

  revision b: _03209_ changed outside M1 to M3: new {M4 184425 179856 186285 179880}
    {M4 186261 179856 186360 179880} {VIA34 186253 179851 186293 179885}, gone {M4 184425 179856 186360 179880}

Sign-off of the patched top
---------------------------

The first ``signoff run --only frozen,equiv,rtl,structure,routing`` listed
the layers of the change under ``[frozen] layers`` and failed on exactly
those five layers (``fail layer/M1: 18 changes`` and so on): the check
compares the layers it is given with the start. The configuration now lists
V3 to Pad, every layer that the change must leave alone. With that, on the
layout of trial 7:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 20 of 20 items; cells added, removed, resized and moved 0, nets
       rerouted 22
   * - equiv, against the synthesized revision B
     - PASS, 6 of 6
   * - rtl
     - PASS, 6 of 6
   * - structure, routing, slack, electrical
     - PASS; hold at FF +9.0 ps, as the base

The checksum check of the base was shown failing on a checksum file with
one digit changed (``6_final.def: FAILED``, exit 1).
