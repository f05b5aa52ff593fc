eq_top 19: clean sign-off of both levels, and the release runs
===============================================================

``make signoff THREADS=4 TOP_THREADS=4 RUN_NAME="eq_top 19"`` was run from an
empty ``build/`` at commit b61c17c. It has eq_top 14's delay at
``ring_clk``'s root, the ECO with the flow's barred cells and its slew and
capacitance check, the third frame of the headroom run, and the new hand-off
steps. It rebuilt both levels to GDS in about 5 minutes and finished in
39.5 minutes with every check passing. The partition came out exactly as in
eq_partition 3.

::

  eco: after  fast  hold      11.9 ps
  eco: 0 slew and 0 capacitance violations
  SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  views: 24 files in build/handoff
  top        hold-buffer area < 10% of cell area                9.3%                     pass
  all 12 targets met

The project's checks in the same run: the hand-off views and the sign-off's
SPEF of both corners, the chain description with the scan shift of both
levels, the four-state checks, MBIST clean and with a planted fault, the
TAP and its power-up check, flat timing in all four modes at SS and FF,
the clock arrival table, the targets report, the top's floorplan check and
the pin and power tables. Their lines are in ``netlist_simulations.txt``,
``flat_timing.txt`` and ``clock_insertion.txt``.

Afterwards ``signoff run --release`` was run on each level into
``build/signoff-release/``, one level at a time. Both passed, with the
record check against this run's figures and, at the top, the levels check
on the partition's run::

  SIGNOFF PASS eq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The summaries are in ``eq_top_19_release.txt`` and
``eq_top_19_partition_release.txt``. The open overflow row in
``signoff/pending`` is the project's own, which the sign-off does not judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 13
     - eq_top 19
   * - setup, func, SS
     - +47.7 ps
     - +63.9 ps
   * - hold, every mode, FF
     - +11.1 ps
     - +11.7 ps
   * - flat timing, worst setup / hold
     - +26.5 / +11.1 ps
     - +26.5 / +11.7 ps
   * - hold buffers: tree, global route, ECO stages
     - 829, 1,160, 65
     - 856, 636, 389
   * - hold-buffer area, top
     - 10.4% (open)
     - 9.3%
   * - static IR, VDD
     - 1.20%
     - 1.20%
   * - workload power, both levels
     - 125.9 mW
     - 125.9 mW
   * - top cells placed
     - 12,050
     - 11,892
   * - global-route overflow after repair
     - 4 cells
     - 11 cells (open)
   * - mutants caught, partition draw
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - mutants caught, top draw
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The hold-buffer share is 0.9 points above eq_top 14's, because the ECO now
pads with the flow's buffers instead of the smaller ``HB1xp67``. The
sign-off's draw now catches the lane 1 ``back_final`` mutant of the
partition through the headroom run, and its four remaining survivors are
those proved equivalent. The top's draw keeps the four survivors that
``doc/verification.rst`` answers. CI passed all 11 steps from a fresh clone
of commit 1680248 in 40 minutes, run beside this sign-off at a lower
priority.

Not run: the typical corner flat. The global-route overflow stays open
(``signoff/pending``).
