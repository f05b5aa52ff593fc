eq_top 12: the first clean sign-off of the new outlines
=======================================================

``make signoff`` was run from an empty ``build/`` at commit 4f44279, with
both levels at their new outlines, the frame realignment and the MBIST
select fix in the RTL, the partition's views written from its layout
constraints and the top's ECO stage. The partition passed. The top failed
static IR on VDD, and the targets report found the top's hold buffers over
their share.

::

  SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           1 of 2 items passed, 448 s
          fail drop/VDD: 2.162 % (at most 1.9), 15.1 mV at u_partition3 (193.416, 95.763)
  SIGNOFF FAIL eq_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  top        hold-buffer area < 10% of cell area                11.5%                                                    FAIL

Everything else that the target runs passed: the chain description and
scan shift through all 20 chains (2,420 to 2,422 flip-flops), the MBIST run
clean and with a planted fault, the TAP, both four-state checks, the TAP
power-up check on the routed top, flat timing in all four modes at SS and
FF (worst hold +16.8 ps at FF) and the top's floorplan check.

IR drop
-------

Each partition draws its 27.3 mW at the point that the sign-off reports as
the instance's own, at its centre. The two eastern partitions' centres
(x = 193.4 um) lie midway between VDD bump columns, 25 um from each, and
read 2.09% and 2.16%. The western ones, 5 um from a column, read 1.71% and
1.76%, and the top's own cells 1.78% at most. The drop is set by how far the
current travels on the M8 and M9 straps, which were 1.6 um wide with a pair
every 25 um. They are now 2 um wide, the most the layers allow, with a pair
every 12.5 um, and the bumps were anchored again on the new straps. A run of
the power and ir checks on that grid read 1.20% on VDD and 1.20% on VSS.
The earlier figure of 1.67% (eq_top 10) came from a run of the ir check
alone, which counted only the top's own power.

Hold buffers
------------

The ECO repaired to the flow's full margin of 15 ps and padded many scan
inputs that stood fractions of a picosecond under it. Its margin is now
5 ps, which covers the largest gap (3.2 ps) found between the partition's
fast view and flat timing, and the flow's own margin went from 15 to 8 ps.
The tree and routing stages did not redo themselves when the flow's
settings changed, so their stamps now include them. On the same layout the
share fell to 10.4% only, so most of the buffers are needed rather than
margin. Of the 2,054 hold buffers, about half form chains in front of the
status snapshot registers (167 endpoints), the path broadcast (61) and the
sample distributor (34). In scan shift, ``clk`` and ``ring_clk`` are one
waveform, and the top's ``clk`` tree inserts 466 ps at SS against 224 ps
for ``ring_clk``, so each ``clk`` register that captures ``ring_clk`` data
needs about 240 ps of delay.

A trial after eq_top 13 cut the hold of those crossings into ``D`` pins in
the layout's constraints, since a shifting flip-flop takes its scan input.
The share fell to 5.0%, but sign-off's shift mode times the ``D`` pins of the
scan flip-flops too, because the cell's hold check on ``D`` does not depend
on its scan enable, and 104 endpoints missed hold by up to 153 ps at SS
(``u_ring_registers.transfer_config`` to ``u_core_control.command_step[0]``).
The trial was dropped. An exception for those pins in the shift mode would
need a proof that each such flip-flop's scan enable is held at 1; balancing
the two trees in the test modes would also remove most of the buffers.
Neither was done.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 12
     - Same floorplan, new grid and margins
   * - VDD drop, whole workload
     - 2.16%
     - 1.20% (power and ir checks only)
   * - hold-buffer area
     - 11.5%
     - 10.4%
   * - ECO, new or resized cells
     - 805
     - 143
   * - hold at FF after the ECO, views
     - +17.4 ps
     - +11.7 ps
   * - setup at SS after the ECO, layout constraints
     - +14.7 ps
     - +37.9 ps
