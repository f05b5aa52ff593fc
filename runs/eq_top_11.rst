eq_top 11: lower placement density
==================================

To clear the last cells over capacity in eq_top 10, the top was placed again
at a density of 0.55 instead of 0.60, all else the same. Global routing ended
with 5 cells one track over, against 7, but repair left 7 against 4, and the
tightest spot moved into the central channel at (182.4, 190.4) um
(``eq_top_11_congestion.png``).

::

  [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
  [INFO GRT-9011] Tightest area (182.4, 190.4) (184.7, 192.7) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 10
     - eq_top 11
   * - placement density
     - 0.60
     - 0.55
   * - overflow at the end of global routing
     - 7 tracks
     - 5 tracks
   * - overflow after repair
     - 4 tracks
     - 7 tracks

Die, channels, utilization and aspect are those of eq_top 10. The layout
stopped at global route, so timing and IR were not run, and the density
went back to 0.60.
