Registered ports and the stream-port checker, release 1.6
=========================================================

The registered form of the sample and path-list ports was taken onto main
from commit 5a79131 and its branch (commits 5a79131, c21c0d3, f87109a,
278a7ac and a99eaa9, picked onto the checker's commits), and stands at
commit 3bb8124. Main then went back to release 1.5's RTL; the merge e769aa9
keeps the form in the history without its changes. The targets below take
its RTL from that commit.

The checker in the bench
------------------------

Commit a76e9e7 moved ``tb/eq_stream_checker.sv`` from a ``bind`` into an
instance in ``eq_top_tb`` and listed it among the bench's files. The diff of
the bench against release 1.5 (``git diff da9c8c1 a76e9e7 --
tb/eq_top_tb.sv``) adds these lines after the instance of ``dut`` and
changes no other:

::

    +  // stream-port checker, on the nets that drive and read the ports of dut
    +  eq_stream_checker u_stream_checker (
    +    .clk            (clk),
    +    .rst_n          (rst_n),
    +    .smp_tvalid     (s_axis_smp_tvalid),
    +    .smp_tready     (s_axis_smp_tready),
    +    .smp_tlast      (s_axis_smp_tlast),
    +    .path_tvalid    (s_axis_path_tvalid),
    +    .path_tready    (s_axis_path_tready),
    +    .path_tlast     (s_axis_path_tlast),
    +    .sym_tdata      (m_axis_sym_tdata),
    +    .sym_tvalid     (m_axis_sym_tvalid),
    +    .sym_tready     (m_axis_sym_tready),
    +    .sym_tlast      (m_axis_sym_tlast),
    +    .ring_clk       (ring_clk),
    +    .ring_rst_n     (ring_rst_n),
    +    .ring_in_data   (ring_in_data),
    +    .ring_in_valid  (ring_in_valid),
    +    .ring_out_data  (ring_out_data),
    +    .ring_out_valid (ring_out_valid),
    +    .jtag_tck       (jtag_tck),
    +    .jtag_trst_n    (jtag_trst_n),
    +    .jtag_tms       (jtag_tms),
    +    .jtag_tdi       (jtag_tdi),
    +    .scan_en        (scan_en),
    +    .scan_mode      (scan_mode)
    +  );
    +

``signoff lock`` passes with it. On release 1.5's RTL with the new bench,
``signoff run signoff/eq_top.toml --only design,bench`` passed 14 of 14
and 17 of 17 items, and the partition's 14 of 14 and 13 of 13.

On the registered form (commit 3bb8124) the checker also passed every run:
``make bench-rtl-runs BENCH_RTL_DIR=`` its ``rtl/``, 12 of 12, and the
sign-off command's bench in the draw below, 17 of 17 items.

The slot of sample 0
--------------------

In the registered form, ``window_open_next[2]`` is the window entry of the
ready table used after a sample offered with ``tlast``. Stuck at 0, it keeps
the path-list port shut in the first cycle of the slot of sample 0. Release
1.5's checker skipped that cycle: the interface left open which port holds
the slot while neither is offered, and no port was judged high while nothing
was offered to it. The interface now gives the slot's order as the design
has had it since release 1.4 (Binding to frames), and the checker judges it.

On the registered form with that change (``tests/window_open_slot.patch``),
the sign-off command's bench (``--only design,bench`` on a copy) failed 10
of 12 runs, each on its first violation:

.. list-table::
   :header-rows: 1

   * - Run
     - First report
   * - ``workload``
     - neither ready output high in the slot of sample 0, ``clk`` cycle 2,551
   * - ``stalls``, seed 1
     - the same, cycle 3,452
   * - ``lists``
     - path-list port low in a slot that it holds, cycle 2,133
   * - ``channels``
     - passed
   * - ``resets``
     - neither ready output high, cycle 2,561
   * - ``ring``
     - the same, cycle 8,764
   * - ``tap``
     - passed
   * - ``random``, seed 2
     - the same, cycle 3,644
   * - ``random``, seed 3
     - the same, cycle 3,610
   * - ``framing``
     - the same, cycle 10,038
   * - ``realign``
     - the same, cycle 4,069
   * - ``headroom``
     - the same, cycle 2,550

The same copy with an empty module in the checker's place
(``tests/stream_checker_absent.sv``) passed the sign-off command's bench, 17
of 17 items. ``make checker-window-slot`` repeats both on the workload run.

The top's draw on the registered form
-------------------------------------

``signoff run signoff/eq_top.toml --only design,bench,coverage,mutants`` on
the registered form with the checker in the bench: design, bench and
coverage passed; the draw caught 25 of 30, against the bar of 26 (85%), and
20 of 20 control mutants. The draw did not take ``window_open_next[2]``. Its
survivors:

* ``eq_ring_node`` line 54, ``access_write``; ``eq_mbist_controller`` line
  178, ``address_delay[6]``; ``eq_cholesky`` line 211, ``lane_valid``;
  ``eq_saturate`` line 8, lane 1: the survivors of release 1.5's draw, with
  their answers in *Richterite-EQ verification*, section Mutants;
* ``eq_path_broadcast`` line 98, ``u_broadcast.tready`` stuck at 1 in
  ``list_busy_next[1] = list_busy_next[0] | tready``: new.

``make probe-registered-survivor`` ran every bench run on the registered
form with that change (``tests/list_busy_tready_stuck.patch``) and compared
its port trace with release 1.5's: all 12 alike, 2,075 to 25,455 lines a
run. The mutant therefore changes no port in any run of the bench, and no
check at the ports can catch it there. Read from the RTL, and not proved, it
changes the ports only in the first cycle after the ports open again in the
slot of sample 0 while a second list and sample 0 are both offered.

With the bench fixed for this release but for the checker's instance, the
form stays out: the top's draw on release 1.5's RTL with the checker in the
bench caught 26 of 30 and 20 of 20 (``--only mutants`` on commit e769aa9),
with release 1.5's four survivors.
