Frame realignment on tlast
==========================

The sample distributor framed by count alone. After ``rst_n`` in mid-frame,
with the source carrying on, the block's count restarted while the source's
did not, and every later frame was split at the wrong sample (design review,
fault 25). The distributor now ends a frame at an early ``tlast`` and fills
the rest with zeros, and after a sample 1,023 without ``tlast`` it discards
up to the next ``tlast``. The rule is given in the interface, under Samples
in. The fill reuses the frame count, so no counter is added. Only the RTL of the top changed; the partition is untouched.

The model gained the same framing (``SampleFramer`` in
``model/eq_model.py``), and ``tests/gen_cases.py`` cuts two source streams
with it into the expected frames. The ``framing`` run sends a missing
``tlast`` (the next source frame is discarded, and the list offered while
the block discards replaces that frame's list and binds to the frame after
it), a short frame of 700 samples
whose fill must wait for partition 3's bank, a lost sample and a late
``tlast`` of six extra samples, each followed by two clean frames. The
``realign`` run pulses ``rst_n`` at samples 400 and 900 of a frame with the
source holding its sample, and prints where each early ``tlast`` landed:

::

  tlast on sample 623, next sample 401 cycles later
  tlast on sample 123, next sample 901 cycles later

The first line is the case of the review: the source's ``tlast`` arrives at
the block's sample 623, the fill takes the 400 cycles that remain, and the
next frame is exact.

Sign-off checks of the top, run with ``--only`` on the RTL:

::

  PASS  bench        16 of 16 items passed, 111 s
  PASS  coverage     3 of 3 items passed, 116 s
  PASS  mutants      2 of 2 items passed, 731 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 of the top
     - Now
   * - bench runs
     - 9
     - 11
   * - line coverage
     - 99.163%
     - 99.162%
   * - branch coverage
     - 98.16%
     - 98.155%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - ``frame_cycles``
     - 14,859
     - 14,859

In the same bench check the two new runs took 5.9 s of Verilator CPU time
and the other nine 14.0 s.

One mutant of the new logic was drawn (``tlast_missing`` with its tlast term
inverted) and caught. Twelve hand-made mutants of the distributor were also
run in the simulator: fill data not zero, no discard, no fill, the fill
ignoring banks, the flag of a missing ``tlast`` dropped, the window opened
at a fill's start, the list port closed while discarding, ``ENABLE``
ignored, ``ENABLE`` ignored while discarding, sample 0 taken from a discard,
discarded samples stored, and ``tready`` high during a fill. Each failed a
run. The fill ignoring banks and the list port closed while discarding were
first missed; the ``framing`` run was given a source pause and reordered to
catch them.

Not run: the gate-level simulations, equivalence, synthesis and the layouts
of the top, which must be rebuilt from this RTL, and with them the chain
table of the test description. A stand-alone synthesis of the distributor
gave 348 cells and 99 flip-flops against 337 and 98 before, with the same
estimated slack.
