Global-route overflow of the top, third attempt
===============================================

The base top of release 1.2 (run eq_top 25) ends its global route with 3
cells one track over the router's adjusted capacity: 2 on M4 in the central
channel at x = 167.01 um (y = 177.84 and 181.26 um) and 1 on M3 in the east
strip at (237.69, 242.82) um. Its global route was repeated here from the
saved clock-tree database and gave the same database and reports, byte for
byte. Every figure below comes from this build, on release 1.2's partition
views and revision 1 of the RTL, with ``THREADS=4``.

The router's grid and its use were read layer by layer from the saved
database with ``make congestion-map-eq_top X=167.3 Y0=177.3 Y1=188.5``
(``flow/eq_top/congestion_map.tcl``), and the nets through each cell from
the stage's route guides.

Cause
-----

The two channel cells lie on the horizontal edge between router column 293
(x = 167.01 to 167.58 um) and column 294, which holds the top grid's M5
strap pair (167.64 to 167.95 um) beside its M7 strap at x = 167.4 um. The M5
straps reach the M2 rails through a via stack at every rail, and the stacks
take M3 and M4 in that column. Over the channel's 20 rows every M5 strap
column east of the crossing uses 25 to 40 M4 tracks more than its
neighbours, and column 294 keeps 0 to 6 free M3 tracks and 1 free M5 track
in each row, so a cell placed under the straps reaches its nets only
sideways, in its own row, through the edges beside them. Column 293 is also
where the block of 109 input pins of each east partition begins (x = 166.4
to 176.8 um, the same in both rows), and the channel's east-west cut is
largest there: 337 nets span x = 167.3 um by their bounding box, against 259
at x = 180 um.

.. list-table:: Use over capacity at x = 167.01 um, base
   :header-rows: 1

   * - Cell (row, y)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 312, 177.84 um
     - 15/15
     - 7/16
     - 13/12
     - 8/11
     - 9/9
     - 3/9
   * - 318, 181.26 um
     - 15/15
     - 12/16
     - 13/12
     - 7/11
     - 9/9
     - 9/9
   * - column, 20 rows
     - 282/296
     - 177/320
     - 239/238
     - 141/222
     - 176/178
     - 162/180
   * - rows full in the column
     - 14
     - 0
     - 19
     - 0
     - 18
     - 17 (the M7 strap)

In 14 of the 16 rows from the south halo to row 326, column 293 has no free
track on any horizontal layer. Of the 348 nets with a horizontal guide
through the column, 312 span it and 36 end in it, and none is a detour. They
are 67 symbol nets from the west partitions to the reorder buffer, 27 sample
nets to all four partitions, 32 status nets from the east partitions to
``u_status``, 20 path-list outputs of the broadcast's east copies, 13
scan-only hops, 12 clock nets, and the logic of the broadcast, MBIST
controller, TAP and ring node. The M4 wires of row 312 include three symbol
trunks, two sample nets, the south-east partition's ``scan_en`` and two scan
hops, and those of row 318 a ``jtag_tck`` leaf, the ring node's ``scan_en``,
a path-list input of the east copies and local logic.

Routing settings cannot clear the column. Rerouted from the saved base
database, without timing and with 100 rounds, the route ended with 1 cell
over in the column. With the 12 scan-only nets that cross it removed, 1 cell
stayed, and with 32 nets removed (those and the path-list outputs) 1 cell
stayed in row 315, while the column's north rows had free tracks. A 10% cut
of M2, M4 and M6 in the south half of columns 292 to 295 left 33 cells over.
Keeping cells off column 294, legalizing and rerouting left none in the
channel.

Change
------

``flow/eq_top/strap_keepout.tcl`` runs after global placement and before the
spare cells (``global_place.tcl``). It finds the router columns under the
top grid's M5 straps in the channel over the east column's input pins (x =
120.7 to 176.8 um, clock pins apart) and puts a placement blockage over
each, from the south halo to the north halo. Taps and the cells that the
south ports meet stand where they are, and the blockages leave their sites
out. Thirteen blockages cover 10 strap pairs and about 70 um2 of the
channel's rows. ``flow/eq_top/fill.tcl`` removes them before fill, so that
fill and decaps take those sites as well. The outline, macros, partitions'
pins, the grid and every pin script are unchanged. Eq_top 11 and eq_top 14
to 18 changed the placement density, padding, routability target, port
cells, the die and a region for the ring; none of them kept cells away from
the straps.

