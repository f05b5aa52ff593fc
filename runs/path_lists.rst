Path lists and unit counts
==========================

The partition synthesized to 11,586 flip-flops, of which the three path
lists hold 1,285 (``runs/unit_counts.txt`` at commit a5b4655). A list is
read by the setup and the tap generator up to the end of the Gram step, so
the question was whether the staging list and a single working list could
serve both sample banks.

They cannot without a change to the interface. A trial kept one working
list and offered a bank only after the other bank's Gram step. The
``probe-lists`` monitor saw no list read unlike the bound one, but the
workload run failed on the interface's rule that samples are accepted one
per cycle while banks are free::

  ERROR at 77395.625 ns: first 2048 samples took 8279 cycles with banks free

The same single list without the hold fails the monitor and the bench::

  ERROR: tb/eq_list_monitor.sv:49: eq_top_tb.dut.u_partition0.u_list_monitor: cycle 1190, bank 0 reads count 8 s2 03ee, bound 2 018d
  BENCH FAIL: 201 errors

The other way, holding a list off inside its window, breaks the binding
rule that lists are held off only outside windows, and was not tried. The
reason is given in the specification's Path lists section, with the
workload's cycles, and the lists stay.

The tap generator kept its final per-delay sum in a second register loaded
on the same enable with the same value as the running sum. The taps are now
rounded from the running sum, and the sine and cosine registers lose their
constant top bit. The current and next taps both stay (specification, Size
against the estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (a5b4655)
     - After (d28c047)
   * - partition flip-flops
     - 11,586
     - 11,530
   * - tap generator flip-flops
     - 976
     - 922
   * - partition cells, memories apart
     - 51,843
     - 51,677
   * - worst slack by ideal clocks, before repair
     - -252.6 ps
     - -187.3 ps
   * - ``frame_cycles``
     - 14,859
     - 14,859
   * - lines and branches, partition
     - 99.2%, 98.9% (eq_top 19)
     - 99.191%, 98.858%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20 (eq_top 19)
     - 27 of 30, 19 of 20, the same four survivors

The worst slack is set by the substitution engine's scaler and the lanes,
not by the tap generator, and it moves with any change to the netlist.
Other subsets of the change gave -329.1 ps for the sum alone, -262.1 ps
with the lane tag's constant bits trimmed as well, -245.4 ps with the sine
table index's, and -298.3 ps with both, so those two trims (4 flip-flops)
were left out. The
synthesis estimate of the layout gives 1 ps to spare after, against 4 ps
before.

Run on the RTL of d28c047: the bench, coverage and mutants of the
partition, the bench and coverage of the top, ``make probes``,
``make mutant-proofs`` and ``make ci-model``, all passing. Not run: layout,
sign-off of a layout, equivalence and the netlist simulations, so the
layout figures in the README still come from eq_top 19.
