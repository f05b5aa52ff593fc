eq_top 11: placement and routing settings
=========================================

To clear the last cells over capacity in eq_top 10, five changes were
tried one at a time, each taken to global route: a placement density of
0.55 instead of 0.60, 100 congestion iterations of the global router
instead of 30, one site of padding on each side of every cell in global
placement, each south port's cell put above the logic that it serves (and
the port below it) instead of straight above the port, and the latter with
a die 0.054 um wider, so that the east region keeps 19.61 um after the
partitions snap. None cleared them, the figures move by a few cells either
way, and each change went back to eq_top 10's flow.

::

  density 0.55:   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
  100 iterations: [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  padding:        [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 0 edges short of tracks.
  above logic:    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
  and wider die:  [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow at the end of global routing
     - After repair
     - Tightest cell
   * - eq_top 10 as kept
     - 7 tracks
     - 4 tracks
     - 98%, east strip
   * - placement density 0.55
     - 5 tracks
     - 7 tracks
     - 97%, central channel at (182.4, 190.4) um
   * - 100 congestion iterations
     - 7 tracks
     - 4 tracks
     - 98%, east strip
   * - one site of padding
     - 10 tracks
     - 10 tracks
     - 99%, east strip
   * - port cells above their logic
     - 1 track
     - 11 tracks, 8 of them beside the memories
     - 100%, central channel at (156.2, 194.9) um
   * - the same, die 276.75 um wide
     - 8 tracks
     - 8 tracks
     - 99%, east strip

Die, channels, utilization and aspect are those of eq_top 10, but for the
last change (276.75 x 394.74 um, 109,244 um2). The picture
(``eq_top_11_congestion.png``) is of the density trial. These layouts
stopped at global route, so timing and IR were not run.
