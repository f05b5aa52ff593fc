Setup trials of release 1.7
===========================

Release 1.7 changes the top's RTL (the path-list broadcast ends a list whose
source stops), so the top was laid out anew on release 1.6's settings. Each
trial ran the top's flow on the same partition hand-off at
``TOP_THREADS=4``, and then ``signoff run signoff/eq_top.toml --only
timing`` on its layout. Slacks are the sign-off's worst at SS in each mode,
and hold its worst at FF; "ECO" is the flow's own reading of setup at SS
after its timing ECO. No layout picture was drawn of the trials; eq_top 39
has e2's settings and its picture. The specification's clock target asks
+25 ps of setup in func, scan capture and MBIST.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - func and MBIST
     - scan capture
     - hold FF
     - ECO
   * - a0
     - release 1.6's: ``BUFx12f`` on the foot rows for ``rst_n``, ECO hold
       margin 0 and setup margin 30 ps
     - +34.2 ps
     - not read
     - -1.1 ps, 2 ends
     - +16.6 ps
   * - a1
     - a0 with an ECO hold margin of 3 ps
     - +6.2 ps
     - not read
     - +0.7 ps
     - +1.7 ps
   * - a2
     - a1 with the hold repair held to the setup margin
     - +34.4 ps
     - +15.1 ps
     - +0.7 ps
     - +16.6 ps
   * - b
     - a2 with a ``BUFx16f`` on the foot rows
     - +31.3 ps
     - +22.6 ps
     - +11.1 ps
     - +29.8 ps
   * - d
     - a2 with 20 ps more input delay on ``rst_n`` in the layout's
       constraints
     - +26.7 ps
     - -11.1 ps
     - +13.0 ps
     - -33.5 ps
   * - e
     - b with an ECO setup margin of 40 ps
     - +37.1 ps
     - +24.0 ps
     - +11.1 ps
     - +32.0 ps
   * - g
     - e with 8 ps more input delay on ``rst_n`` in the layout's constraints
     - +17.7 ps
     - -0.2 ps
     - +5.1 ps
     - -10.7 ps
   * - e2
     - b with an ECO setup margin of 50 ps
     - +30.8 ps
     - +26.5 ps
     - +10.3 ps
     - +29.4 ps

What the paths showed:

* a0: the sign-off read two hold paths from ``m_axis_sym_tready`` to
  ``u_reorder.m_axis_sym_tdata[17]`` 1.1 ps short, where the router's
  extraction read 0.0 ps after its repair.
* a1: the 3 ps hold margin put a hold cell (``hold6615``, a ``BUFx2``) right
  after the port's input buffer, on the branch that feeds 34 loads, and the
  ``tlast`` path fell to +6.2 ps:

  ::

    0.6500    0.9829 v input external delay
    0.0202    1.0072 v input256/Y (BUFx6f_ASAP7_75t_L)
    0.0280    1.0353 v hold6615/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0001    1.2390 ^ u_reorder.m_axis_sym_tlast$_SDFFE_PP0P_/D
              0.0062   slack (MET)

* a2: scan capture's worst paths all start at ``rst_n`` (+15.1 to +21.1 ps to
  ``u_mbist``, ``u_reorder``, ``u_broadcast`` and the partitions' pins).
  The foot cell drives 176 um of M7 up the vertical channel to a second
  ``BUFx12f`` (63 ps with its wire) in front of the reset's bypass mux. At
  global route the router read these paths 2 ps short of its 35 ps margin,
  and its repair was taken back as too small for the full rows.
* b: with a ``BUFx16f`` the foot cell drives the run straight to the mux,
  and the path gained 7.5 ps. The router's extraction now read the worst
  ``rst_n`` path at +29.8 ps and the sign-off's at +22.6 ps.
* d and g: a tighter ``rst_n`` budget in the layout's constraints made the
  repair at global route take its target for out of reach, as in release
  1.6's trials r2 and r3, and every mode ended worse.
* e and e2: the ECO still gained on the ``rst_n`` paths with a higher setup
  margin, and at 50 ps the sign-off read every mode at +25 ps or more. The
  ECO inserted 28 hold cells in e2.

Hold cells, counted by name in each final DEF, with their share of the
top's cell area: a2 568 (2.23%), d 515 (2.03%), g 512 (2.01%) and e2 562
(2.20%; the targets report, which leaves spare cells apart, reads 2.21% on
eq_top 39). Of these, the clock tree's repair placed 503, 453, 389 and 468.
Only d and g stayed under the hold area target of 2.05%, and both failed
setup in scan capture.

e2's settings went into commit ab3170e, and run eq_top 39 built them from
an empty build.
