eq_top 11: placement and routing settings
=========================================

To clear the last cells over capacity in eq_top 10, three settings were
tried one at a time on the same floorplan, each taken to global route:
a placement density of 0.55 instead of 0.60, 100 congestion iterations of
the global router instead of 30, and one site of padding on each side of
every cell in global placement. None cleared them, and each went back to
its value in eq_top 10.

::

  density 0.55:   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
  100 iterations: [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  padding:        [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 0 edges short of tracks.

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

Die, channels, utilization and aspect are those of eq_top 10. The picture
(``eq_top_11_congestion.png``) is of the density trial. These layouts
stopped at global route, so timing and IR were not run.
