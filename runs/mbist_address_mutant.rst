MBIST address mutant
====================

The MBIST controller records the first failing address of each memory from
``address_delay``, six stages that follow ``bist_address`` so that a fail
meets the address that caused it. Partition memories take stage 5 and the
reorder memories stage 1. The top's mutant draw of releases 1.0 to 1.2 keeps
this survivor::

  note: survivor 4 (all): rtl/eq_mbist_controller.sv:178: u_mbist.address_delay[6] stuck at 1 (Yosys's $dff, pin Q, bit 6 of 8)

Bit 6 of the 48-bit register is bit 6 of the first stage, which every later
stage copies. The memory models never fail in the sign-off's bench, so only
the final-netlist MBIST run with a planted fault could see the mutant, and
the verification plan counted that run as its answer. The run was never made
with the mutant. Its fault sits at address 90 (0x5A), whose bit 6 is already
1, so the mutant reports the same address and the run cannot catch it.

Bench
-----

``make mbist-address-mutant`` runs the final-netlist MBIST bench
(``tb/netlist/mbist_tb.sv``, fixed wait) with the same stuck cell as
``make mbist-eq_top``, bit 77 at 1 in partition 1's band rows (memory 6), but
at address 37 (0x25), whose bit 6 is 0. The mutant is a change of the top's
RTL, and the routed top cannot take it, so the bench runs the top's RTL
around the routed partition netlist. It runs once on ``rtl/`` and once on a
copy in which line 179 holds the stuck bit where the first stage is read::

  eq_mbist_controller.sv:179: address_delay <= {address_delay[4:0], bist_address};
  eq_mbist_controller.sv:179: address_delay <= {address_delay[4:1], address_delay[0] | 8'h40, bist_address};

The target fails unless the design exits 0 and reports memory 6 alone at
address 37, and the mutant fails the bench with memory 6 at address 101
(37 with bit 6 set). It refuses a fault address whose bit 6 is 1.
``MBIST_MUTANT_VIEW=rtl`` runs the partitions' RTL instead of their netlist.
The sign-off's project checks run the target after ``mbist-eq_top``, and the
``ci-probes`` step of CI runs it on the RTL, since no partition is routed
there at that point.

Run
---

The partition netlist came from ``make finish-eq_partition`` at commit
62ce776 in an empty build folder. Its final DEF has the checksum of the base
in ``flow/common/base_layouts.sha256`` (``2cac84fb...``), so it is release
1.2's partition. At commit d80930d, with the routed partitions (8.4 s)::

  design, exit 0:
    mbist_tb.dut.u_partition1.u_band_low.u_macro: bit 77 of address 37 stuck at 1
    mbist: sample port open 18 clk cycles after ENABLE = 1 was written, path port 1 after a list was offered
    mbist: sequence of 399 tck cycles and 12768 clk cycles, status 0000000000000000000000000009400000000000000103
    mbist: done after a wait of 160 tck cycles, memory 6 alone failed, first at address 37
  mutant, exit 1:
    mbist_tb.dut.u_partition1.u_band_low.u_macro: bit 77 of address 37 stuck at 1
    mbist: sample port open 18 clk cycles after ENABLE = 1 was written, path port 1 after a list was offered
    status read 0000000000000000000000000019400000000000000103, expected 0000000000000000000000000009400000000000000103
    memory 6: fail flag 1 at address 101, expected 1 at 37
    mbist: sequence of 399 tck cycles and 12768 clk cycles, status 0000000000000000000000000019400000000000000103
    ERROR: tb/netlist/mbist_tb.sv:348: mbist: 2 checks failed
  mutant caught: address 37 reported as 101

The run on the partitions' RTL gave the same lines in 1.9 s. The same two
file lists were also run by hand with the release's fault at address 90.
Both the design and the mutant passed with ``memory 6 alone failed, first at
address 90``, which is why the survivor stood.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault address
     - Design reports
     - Mutant reports
     - Mutant
   * - ``mbist-eq_top`` fault, by hand on the same file lists
     - 90 (bit 6 at 1)
     - 90, bench passes
     - 90, bench passes
     - not caught
   * - ``make mbist-address-mutant``, routed partitions
     - 37 (bit 6 at 0)
     - 37, bench passes
     - 101, bench fails
     - caught
   * - ``make mbist-address-mutant MBIST_MUTANT_VIEW=rtl``
     - 37
     - 37, bench passes
     - 101, bench fails
     - caught

The target was seen failing on a mutant that this fault cannot show: with
``MBIST_MUTANT_NEW`` set to hold the same bit at 0 (``& 8'hbf``), both runs
reported address 37 and the target ended with ``the mutant is not caught at
address 101``. With ``MBIST_MUTANT_ADDRESS=90`` it stops before simulating.

Not checked
-----------

The mutant was not run on the routed top, because it exists only in the RTL.
The sign-off proves the top's final netlist equal to its RTL, and the routed
partitions here are the release's. ``mbist-eq_top`` keeps its fault at
address 90, so the final-netlist run alone still cannot see this mutant.
Only the first stage's bit was made stuck, as the draw names it. The report
of a partition memory passes through all six stages, so the same bit stuck
in any later stage would also reach it, but that was not run.
