Hold trials of release 1.8
==========================

Run eq_top 39 (release 1.7) ended with 562 hold cells at the top, 2.21% of
its cell area: 468 from the repair after the clock tree, 66 at global route
and 28 in the timing ECO. 55 of them delayed the paths from
``m_axis_sym_tready``, one register each. Release 1.6 had 461 cells, 1.79%
and 5 after the port.

Cause
-----

The tree stage's database of eq_top 39 was written again just before its
repair, and the repair repeated on it at ``TOP_THREADS=4``. It placed 475
hold cells as the flow runs it and 118 with the repair's setting that
delays only the ends under the margin (``tools/README.rst``). The router's hold repair also pads
ends that already meet its margin, against coupling and variation that no
limit here asks for. A memory input shows it. Before the repair the tree
stage read ``u_reorder.g_write[0].u_sram.u_macro/wd_in[7]`` at +23.5 ps at
FF against the margin of 8 ps, and the repair still put an ``HB1xp67`` in
front of it. In the ECO the log read no hold violation and then padded 59
ends with 28 cells. In eq_top 39, 250 of the 562 cells delayed memory
inputs, and the sign-off's slack at 221 of those 244 inputs stayed
positive with their cells' delays taken off.

The paths from ``m_axis_sym_tready`` are a second cause. The port reaches
the enable of every symbol register, and these stand on ``tap10``'s tree,
which the tap balance leaves late at FF (169.2 ps against 155.6 to
157.5 ps for the channel's taps in the sign-off's figures of eq_top 39) and
on time at SS. The port's minimum delay counts from the mean, so at the tree
stage 33 of its register paths were a few ps under the margin, and the
repair delayed each one apart. On the same repeated stage one delay after
the port's input buffer left the repair 2 more cells on those paths with a
``BUFx2`` and 6 with an ``HB1xp67``, against 33 without it. Setup from the
port stayed above +40 ps in the router's view.

Trials
------

Each trial ran the top's flow on the partition hand-off of eq_top 39 at
``TOP_THREADS=4``, and then ``signoff run signoff/eq_top.toml --only
timing`` on its layout. Slacks are the sign-off's worst at SS in each mode,
and hold its worst at FF. Cells are the hold cells of the final DEF, with
the port delay counted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Hold cells
     - func and MBIST
     - scan capture
     - hold FF
   * - m
     - release 1.7's flow, every hold repair of the top without padding
     - 121
     - +31.0 ps
     - +27.3 ps
     - -0.8 ps
   * - m2
     - m with one ``BUFx2`` after ``m_axis_sym_tready``'s input buffer
     - 82
     - +35.4 ps
     - +30.7 ps
     - +0.6 ps
   * - m3
     - m2 with the router keeping every input's buffer from the floorplan
       on, and 10 ps more hold in the ECO at the memories' inputs
     - 91
     - +36.0 ps
     - +18.1 ps
     - -2.4 ps
   * - m4
     - m2 with a buffer for each unbuffered input ahead of the tree
       stage's repair, and an ECO hold margin of 10 ps
     - 153
     - +33.6 ps
     - +23.8 ps
     - +7.3 ps
   * - m5
     - m2 with that buffer put back in the ECO, and an ECO hold margin of
       10 ps
     - 158
     - +36.8 ps
     - +30.8 ps
     - +4.8 ps

What the layouts showed:

* m: the sign-off read ``u_reorder.port_addr[19]`` to
  ``u_reorder.g_write[2].u_sram.u_macro/addr_in[3]`` 0.8 ps short, where
  the ECO's extraction read +8.7 ps. Over the 296 inputs of the reorder
  memories, the sign-off's extraction read hold 1.8 ps worse on average
  than the router's and up to 9.7 ps worse, all of the worst at memory 2.
  The electrical check failed on ``s_axis_path_tvalid``, whose net reached
  an ``OR3x2`` and two inverters with no buffer. Placement's repair had
  rebuffered it so in eq_top 39 as well, where a later setup repair had
  put a buffer in front of them.
* m2: the port's delay took its paths from 33 cells to 3 and the whole
  count to 82. Hold held by 0.6 ps at the same memory pin.
* m3: keeping every input's buffer changed the placement, and scan capture
  fell to +18.1 ps on the paths from ``rst_n`` into ``u_core_reset``. A register path,
  ``u_reorder.sym_data_q[19]`` to ``u_reorder.fifo_data[43]``, missed hold by
  2.4 ps, where the ECO had kept 3.3 ps in its own extraction.
* m4: with the buffer for ``s_axis_path_tvalid`` ahead of the tree stage's
  repair, scan capture ended at +23.8 ps from ``rst_n`` into
  ``u_partition0``, through a ``BUFx3`` of 65 ps that the repairs had left on
  ``rst_n``'s run up the channel.
* m5: the tree and routing of m2, with the input's buffer and the wider
  hold margin in the ECO alone, met every timing check. The ECO added 76
  hold cells, and its extraction read +9.9 ps of hold at FF after the
  repair. The top's hold cells came to 11.0 um2, 0.69% of its cell area,
  with 3 after ``m_axis_sym_tready``.

m5's settings went into commits 7106364 and f15435c. Run eq_top 40 built
them from an empty build (``eq_top_40.rst``).
