eq_top 2: scan ports in the functional period
=============================================

After the first placement every failing end was a ``scan_out`` port, 20 of
them, the worst 1,093 ps short and 29.7 ns in all. Each chain ends in a lockup
latch inside its partition, which passes its bit on at the falling edge, and
the port's budget of half a cycle was then counted from the rising edge at
1.25 ns. The tester reads ``scan_out`` only while the chains shift, at 10 ns.

The constraints now hold ``scan_out`` against the falling edge, and drop its
setup check outside shift; hold stays checked in every mode.

A setup exception from ``scan_in`` was tried as well, for its paths into the
heads of the chains. The early sign-off run rejected it, since those heads are
``ring_clk`` registers and the exception took away the bound on a ``clk`` to
``ring_clk`` crossing::

    fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_node.in_data[5]$_DFFE_PP_/SI, ...

It was taken out again, and the layout met the crossing's bound instead.

.. list-table::
   :header-rows: 1

   * - Placed top, slow corner
     - First placement
     - Placement of the final run
   * - Worst setup slack
     - -1,093 ps, ``u_partition2/scan_out[0]`` to ``scan_out[10]``
     - +31 ps
   * - Total negative slack
     - -29,655 ps
     - 0
