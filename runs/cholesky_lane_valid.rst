Cholesky lane_valid survivor: proved in part
============================================

The top's mutant draw of release 1.1 (eq_top 22) keeps this survivor::

  note: survivor 6 (all): rtl/eq_cholesky.sv:211: 'phase >= 4'd10' stuck at 1, in the logic of u_partition2.u_cholesky.lane_valid

With the condition at 1, the updates of the previous row (phases 0 to 9)
are gated by the current row's bound. The RTL and the draw are unchanged.
The proofs of commit 0ee6e0a build the mutant from the RTL by the same edit,
``(phase >= 4'd10)`` replaced by ``(1'b1)`` on line 211 of a renamed copy of
the module, and run it beside the design.

Proofs
------

``cholesky_issue`` is a k-induction on both engines fed with the same
inputs. It shows that while the engine is busy the row runs from -7 to 256,
that row 256 ends at phase 1, and that the two forms issue the same updates
everywhere but in phases 0 to 9 of rows -7 and 255. There the mutant issues
the whole schedule in row -7, where the design issues nothing, and nothing
in row 255, where the design issues row 254's updates. Neither issues an
update after row 255's phase 9.

``cholesky_lead_in`` is a bounded check of 106 cycles. Each copy has its own
lanes and a model of the Gram builder's window while it is idle. Both
windows are loaded with the same free contents, the lanes run empty for
four cycles, and the engines start. Through the lead-in the band port,
``done``, ``clamp`` and ``saturated`` agree in every cycle. At row 0 the
window, the lanes, the pivot and the square of ``U[j][1]`` agree, although
the mutant's extra updates in row -7 computed with ``U`` as the window held
it.

``make mutant-proofs`` ran all six proofs in 95 s::

  cholesky_issue       proof PASS, with a real difference FAIL: part shown (rtl/eq_cholesky.sv:211, phase >= 4'd10 stuck at 1 in lane_valid, control side)
  cholesky_lead_in     proof PASS, with a real difference FAIL: part shown (rtl/eq_cholesky.sv:211, phase >= 4'd10 stuck at 1 in lane_valid, rows -7 to 0)

Failing demonstrations
----------------------

The committed run gives each proof one false property. The failing runs
below were made by hand on other edits and are not part of the committed
run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``cholesky_issue``, committed
     - agreement also claimed in row -7
     - FAIL in the base case, at the first phase of row -7
   * - ``cholesky_lead_in``, committed
     - the state compared at row -1, phase 0
     - FAIL at cycle 90: the copies still differ at row -1
   * - ``cholesky_lead_in`` with a false value
     - window entries 21 and 15 claimed to hold fixed values at row 0
     - FAIL at cycle 104, so the check at row 0 is reached
   * - ``cholesky_lead_in`` with another mutant
     - line 243, the band words stored one phase late (``e + 4``), which
       changes every row of the factor
     - FAIL at cycle 104, at the check of row 0
   * - ``cholesky_lead_in`` with another mutant
     - line 268, ``U`` stored from the scaler in the lead-in rows instead of
       0
     - PASS: at row 0 the window, lanes and pivot match the design's even
       so; this change was not followed further

What is still argued
--------------------

Three steps are not covered by a proof:

* Rows 0 to 254. Both copies start row 0 in the same state except for the
  reciprocal square root and the scaler, which still hold row -1's pivot.
  Row 0 stores nothing from the scaler before phase 8, when row 0's pivot
  has reached it. After that the two engines differ only in line 211, whose
  forms agree up to row 255 (``cholesky_issue``). Comparing the whole state
  at row 0, phase 8, was tried. Neither the SMT solver in 25 minutes nor
  ABC's bounded check in 10 minutes decided that cycle, which compares the
  multipliers of the two pipelines, and the attempt was stopped.
* Row 255. The mutant drops the 19 updates of row 254 in phases 0 to 9.
  Those updates write entries outside the matrix, and two of them, ``(1, 6)``
  and ``(1, 7)``, give pivot-row entries 5 and 6. Without them the scaler
  takes row 254's entries 5 and 6 for ``U[255][5]`` and ``U[255][6]``. Their
  values go into the band word of row 255, and their saturation into
  ``saturated`` in phases 12 and 13. The outputs are equal only because both
  pairs of entries are zero. The taps of samples after 255 are 0, so the
  Gram sums beyond column 255 are 0, and an update whose ``U`` is zero
  keeps such an entry at 0. The earlier argument (the substitution
  multiplies these entries by the zero ``x`` beyond row 255) covers the
  band word but not the flag.
* The window after the done. Entries that the dropped updates would have
  written keep older values, and the substitution's lead-in is relied on to
  replace them before it reads them.

Miters that started both copies from equal but free state were also tried,
one for a single step in rows 0 to 254 and one from row 255, phase 0, to
the done. Neither was decided after 15 minutes, because the solver had to
show equal multipliers on equal but separate inputs, and that form was
dropped. The draw itself was not run
again.

.. list-table::
   :header-rows: 1

   * - Part of the survivor
     - Before
     - After
   * - where the two forms differ (rows -7 and 255, phases 0 to 9)
     - argued
     - proved (``cholesky_issue``)
   * - the lead-in to row 0: window, lanes, pivot and outputs
     - argued
     - proved (``cholesky_lead_in``)
   * - scaler pipelines in row 0, phases 0 to 7
     - argued
     - argued
   * - row 255: band word entries 5 and 6 and the saturation flag
     - argued (band word only)
     - argued, with the flag named
