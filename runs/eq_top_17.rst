eq_top 17: clean rebuild with ring_clk's root delay, failed on one ECO buffer
=============================================================================

``make signoff`` was run from an empty ``build/`` at commit 47b845d, with
eq_top 14's chain of buffers at ``ring_clk``'s root. The partition came out
as in eq_top 13 and passed. The top failed its electrical check on one
buffer, and the run was stopped during the top's DRC, so the project's own
checks after the sign-off did not run.

::

  SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  electrical   5 of 25 items passed, 34 s
          fail slew/func/SS: 1 pins over; worst hold5709/Y 0.6164 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst hold5709/Y 26.53 fF (at most 23.04)

``hold5709`` is an ``HB1xp67`` that the top's ECO placed in front of a
reorder memory's ``addr_in[2]``, whose pin takes 26.5 fF. The flow bars the
kit's ``xp`` cells, but the ECO's session never read that list, so its hold
repair could pick them. It did not in eq_top 13 by chance. The ECO now reads
the flow's list of barred cells, and after the final extraction it fails on
any slew or capacitance violation. On the same routed layout it then placed
453 new or resized cells instead of 479, ended at the same slacks (hold
+11.9 ps at FF, +44.3 ps at SS) and reported no violation. With the list
taken out again in a scratch copy, the ECO stopped on the new check::

  eco: 1 slew and 1 capacitance violations
  eco: slew or capacitance beyond the limits; see .../6_eco_electrical.rpt

Every other check of the top passed before the run was stopped: slack in
all modes and corners, clocks, crossings, constraints, exceptions, bench,
gate-level simulation, equivalence, coverage, mutants, power, IR drop,
routing and LVS. Their figures are not kept, since the top's report was not
written.
