eq_top 25: release 1.2, revision B
===================================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
fe79cb2 rebuilt the base of both levels from revision 1 of the RTL, passed
the checksum check of both base DEFs, made the revision B patch on the routed
base top and gave SIGNOFF PASS at both levels in 45 minutes, 28 checks at the
partition and 30 at the top, goals and ``frozen`` included
(``eq_top_25_signoff.txt``, ``eq_top_25_partition_signoff.txt``). Every
project check passed in the same run. ``signoff run --release`` then passed
at both levels on the same layouts (``eq_top_25_release.txt``,
``eq_top_25_partition_release.txt``). The partition's layout is release
1.1's, recorded as eq_partition 4.

.. image:: eq_top_25_final.png
   :width: 320

The patch
---------

The patch stage took five spare cells at the top and changed 22 nets, all on
M1 to M3 (integration notes, section Revision B, generated from the final DEF):

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
   * - ``CONTROL.ENABLE`` next state without the reset term, inverted
     - ``spare9_aoi22x1_1``
   * - ``CONTROL.ENABLE`` next state, 0 in ring reset
     - ``spare18_nor2x1_5``
   * - low in Capture-DR with instruction bits 2 to 0 at 001
     - ``spare20_nand2x1_4``
   * - IDCODE bit 28 next state, 0 on a capture of IDCODE
     - ``spare11_ao22x1_8``
   * - IDCODE bit 29 next state, 1 on a capture of IDCODE
     - ``spare11_oai21x1_3``

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - V1
     - 24 vias
     - 22 vias
   * - M2
     - 193.09 um
     - 2.79 um
   * - V2
     - 172 vias
     - 17 vias
   * - M3
     - 82.03 um
     - 3.20 um

M1 changes only by the enclosures of the V1 vias. The pictures show the 22
changed nets alone over the cells, the whole top and the part of the central
channel that holds the change:

.. image:: eq_top_25_patch.png
   :width: 320

.. image:: eq_top_25_patch_detail.png
   :width: 600

The frozen check compared the final DEF with the base's
(``eq_top_25_frozen_equiv.txt``)::

  pass  base_layers    0 changes
  pass  placement      0 changes
  pass  clock_tree     0 changes
  pass  layer/V3       0 changes
  pass  layer/M4       0 changes
  ...
  figure cells_added = 0, cells_removed = 0, cells_resized = 0, cells_moved = 0, nets_rerouted = 22

and the equivalence check proved the patched netlist equal to revision B's
synthesized RTL::

  pass  outputs        47 of 47 outputs proved equal to the synthesised netlist
  pass  registers      2298 of 2298 registers' next states proved equal to the synthesised netlist

Changed paths
-------------

``make changed-paths`` timed the paths through the patch's five new nets in
every mode at SS and FF (``changed_paths.txt``). Their endpoints are
``u_ring_registers.control_enable`` on ``ring_clk`` and ``u_tap.dr_shift[28]``
and ``[29]`` on ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top, setup at SS
     - Top, hold at FF
     - Flat, setup at SS
     - Flat, hold at FF
   * - func, scan_capture, mbist
     - +908.3 ps
     - +54.6 ps
     - +908.3 ps
     - +54.6 ps
   * - scan_shift
     - +4,021.6 ps
     - +54.6 ps
     - +8,993.1 ps
     - +54.6 ps

The worst setup is the 1.25 ns bound on MBIST status into IDCODE bit 28,
which the patch's AO22 lengthens. In scan shift the top's worst is the path
from the ``ring_rst_n`` port, which the tester drives there, into
``control_enable``, and flat timing leaves the ports' paths to the top. At
SS the hold of these paths is +138.0 ps.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 22 (release 1.1)
     - eq_top 25 (release 1.2)
   * - setup at SS, func
     - +33.9 ps partition, +72.1 ps top, +33.7 ps flat
     - +33.9 ps partition, +72.2 ps top, +33.7 ps flat
   * - hold at FF
     - +6.0 ps partition, +9.0 ps top, +6.0 ps flat
     - +6.0 ps partition, +9.0 ps top, +6.0 ps flat
   * - workload power
     - 25.7 mW partition, 119.5 mW top
     - 25.6 mW partition, 119.4 mW top
   * - static IR drop
     - 0.15% partition, 1.58% top
     - 0.15% partition, 1.58% top
   * - spare cells in use
     - none
     - 5 at the top

The other slacks moved by 0.01 ps at most, and the workload power by 0.1%,
because every run of the bench now waits for the ports to open after reset
(``eq_top_24.rst``). ``frame_cycles`` stays 14,859. The final-netlist TAP
bench read IDCODE 0x2EA07001, and the MBIST bench found the sample port open
18 cycles after ``ENABLE`` = 1 was written before it selected MBIST
(``netlist_simulations.txt``).
