eq_top 21: release 1.1's first sign-off
=======================================

``make signoff`` from an empty ``build/`` at commit 7f73777 (THREADS=4),
which holds the recovered RTL, the spare cells, the hold margins at their
causes and the partition's new outline (eq_partition 4).

Outline
-------

The recovered partition synthesizes to 8,088 flip-flops and 42,837 cells,
6,230 um2 of cells beside 3,511 um2 of memories. Release 1.0's partition
grew 27% from synthesis to routing, about 6 points of it in hold buffers, so
about 23% was taken, which gives about 11,150 um2 routed and a die of
20,600 um2 at 54%. On the site and row grid at 1.5:1 that is 2,180 sites by
654 rows (117.72 x 176.58 um, 20,787 um2). A trial at this outline with
release 1.0's hold margin routed at 53.6%; with the new margins the
partition routed with +33.9 ps of setup and +6.0 ps of hold, and the top
followed from the channel widths as before (257.26 x 365.58 um).

Result
------

The partition passed its whole sign-off. The top failed one check::

  FAIL  ir  power.sources: ['M9', 24.75, 365.87] lies on no wire of VDD

The committed bump file still held release 1.0's feed points, several of them
above the new die's top edge at 365.58 um. The file is written by
``make bumps-eq_top`` from the floorplan, but was copied by hand. The
generator now writes the whole file, ``check-bumps-eq_top`` compares the
committed copy with it and runs first among the sign-off's checks, and the
renewed bumps gave 1.58% on VDD and 1.27% on VSS on this run's layouts
(``signoff run --only power,ir``). Every other check of both levels and every
project check passed, so the layouts of eq_top 22 are the same.

Not run: ``--release`` on these layouts, since the top was not signed off.