::

  straps: cells kept off x = 167.58 to 168.15 um, y = 178.20 to 187.92 um
  straps: cells kept off x = 172.96 to 173.85 um, y = 178.20 to 187.92 um

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (eq_top 25)
     - With the keep-outs
   * - cells over capacity after the first route, channel and east strip
     - 1 and 0
     - 0 and 1
   * - after the repair of the design, of timing and of power
     - 2 and 0, 2 and 2, 2 and 1
     - 0 and 1, 0 and 2, 0 and 0
   * - column 293, use over capacity on M2, M4 and M6 (rows full)
     - 282/296 (14), 239/238 (19), 176/178 (18)
     - 253/296 (6), 229/238 (14), 169/178 (14)
   * - setup at SS and FF after global route, flow constraints
     - +34.9 ps, +199.2 ps
     - +20.5 ps, +181.0 ps
   * - hold at SS and FF after global route
     - +29.0 ps, +8.5 ps
     - +21.6 ps, +8.8 ps
   * - top's cells, spare cells apart
     - 10,392, 1,552.3 um2
     - 10,542, 1,563.8 um2
   * - hold buffers
     - 826, 65.9 um2 (4.2%)
     - 910, 72.7 um2 (4.6%)
   * - utilization of the die after placement
     - 51.9%
     - 51.9%
   * - detailed route, violations at the end
     - 0
     - 0
   * - fill and decap cells
     - 22,386
     - 22,113
   * - south ports at another x (of 70)
     - not applicable
     - 36, 0.38 to 1.73 um
   * - run time of placement, tree, global route, and detailed route with
       fill (the base's from eq_top 25's logs)
     - 10.6 s, 8.1 s, 5.8 s, 5.1 s
     - 9.4 s, 8.3 s, 5.3 s, 4.5 s

No cell is over capacity on any layer at the end of the global route, in the
channel or elsewhere, and the channel has none after any step. The last
route wrote no congestion markers, so its report file still holds those of
the timing repair's route, and the picture after the change is drawn from an
empty report.

.. image:: overflow_third_attempt_before.png
   :width: 260

.. image:: overflow_third_attempt_after.png
   :width: 260

The pictures come from ``flow/eq_top/congestion_picture.py`` on each
``5_1_grt.def``. The keep-outs show as dark columns in the channel east of
the crossing.

The change costs setup. The worst setup path after global route is in both
layouts the one from ``u_core_reset.stage2`` to ``m_axis_sym_tvalid``, and
its data part is 274.6 ps against 271.6 ps, but its launch clock arrives
475.1 ps after the edge against 357.7 ps. The clock tree was built anew on
the changed placement, with the root buffer of ``clk`` at (133.4, 178.2) um
instead of (119.6, 178.2) um, a latency of 335 to 367 ps at the registers
against 310 to 325 ps, and a skew of 31.7 ps against 15.6 ps. An earlier
form of the same keep-out, three rows shorter at the south end and without
room kept for the port cells, gave setup +40.7 ps, hold +8.46 ps at FF and
19 um2 more cells than the base on its own tree, by the flow's report, and
left 2 cells in the east strip.

The same blockages were also put in before the global route instead, on the
base's placement and tree, with the port cells held while legalizing. The
tree, every port and the timing then stayed as the base has them, within 1.4
ps of setup and 3 um2 of cells, but cells moved out of the keep-outs crowded
their neighbours, and the route ended with 1 cell over in the channel at
(166.44, 178.98) um, none in the east strip. That form is not committed.

The south ports follow their cells to the middle of the cell's router
column, as ``south_align.tcl`` places them, and 36 of them stand at another
x than in the base, 20 of them by one column (0.576 um). Their edge, layer
and pin scripts are unchanged, and ``scan_in[10]`` and ``scan_out[9]``
changed places. The cells of ``scan_out[7]`` and ``scan_in[9]`` found no
free M7 track in their column, so those runs step to a neighbouring one, and
the detailed route is clean with them.

Not run
-------

The ECO stage, finish, views, the revision B patch and the sign-off were not
run on this layout, nor flat timing, IR, the sign-off's modes and corners,
the netlist simulations or the mutant draws. Timing is the flow's own at
global route. The trials on saved databases in the section on the cause ran
the router alone, outside the flow, and are not committed. The change alters the base top, so ``make check-base`` and the
revision B patch, which hold release 1.1's base, do not apply to a layout
built with it.

On the gated base
-----------------

The keep-outs are part of release 1.3's flow. In eq_top 30 the top's global
route ended with 1 cell one track over in the central channel, at
(163.6, 180.7) um, and in eq_top 31 to 33 with none there. Run eq_top 33
ends with 3 cells one track over in the east strip beside the memories, at
x = 238.8 to 240.5 um, each with free tracks, and detailed routing is clean
(``eq_top_26_to_31.rst``, ``eq_top_33.rst``). The ports stayed where release
1.2 has them, since every pin is now drawn from that release's LEF listing
and each south port's cell moves under its port.

