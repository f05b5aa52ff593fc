eq_top 6: first whole sign-off of the top
=========================================

The top was laid out again around the resized partitions, with the channels
held under 12 um (11.80 to 11.83 um measured), and taken through a whole
sign-off run. Twenty-four checks passed, among them DRC, LVS, routing, the
grid, static drop (1.82% against 1.9%), gate-level simulation, coverage,
mutants and the levels check against the partition's passing run. Five
failed:

::

  fail setup/func/SS: -0.016866 ns, scan_in[10] to u_ring_node.ring_out_data[6]$_DFFE_PP_/SI
  fail slew/func/TT: 75.781 ps (at most 60), u_reorder.sym_data_q[5]$_DFF_P_/CLK; 25 of 2318 pins over
  fail macros: 20 of 804 macro inputs differ from the RTL: u_partition3/scan_in[0] ...
  fail unlisted/func: 1334 crossings with no [[crossing]] entry

The setup miss is a scan input port into a flip-flop's scan input in a mode
that holds ``scan_en`` at 0, so the bit is never captured; outside shift
``scan_in``'s setup is now excepted, with its hold kept, as ``scan_out``'s
already was. The slow clock edges were on a leaf that also carried a reorder
memory's clock pin; each memory now gets its own buffer beside its pin, as
in the partition. The scan flow rewires each partition's scan inputs to the
end of its top segment, which the equivalence checks compared with the RTL;
those pins are now held at 0 in the comparison, as ``scan_en`` is. The
crossings had no entries yet; they are now listed with their schemes.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - After the fixes
   * - slack, setup func SS
     - -16.9 ps
     - see run 7
   * - clocks, slew at TT
     - 75.8 ps
     - see run 7
   * - equiv and rtl
     - fail, 20 macro inputs
     - pass on the run 6 layout
   * - crossings
     - 1,334 unlisted
     - pass on the run 6 layout
