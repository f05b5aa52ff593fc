eq_top 24: first build of revision B
====================================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
363e16e rebuilt the base of both levels, passed the checksum check of the
base, made the revision B patch on the routed top and gave SIGNOFF PASS at
both levels, 28 checks at the partition and 30 at the top, ``frozen``
included. Every project check passed: the final-netlist TAP bench read
0x2EA07001, and the new checks timed the changed paths and wrote the patch
table.

Two faults of the records were found in it. The flat summary gave the
largest latch borrow as 4,916 to 5,537 ps, because it read the number after
the label of the path report, which belongs to the next line; it now reads
the timer's own borrowing report (553.3 ps at ``scan_lockup_clk_4/D`` in
scan shift at SS). The bench was changed on the branch while the run went
on, and the run's later netlist simulations took the new MBIST bench. The
figures of the release come from eq_top 25, which repeats the run on one
commit.

Against the base
----------------

The top's figures against eq_top 23, the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 23
     - eq_top 24
   * - setup at SS, func
     - +72.144 ps
     - +72.152 ps
   * - hold at SS, func
     - +19.819 ps
     - +19.829 ps
   * - hold at FF
     - +9.019 ps
     - +9.019 ps
   * - cells added, removed, resized, moved; nets rerouted
     - not compared
     - 0, 0, 0, 0; 22
   * - wire on M2 and M3
     - 20,418.9 and 23,569.4 um
     - 20,609.2 and 23,648.2 um
   * - vias
     - 113,192
     - 113,349
   * - workload power of the top
     - 119.48 mW
     - 119.39 mW
   * - synthesized cells of the top (``files.synth``)
     - 8,267
     - 8,246

The slacks moved by 0.01 ps at most, where the patch adds a branch to a net
that another path also uses. The workload is 330 ns longer, since every run
of the bench now waits for the ports to open after reset, which moves the
workload power of both levels by 0.1% or less. The synthesized cell count is
that of revision B's netlist, the reference of the equivalence check, which
synthesis builds 21 cells smaller; the layout keeps the base's cells.
