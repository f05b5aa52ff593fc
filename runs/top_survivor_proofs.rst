Ring node and lane 1 saturation survivors: proofs
=================================================

The top's mutant draw of releases 1.0 to 1.2 keeps these two survivors,
which the verification plan answered by argument only::

  note: survivor 2 (all): rtl/eq_ring_node.sv:54: the value after 'if (header) begin' inverted, in the logic of u_ring_node.access_write
  note: survivor 22 (all): rtl/eq_saturate.sv:8: u_partition0.u_cholesky.g_lane[1].u_saturate_im.value[18] stuck at 0 in 'value[24:15] != {10{value[15]}}', in the logic of u_partition0.u_cholesky.g_lane[1].u_saturate_im.saturated (Yosys's $ne, pin A, bit 2 of 9)

Both are now proved equivalent to the design by three proofs in
``make mutant-proofs``. As for the Cholesky ``lane_valid`` survivor,
``tests/proofs/prove.py`` builds each mutant from the RTL by an edit of a
renamed copy and runs it beside the design. The RTL and the draw are
unchanged.

Ring node ``access_write``
--------------------------

The inverted value is that of the ``if (header)`` for ``access_write``, so
on every byte of a packet the mutant takes the inverse of what the design
takes: the header's ``WRITE`` bit inverted, and then its own value inverted.
The copy adds ``access_write <= ~(header ? in_data[7] : access_write);``
after the ``if``. The register is read only on byte 2, so the mutant holds
the bit inverted on byte 1 and as written on byte 2.

``ring_node_access`` is a k-induction of the design and the mutant on the
same ring input and read data. Both start in the same state with
``byte_index`` at 0, which reset and every idle cycle give, and with
``access_write`` free in each. In every cycle the five outputs agree, every
other register agrees, and the mutant's ``access_write`` is the inverse of
the design's on byte 1 and equal to it on byte 2.

The draw's text can be read in two other ways: the header's value inverted
alone, or the held value inverted alone on the other bytes. Each of these
fails the proof, and a bounded run with only the outputs compared finds them
differing at step 2, on a packet for this node. The drawn form passes that
run to depth 6. On RTL copies made by hand, ``make bench-rtl
BENCH_RUN=+test=ring`` gave ``BENCH PASS`` for the drawn form and
``BENCH FAIL: 62 errors`` for each of the other two, so the drawn form is the
one that the draw could keep as a survivor.

Lane 1's imaginary saturation detector
--------------------------------------

The mutant ties bit 18 to 0 in the compare alone. The detector then
reports every negative value that fits in 16 bits (bits 24 to 15 all ones)
as saturated, and misses the values whose bits 24 to 15 are
``0000001000``. Its outputs, ``lane_rounded[1][31:16]`` and
``lane_saturated_im[1]``, reach only the store of the six pivot-row entries,
and only when lane 1 returns a result with a pivot-row tag (``00001xxx``).

``saturate_lane_tags`` is a proof by ABC's PDR on the whole partition: from
the eighth reset cycle on, lane 1 never returns a valid result with a tag
``00001xxx``. The Cholesky engine issues tags with ``a`` of 2 to 7 on lane 1,
the Gram builder tags ``01xxxxxx``, the substitution ``00000xxx``, and tap
requests take lane 0. The lanes have no reset, so the count of eight reset
cycles stands for their flush, as in ``lane_tags``.

``saturate_engine`` compares the engine as written with a copy whose lane 1
imaginary detector is the drawn one. The lane 1 valid input of both is
masked wherever its tag is ``00001xxx``. After elaboration the two engines
become a miter in which each register is one input shared by both and each
next state an output (``expose -evert-dff``), so one step covers every state
and every input. All outputs and next states agree. With the first
proof this gives equivalence of the partition: from the same state at the
eighth reset cycle, the engines' inputs meet the mask's condition in every
cycle, so the next states never part.

Results
-------

At commit d80930d, ``make mutant-proofs`` ran all nine proofs in 115 s::

  ring_node_access     proof PASS, with a real difference FAIL: equivalent (rtl/eq_ring_node.sv:54, the value of the if (header) inverted in access_write)
  saturate_lane_tags   proof PASS, with a real difference FAIL: part shown (rtl/eq_saturate.sv:8, value[18] stuck at 0 in lane 1's imaginary detector, lane 1 tags)
  saturate_engine      proof PASS, with a real difference FAIL: part shown (rtl/eq_saturate.sv:8, value[18] stuck at 0 in lane 1's imaginary detector, engine)

Each of the two saturation proofs shows one part, so each reports ``part
shown``. The solver times from the sby logs:

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Proof
     - With the committed change
   * - ``ring_node_access``
     - smtbmc yices, k-induction, depth 4
     - PASS, under 1 s
     - FAIL, under 1 s
   * - ``saturate_lane_tags``
     - ABC PDR on the partition
     - PASS, 5 s
     - FAIL, 7 s
   * - ``saturate_engine``
     - smtbmc yices, one step
     - PASS, 1 s
     - FAIL, 2 s

Failing demonstrations
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``ring_node_access``, committed
     - both copies start on byte 1 instead of between packets
     - FAIL at step 1, on the mutant's ``access_write`` on byte 2
   * - ``ring_node_access`` by hand
     - the same start, with only the outputs compared
     - FAIL at step 1, on the outputs
   * - ``ring_node_access`` by hand
     - the other two readings of the draw
     - FAIL; with only the outputs compared, FAIL at step 2
   * - ``saturate_lane_tags``, committed
     - the lanes counted flushed from the first reset cycle
     - FAIL at step 2, with a stale pivot-row tag on lane 1
   * - ``saturate_engine``, committed
     - the mask removed
     - FAIL: lane 1 returns tag 0x0A (pivot-row entry 1), and the stored
       value differs
   * - ``saturate_engine`` by hand
     - the drawn detector placed on lane 0, mask kept
     - FAIL: lane 0 carries the pivot-row results
   * - ``saturate_engine`` by hand
     - the design's detector in both copies, mask removed
     - PASS, so the miter adds no difference of its own

What is not covered
-------------------

The ring node proof starts between packets. Before the first reset the node
can hold any state, and a mutant that starts in the middle of a packet can
answer that packet wrongly. The saturation proofs start at the eighth reset
cycle, half the interface's minimum. In the cycles before, stale lane
contents could show a pivot-row tag. The engine stores only while ``busy``,
which the first reset edge clears, so what is left uncovered is a store at
that first edge from power-up contents. No draw was run again.
