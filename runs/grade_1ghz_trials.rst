1 GHz trials
============

The trials below took release 1.3's design to a 1.0 ns ``clk`` before the
sign-off run of release 1.4. Each was a build from empty, or from the stage
that changed, in a trial folder, with ``THREADS=6`` to ``8``. They are named
A to L here. Utilization and hold-buffer share are ``make targets`` figures,
read at global route (GR) or on the final layout (final).

Paths at 1.0 ns, release 1.3's RTL
----------------------------------

Trial A laid out release 1.3's RTL and flow with the constraints at
1.0 ns. ``make endpoints-eq_partition ENDPOINT_STAGE=3_place
ENDPOINT_SLACK=250`` tabled the partition's setup ends at placement, with
ideal clocks.

.. list-table:: Partition, placement, ends within 250 ps (trial A)
   :header-rows: 1

   * - Unit of the end
     - Ends
     - Failing
     - Worst
     - Worst path
   * - Gram builder
     - 4,848
     - 0
     - +7.8 ps
     - ``scan_en`` to a filter register's SE
   * - partition's own registers
     - 1,536
     - 0
     - +9.0 ps
     - ``scan_en`` to a path list register's SE
   * - lanes
     - 1,489
     - 28
     - -33.0 ps
     - ``half_conj`` to ``product_im[21]``
   * - tap generator
     - 1,405
     - 0
     - +1.4 ps
     - ``scan_en`` to ``taps_next[246]``'s SE
   * - Cholesky
     - 873
     - 4
     - -10.6 ps
     - ``u_rsqrt.table_fraction[5]`` to ``partial_high[14]``
   * - substitution
     - 695
     - 0
     - +6.0 ps
     - ``u_scale.low_re[8]`` to ``shifted_re[21]``
   * - frame scales
     - 365
     - 0
     - +27.0 ps
     - ``amplitude[0]`` to ``square_low[22]``

By class the ends were 8,342 from inputs (nearly all ``scan_en`` into SE
pins), 3,024 between registers, 62 to outputs and 113 at memory pins. The
layout constraints timed ``scan_en`` at the functional inputs' budget,
although it moves only in shift. The top at 1.0 ns on release 1.3's
partition views met setup at global route after repair (+4.8 ps), its worst
end ``m_axis_sym_tvalid``.

Synthesis at 1.0 ns already builds the arithmetic's carry networks for
speed. Among the 40 largest operators of the partition's estimate, 14 were
built small at 1.25 ns (radix-4 and AND-row products, shifts) and none at
1.0 ns. The lane's half products are 16 x 8 products in digits of radix 4,
and the product's final sum is a sum of 3 rows with one carry network.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Utilization
     - Hold buffers
     - Setup, hold
   * - A
     - release 1.3's RTL and flow at 1.0 ns
     - 55.0% GR
     - 3.0% (3,081)
     - -12.5 ps on SE pins, met
   * - B
     - ``scan_en`` given the whole period in the layout constraints
     - 54.1% GR
     - 2.4% (2,450)
     - +14.4 ps, +6.8 ps
   * - C
     - synthesis at high effort, port hold margin kept off the scan inputs
     - 53.5% GR
     - 2.2% (2,164)
     - +8.9 ps, +9.4 ps
   * - D
     - synthesis at maximum effort (not kept)
     - 53.8% GR
     - 2.7% (2,631)
     - +16.8 ps, +7.8 ps
   * - E
     - power recovery after the repair at global route (not kept)
     - 53.8% GR
     - 3.0% (3,021)
     - +8.9 ps, +9.7 ps
   * - F
     - lane sums each pair of half products as it registers them
     - 52.7% GR
     - 2.5% (2,378)
     - +17.5 ps, +6.9 ps
   * - G
     - all xp cells freed (not kept)
     - 49.3% GR
     - 2.8% (3,104)
     - +11.5 ps, +8.0 ps
   * - H
     - earliest input arrival -41 ps, input repair 48 ps
     - 52.8% GR
     - 2.5% (2,362)
     - +26.2 ps, +6.9 ps
   * - I
     - delay cells HB1xp67 to HB4xp67 given to hold repair
     - 52.5% GR
     - 1.9% (1,997)
     - +15.3 ps, +6.9 ps
   * - L
     - threshold recovery after the detailed route
     - 52.5% final
     - 1.9% (1,997)
     - sign-off, see below

In trial C the scan_mode reset-bypass paths missed hold by 17.7 ps after
repair, because the port hold margin of 52 ps also applied to ``scan_mode``,
which every sign-off mode holds constant. The margin now skips the scan
inputs. In trial D the higher effort gave a 0.1% smaller netlist but a
larger layout. In trial E the power recovery changed no cell, since the
repair before it already sizes for area, and a second hold repair padded 857
ends that met hold narrowly. Trial G freed HB cells by a character class in
the bar, which synthesis does not read, so every xp cell came back and the
netlist shrank below the specification's band.

Trial F is an RTL change. Each lane registered eight 25-bit half products
and then formed ``re_low = rr_low -/+ ii_low`` and its three twins with the
conjugate select in the product stage. It now registers the four sums
(26 bits each), so each lane holds 97 fewer registers, the product stage
adds two words, and the synthesis estimate fell from 9,774 to 9,594 um2. The
lane's latency is unchanged, the bench passes bit for bit, and the Cholesky
lead-in proof follows the new registers.

Top
---

Trial J, the top's new clock trunk on trial C's partition, stopped in the
tree stage: ``ring_clk``'s registers came 74 ps after ``clk``'s mean at SS,
so its root delay, which matches the two for scan shift, could not act. The
stock tree had put a BUFx4 on a long wire near ``ring_clk``'s root (132 ps).
Without BUFx4 in the tree's cells ``ring_clk``'s mean fell from 438 to
263 ps at SS. Timed on placement estimates the root delay was then still
100 ps off, because the trunk runs on M6 and M7 and the trees below its taps
on M2 and M3, and repair at global route added 1,247 hold buffers, 977 of
them into the ring's snapshot registers. With the root delay and the repair
after the tree timed on global routes, trial K reached global route with
setup +12.0 ps, hold +8.1 ps and 989 hold buffers (5.0%).

.. list-table:: Clock arrivals at SS on trial J's tree, in ps
   :header-rows: 1

   * - Registers
     - Placement estimate
     - Global route
   * - ``clk``, status unit
     - 348.6
     - 291.0
   * - ``ring_clk``, ring registers
     - 372.6
     - 401.6

Registered stream ports
-----------------------

A registered form of the sample and path-list ports was built and run (branch
``grade-ports``, commit 9a676db, with its probe and proof): every
input bit into a register, each ``tready`` chosen by the registered offer
among eight registers set a cycle ahead. It kept every bench run's port
timing cycle for cycle (``frame_cycles`` 14,859), but the top's mutant draw
then caught 25 of 30 against the bar of 26. The new survivor,
``window_open_next[2]`` stuck at 0 in the sample distributor, keeps the
path-list port closed for one more cycle, which the locked testbench does
not check. A probe and a proof written for it caught it, but neither counts
at a release, so that form was left out. Release 1.3's input logic met the
1.0 ns budgets at sign-off. The symbol port's skid register was kept, and
with it the top's draw catches 26 of 30 with release 1.3's four survivors.

Not checked
-----------

The trials were read at global route and, for C, F and L, also with
``signoff run --only slack,clocks,electrical`` on their final layouts. None ran the testbench on
their netlists.
