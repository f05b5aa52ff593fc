eq_top 14 to 16 and 18: ring_clk's tree and the central channel
================================================================

In scan shift the tester drives ``clk`` and ``ring_clk`` from one
waveform, and the ring's data and the chains pass from ``ring_clk`` into
``clk`` flip-flops. In eq_top 13 the top's ``clk`` tree inserted 466 ps at
SS against 224 ps for ``ring_clk``, so each ``clk`` register that captures
``ring_clk`` data needed about 240 ps of hold delay, and hold buffers took
10.4% of the top's cell area against the specification's 10%.

eq_top 14 adds a chain of ``BUFx2`` cells at ``ring_clk``'s root after the
tree is built. The tree-stage hook adds one cell at a time until the mean
``ring_clk`` arrival at the top's registers is within half a cell of
``clk``'s, averaged over SS and FF. The other modes treat the two clocks as
asynchronous, and the ring's port budgets count from the tree's mean
arrival, so they move with it. The top was rebuilt from its floorplan on
eq_top 13's partition views.

::

  clock: ring_clk delayed by 16 buffers, -9.0 ps short of clk at SS, 19.2 ps at FF
  top        hold-buffer area < 10% of cell area                8.4%                     pass

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 13
     - eq_top 14
   * - ``ring_clk`` mean arrival, SS / FF, routed
     - 224 ps at SS
     - 511.0 / 280.5 ps
   * - ``clk`` mean arrival at the top's registers, SS / FF, routed
     - 466 ps at SS
     - 464.6 / 278.1 ps
   * - hold buffers: tree, global route, ECO stages
     - 829, 1,160, 65
     - 856, 636, 285
   * - hold-buffer area, top
     - 10.4%
     - 8.4%
   * - ECO hold after repair, FF
     - 11.7 ps
     - 11.9 ps
   * - global-route overflow after repair
     - 4 cells
     - 11 cells (3 in the central channel at x = 156 um, 8 in the east strip)

The chain is cell delay alone, and it scales between corners more than
``clk``'s tree, whose long trunk wires do not. The placement estimates in
the tree stage also take ``clk``'s trunk about 75 ps slower at SS than
routing gives. The routed ``ring_clk`` therefore stands 46 ps after
``clk`` at SS and 2 ps after it at FF, and the ECO padded 221 more paths
from the status snapshot into the ring's snapshot registers at SS.

eq_top 18 took the balance from global-route parasitics instead: the hook
routed the placed tree globally and rerouted each new cell incrementally.
It chose 25 cells, which left ``ring_clk`` 36 ps after ``clk`` at SS and
33 ps before it at FF, because the chain scales with the corner more than
``clk``'s tree does. The tree stage's repair, which works from placement
estimates, then inserted 1,595 hold buffers against 856, and the ECO began
at -127 ps of hold at SS. Its global route ended with 2 cells over, both
in the central channel at x = 140 um beside the chain. The hook went back
to eq_top 14's placement estimates.

Global-route overflow
---------------------

Two attempts on the cells over capacity were taken to global route from
eq_top 14's flow. In eq_top 15 the placer aimed at 90% of the router's
adjusted capacity instead of 100% (``-routability_target_rc_metric 0.9``).
The routes ended with 5 cells over, and 6 after repair. In eq_top 16 the
ring node and ring registers (169 cells) were held in the 36 um of the
central channel west of the vertical channel, where the channel is nearly
empty, to clear the spot at x = 156 um where they stood. The route ended
with 849 cells over by 1,275 tracks, and the ring's root chain fell to 4
cells. Its congestion was not analysed further. Both went back to eq_top
14's flow.

::

  eq_top 15: [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
  eq_top 16: [INFO GRT-9010] 849 gcell edges exceed the adjusted capacity by 1275 tracks; all have free tracks.

With the five settings of eq_top 11, seven attempts have not cleared the
last cells over the router's adjusted capacity. Every such cell has free
tracks, and detailed routing is clean in every routed run, but the plan
asks for zero overflow in the central channel, so the item stays open.
eq_top 15 and 16 stopped at global route and were not timed.
