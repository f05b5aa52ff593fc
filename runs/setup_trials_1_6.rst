Setup trials of release 1.6
===========================

Each trial ran the top's flow from its floorplan to GDS on release 1.5's
partition (run eq_top 37's hand-off, which release 1.6 keeps), at
``TOP_THREADS=4``, and then ``signoff run signoff/eq_top.toml --only timing``
on its layout, except r2 and r3, whose flow already read setup worse than r1
and which were not timed by the sign-off. Slacks are the sign-off's worst
at SS in each mode, and hold its worst at FF; "ECO" is the flow's own
reading of setup at SS after its timing ECO. Hold cells are those inserted
by the flow's hold repairs (after the tree, at global route and in the ECO),
from its log. No layout picture was drawn of the trials; eq_top 38 has
r1's settings and its picture.

Release 1.5 (eq_top 37) ended at +15.0 ps in func and MBIST and +5.7 ps in
scan capture, against the specification's clock target of +25 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL and settings
     - func and MBIST
     - scan capture
     - ports out
     - hold FF
     - ECO
     - hold cells
   * - p1
     - registered ports (commit 20b31f8), no setup margin
     - +16.5 ps
     - +6.7 ps
     - +55.3 ps
     - +12.4 ps
     - +4.9 ps
     - 460
   * - p2
     - p1 with ``rst_n``'s cell on the foot rows (``BUFx6f``) and a setup
       margin of 35 ps (ECO 30 ps, Vt recovery 35 ps)
     - +21.0 ps
     - +20.3 ps
     - +32.2 ps
     - +11.4 ps
     - +16.6 ps
     - not counted (rerun from global route)
   * - q1
     - release 1.5's RTL, ``BUFx6f`` on the foot rows, margin 35 ps
     - +19.8 ps
     - +15.9 ps
     - +33.5 ps
     - +12.5 ps
     - +18.3 ps
     - 498
   * - q2
     - release 1.5's RTL, margin 35 ps, no foot cell
     - +9.8 ps
     - +0.3 ps
     - +57.5 ps
     - +12.0 ps
     - -5.8 ps
     - 469
   * - q3
     - q1 with the router's ``close_reachable`` setting
     - +27.1 ps
     - +19.6 ps
     - +36.7 ps
     - +12.5 ps
     - +23.2 ps
     - 496
   * - r1
     - q3 with a ``BUFx12f`` on the foot rows
     - +38.8 ps
     - +32.8 ps
     - +54.1 ps
     - +11.8 ps
     - +26.8 ps
     - 462
   * - r2
     - q3 with a margin of 45 ps (ECO 40 ps, Vt recovery 45 ps)
     - not timed
     - not timed
     - not timed
     - not timed
     - +6.5 ps
     - 508
   * - r3
     - r1 with a margin of 45 ps
     - not timed
     - not timed
     - not timed
     - not timed
     - +8.9 ps
     - 515

What the paths showed:

* p1: ``rst_n``'s only cell stood in the central channel straight above its
  pin, at the end of 178 um of M7. The port's net carried 20.1 fF, and the
  sign-off's driving cell took 85.6 ps into it with a slew of 161 ps; the
  worst path of scan capture then spent 280 ps in the reset's fan-out:

  ::

    0.5000    0.8300 ^ input external delay
    0.0856    0.9157 ^ rst_n (in)
    0.0429    0.9586 ^ input252/Y (BUFx6f_ASAP7_75t_L)
    ...
    0.0491    1.1731 ^ remap2729/Y (AND2x6_ASAP7_75t_R)
    0.0206    1.1937 ^ u_mbist.partition_bist_pattern[0]$_SDFF_PP0_/D
              0.0067   slack (MET)

* q3: with the cell on the foot rows, the port's net took 26.1 ps; the cell
  then drove the run up the vertical channel:

  ::

    0.5000    0.8315 v input external delay
    0.0261    0.8576 v rst_n (in)
    0.0373    0.8949 v footbuf_pin_rst_n/Y (BUFx6f_ASAP7_75t_L)
    0.0669    0.9619 v rebuffer474/Y (BUFx12f_ASAP7_75t_L)
    ...
    0.0423    1.2128 v _14013_/Y (AO331x1_ASAP7_75t_L)
              0.0196   slack (MET)

* q2 against q1: without the foot cell, the same margin left scan capture
  at +0.3 ps: the margin alone does not reach the port's run.
* r2 and r3: at 45 ps the repair took its target for out of reach on the
  port paths (its log gives the worst path as ``rst_n`` to
  ``u_partition0/rst_n``) and took fewer steps, so that every path ended
  worse than at 35 ps.
* p1 and p2 also showed the registered form's other limit: its
  ``m_axis_sym_tready`` paths, which are not registered, carry the hold
  cells after that port (60 ps on ``u_reorder.m_axis_sym_tdata[10]``).

r1's settings went into commits 18613fc (flow) and 0dcc51a to 60cf226 (the
router's setting, for the top alone), and run eq_top 38 built them from an
empty build.
