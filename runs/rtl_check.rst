Partition rtl check: points left to random cycles
=================================================

Since release 1.0 the sign-off's rtl check of the partition has passed with
a note that it is not a full proof, on 635 points in release 1.0 and on 701
since release 1.1. In release 1.2 (eq_top 25) it reads::

  PASS  rtl          7 of 7 items passed, 851 s
        note: not a full proof: 701 of 24685 compare points rest on 20000 random cycles (u_cholesky.square_im_high[10], u_cholesky.square_im_high[11], u_cholesky.square_im_high[12] and 698 more)

The check was run alone on a rebuild of the partition at commit 62ce776,
with nothing changed: synthesis, then the layout flow through
``finish-eq_partition`` at 4 threads, then
``signoff run signoff/eq_partition.toml --only rtl --out build/so-rtl``. The
synthesized netlist and the final DEF came out identical to release 1.2's
(the DEF's checksum is the one in ``flow/common/base_layouts.sha256``), and
the check gave the same note and a ``points.txt`` identical to eq_top 25's,
with 7,387 of 8,088 registers' next states proved, every output, clock,
reset and macro input proved, and no difference in the 64 random runs.

The undecided points
--------------------

All 701 points are register bits whose next state is not proved. Grouped by
register:

.. list-table::
   :header-rows: 1

   * - Instance
     - Registers and undecided bits
     - Bits
   * - ``u_cholesky``
     - ``square_re_high[23:4]``, ``square_im_high[23:4]``,
       ``square_re_low[23:9]``, ``square_im_low[23:8]``
     - 71
   * - ``u_cholesky.u_rsqrt``
     - ``partial_high[14:4]``, ``partial_low[14:5]``
     - 21
   * - ``u_cholesky.u_scale``
     - ``high_re[23:4]``, ``high_im[23:4]``, ``low_re[24:4]``,
       ``low_im[24:4]``
     - 82
   * - ``u_substitution.u_scale``
     - the same as in ``u_cholesky.u_scale``
     - 82
   * - ``u_frame_scales``
     - ``square_high[18:4]``, ``square_low[22:7]``, ``energy[32]``
     - 32
   * - ``u_lane_bank.g_lane[0].u_lane``
     - ``rr_low``, ``ii_low``, ``ri_low``, ``ir_low``, ``rr_high``,
       ``ii_high``, ``ri_high``, ``ir_high``, each ``[24:4]``; 27 bits of
       ``out_acc`` between 8 and 78
     - 195
   * - ``u_lane_bank.g_lane[1].u_lane``
     - the same eight products; 50 bits of ``out_acc`` between 3 and 76
     - 218

Every one of these registers stores a product, with the exception of the
lanes' accumulators and ``energy``. The accumulators store ``in_acc`` plus or
minus the product, chosen by ``product_sub``. ``energy`` adds two squares to
itself. These are all the products of data words in the partition. The
small products of indexes, such as the tap generator's phase step and the
Gram builder's entry index, are proved. In each product the low bits are
proved and the bits above them are not.

Cause
-----

No register was lost, renamed, merged or retimed. The synthesis register
record (``build/eq_partition/synth/registers.txt``) lists all 8,088
registers as kept under their RTL names, each with its own flip-flop, and
the check pairs every one of them with the RTL (8,088 of 8,088 clocks and
resets proved). Synthesis removes 26 register bits that nothing reads, among
them ``low_re[3:0]`` and ``low_im[3:0]`` of both scalers, which the check
lists as only in the RTL. They are not among the 701.

The points stay open because of the arithmetic between the registers.
Synthesis builds a product as rows or radix-4 digits summed in one adder
tree, and an add-or-subtract choice with one shared carry network. The
check's reference keeps the RTL's form, an array product, and an adder and
a subtracter behind a multiplexer. The two forms share almost no internal
signals, so each upper bit has to be proved whole, and the proof gives up
within the effort that the check allows a point. Which bits of ``out_acc`` stay open changes from
one build to the next, as the trials below show.

Trials
------

Two changes were tried, each synthesized and laid out in its own build
folder and checked with a copy of the sign-off configuration that pointed
at that folder (for the first trial also at the changed RTL). Both ran
beside the unchanged run.

1. A ``keep`` attribute on every register in the table, in copies of
   ``eq_cholesky.sv``, ``eq_rsqrt.sv``, ``eq_scale.sv``, ``eq_lane.sv`` and
   ``eq_frame_scales.sv`` (22 declarations).
2. Synthesis with the rewrites that are hardest to prove left out
   (``tools/README.rst``), with the RTL unchanged.

.. list-table::
   :header-rows: 1

   * - Build
     - Standard cells
     - Flip-flops
     - Standard-cell area
     - Undecided points
   * - unchanged (62ce776)
     - 42,837
     - 8,088
     - 6,301.2 um2
     - 701 of 24,685
   * - ``keep`` on the registers
     - 43,611 (+774)
     - 8,113 (+25)
     - 6,323.0 um2 (+0.3%)
     - 717 of 24,670
   * - hardest rewrites left out
     - 42,466 (-371)
     - 8,088
     - 6,257.7 um2 (-0.7%)
     - 727 of 24,685

Cells, flip-flops and area are from the synthesis report (``cells.rpt``,
the four memories apart). The ``keep`` attribute kept 25 bits that nothing
reads, and the layout flow removed these and five more: the final netlist
checked holds 8,083 registers. Neither trial changed the set of open
registers. Only the number of open bits within the products and
accumulators moved. Neither is kept. Any change to the partition's netlist
would also move its final DEF off release 1.1's base, which ``make
check-base`` requires for revision B.

What covers the open points
---------------------------

The equivalence proof of CI reads the synthesis stages and proves outputs
and memory pins rather than registers one by one. On the same rebuild,
``make equivalence-eq_partition`` proved the placed netlist equal to the RTL
in 21 s. The same job on a netlist written from the final database, scan
outputs removed and ``scan_en`` held at 0, was run by hand and also passed,
in 19 s. The sign-off's equiv check proved every register of the final
netlist equal to the synthesized one in eq_top 25. The gap is therefore that the
sign-off's own comparison with the RTL rests on random cycles for these
bits, which is listed in *Richterite-EQ verification*, Known weaknesses.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Unchanged
     - ``keep``
     - Rewrites left out
   * - synthesis
     - 7.6 s
     - 7.8 s
     - 8.2 s
   * - layout through ``finish-eq_partition``
     - 2 min 18 s
     - 2 min 11 s
     - 2 min 21 s
   * - rtl check (its own figure)
     - 424 s
     - 423 s
     - 430 s

The three layouts overlapped in part, and the three checks ran side by
side, at 4 threads each. No other check was run on the trial builds, so their timing and
gate-level simulation are unknown.
