Richterite-EQ arithmetic
========================

Each partition solves one subblock of 256 samples as
``x = (H^H H + s2 I)^-1 H^H y``, where ``H`` is lower banded with delays 0 to
7. This document defines every operation exactly. The reference model
(``model/eq_model.py``) follows it, and the RTL matches the model bit for
bit.

Notation
--------

All values are two's complement integers. A complex value has an in-phase
(``.re``) and a quadrature (``.im``) part, and each operation below acts on
both parts unless stated. Q1.15 means a 16-bit integer ``v`` standing for
``v / 2^15``.

``rnd(v, s)``
   ``(v + 2^(s-1)) >> s`` for ``s >= 1``, with ``>>`` arithmetic (toward
   minus infinity).

``sat16(v)``
   ``v`` limited to -32,768 .. 32,767. Every ``sat16`` that changes a value
   sets the partition's saturation flag.

``bitlen(v)``
   The number of bits of ``v >= 0`` without leading zeros (0 for 0).

``mul(a, b)``
   The complex product of two Q1.15 values, exact:
   ``re = a.re*b.re - a.im*b.im``, ``im = a.re*b.im + a.im*b.re``.

``cmul(a, b)``
   ``mul(conj(a), b)``.

Accumulators hold 40 bits. The scaling below keeps every sum exact, so the
order of additions does not change the result.

Indices: ``n`` is the sample within the subblock (0 to 255), ``k`` the
partition index, ``N = 256k + n`` the sample within the frame, ``p`` a path,
``d`` a delay (0 to 7).

Frame scales
------------

From the active path list (gains ``g_p``, delays ``d_p``, steps ``f_p``, noise
``s2``, ``P`` paths):

1. ``A_d = sum over paths with d_p = d of (|g_p.re| + |g_p.im|)``, an
   integer up to 2^19.
2. ``sg = max(-4, bitlen(max over d of A_d) - 15)``, from -4 to 5.
3. ``a_d = A_d >> sg`` (a left shift when ``sg`` is negative), each below
   2^15.
4. ``s2s = (s2 << 14) >> (2 * sg)``, the noise variance in the units of the
   Gram accumulators (again a left shift when ``sg`` is negative).
5. ``E = s2s + sum over d of a_d^2``.
6. ``sb = max(0, bitlen(E) - 29)``, from 0 to 10.
7. ``sz = sb + min(sg, 0) + 2``, from -2 to 12.

``sg`` scales the taps so that each tap fits Q1.15, and scales a weak channel
up by as much as 16. ``E`` bounds every diagonal entry of the Gram matrix, so
``sb`` leaves each band entry at or below a half in Q1.15, which keeps the
rounding of the diagonal clear of saturation. For a channel scaled down
(``sg > 0``), ``sz`` leaves the solution at ``2^(sg - 2)`` times the symbol
scale, which fits Q1.15 because the symbols of a strong channel are small.
For any other channel it leaves the solution at a quarter of the symbol
scale, so that symbols up to magnitude 2 fit Q1.15 inside the solver. The
output stage undoes the factor.

A missing or malformed list is solved as ``P = 0`` with ``s2 = 0xFFFF``, which
gives symbols of 0, no clamped pivot and no saturation.

Taps
----

Phase of path ``p`` at frame sample ``N``:
``theta = (f_p * N) mod 2^16``. The partition starts its accumulator at
``(f_p * 256k) mod 2^16`` and adds ``f_p`` once per sample.

Unit phasor from the 16-bit phase, using ``q = theta[15:14]``,
``i = theta[13:6]`` (bits 5:0 are dropped) and the quarter-wave table
``S[j] = round(32767 * sin(pi * j / 512))`` for ``j = 0 .. 256``, with
``round`` to the nearest integer and halves away from zero:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``phasor.re``
     - ``phasor.im``
   * - 0
     - ``S[256 - i]``
     - ``S[i]``
   * - 1
     - ``-S[i]``
     - ``S[256 - i]``
   * - 2
     - ``-S[256 - i]``
     - ``-S[i]``
   * - 3
     - ``S[i]``
     - ``-S[256 - i]``

Tap ``d`` of sample ``n``:

``h[n][d] = sat16(rnd(sum over paths with d_p = d of mul(g_p, phasor_p(N)), 15 + sg))``

The generated table is ``rtl/eq_phasor_table.sv``, written by
``model/gen_tables.py``.

Gram matrix and matched filter
------------------------------

Row ``n`` of ``H`` holds ``H[n][n - d] = h[n][d]``. For each sample ``n`` in
order, and for every pair ``0 <= d2 <= d1 <= 7`` with ``n - d1 >= 0``:

``Gacc[n - d1][d1 - d2] += cmul(h[n][d1], h[n][d2])``

and for every ``d`` with ``n - d >= 0``:

``zacc[n - d] += cmul(h[n][d], y[n])``

``Gacc[a][j]`` is the band entry ``G[a][a + j]``; ``Gacc[a][0]`` is real
(its imaginary part is 0 by construction and is not used). Row ``a`` is
complete after sample ``min(a + 7, 255)``. Entries with ``a + j > 255`` are
0.

Completed band row ``a``, stored in the band memory:

* ``B[a][0] = sat16(rnd(Gacc[a][0].re + s2s, 15 + sb))``,
  imaginary part 0;
* ``B[a][j] = sat16(rnd(Gacc[a][j], 15 + sb))`` for ``j = 1 .. 7``.

Completed ``z`` entry, stored in the sample bank at address ``a`` in place of
``y[a]``: ``zs[a] = sat16(rnd(zacc[a], 15 + sz))``.

Band Cholesky
-------------

The band ``B`` is factored as ``B = U^H U`` with ``U`` upper triangular and
banded, one row a step, in place. A window ``W`` of 40-bit accumulators holds
rows ``j .. j + 7``; a row enters the window as ``W[r][e] = B[r][e] << 15``
(0 for ``r > 255``). For ``j = 0 .. 255``:

1. Pivot: ``p = W[j][0].re``. If ``p < 2^16`` then ``p = 2^16`` and the
   partition's clamp counter increments. The floor is ``2^-14``.
2. Normalize: ``s`` is the least integer 0 .. 6 for which
   ``p * 4^s >= 2^28``; ``f = (p * 4^s) >> 14``, from 2^14 to 2^16 - 1.
3. Reciprocal square root of ``f / 2^16``: ``idx = f >> 10`` (16 .. 63),
   ``fr = f & 1023``,
   ``y = T[idx] - ((D[idx] * fr + 512) >> 10)``, where
   ``T[i] = round(2^14 * sqrt(64 / i))`` for ``i = 16 .. 64`` and
   ``D[i] = T[i] - T[i + 1]``. ``y`` is unsigned Q2.14 in 2^14 .. 2^15 (32,768 occurs, so the
   multipliers that take ``y`` are unsigned).
4. The diagonal entry is stored as ``U[j][0] = (y, s)``: the real part holds
   ``y`` as an unsigned 16-bit mantissa and the imaginary part holds ``s``.
   It stands for ``1 / sqrt(p / 2^30) = y * 2^(s - 14)``.
5. Scaling, for ``e = 1 .. 7``:
   ``v = sat16(rnd(W[j][e], 15))``,
   ``U[j][e] = sat16(rnd(v * y, 14 - s))`` (each part times ``y``).
6. Trailing update, for every ``1 <= a <= b <= 7``:
   ``W[j + a][b - a] -= cmul(U[j][a], U[j][b])``.
7. Row ``j`` of ``U`` is written to the band memory, and row ``j + 8`` of
   ``B`` enters the window.

The tables ``T`` and ``D`` are generated into ``rtl/eq_rsqrt_table.sv`` by
``model/gen_tables.py``.

Substitution
------------

Forward, ``U^H w = zs``, rows ``i = 0 .. 255`` in order. ``F[i]`` are 40-bit
accumulators, 0 at the start:

1. ``t = (zs[i] << 15) + F[i]``
2. ``w[i] = sat16(rnd(sat16(rnd(t, 15)) * y_i, 14 - s_i))``, where
   ``(y_i, s_i) = U[i][0]``
3. ``F[i + e] -= cmul(U[i][e], w[i])`` for ``e = 1 .. 7``

``w[i]`` replaces ``zs[i]`` in the sample bank.

Back, ``U x = w``, rows ``i = 255 .. 0`` in order, with ``x[i] = 0`` for
``i > 255``:

1. ``t = (w[i] << 15) - sum over e = 1 .. 7 of mul(U[i][e], x[i + e])``
2. ``x[i] = sat16(rnd(sat16(rnd(t, 15)) * y_i, 14 - s_i))``

``x[i]`` replaces ``w[i]`` in the sample bank.

Output
------

Symbol ``i`` of the subblock, each part:

* ``sat16(x[i] << (2 - max(sg, 0)))`` for ``sg <= 2``;
* ``rnd(x[i], sg - 2)`` for ``sg > 2``.

Bounds
------

``|h| <= 1`` by the choice of ``sg``, so each product in the Gram sums is at
most 2^31 and each entry, a sum of at most 8 products, stays below 2^34. With
``s2s`` below 2^38, the diagonal sum fits 40 bits. The diagonal of ``G``
before scaling is at most ``E``, so every band entry fits Q1.15 and every
pivot is below a half, up to the rounding of the taps. ``zacc`` stays below
2^35. Products in the factor and the substitution are at most 2^31 (Q2.14
times Q1.15 for the scaling, Q1.15 times Q1.15 elsewhere), and at most 28
are summed into an entry that starts below 2^30, within 40 bits.

The band and ``z`` are 16-bit words, so the relative error of the solution
grows with the condition number of the Gram matrix, roughly as
``cond(G) * 2^-15``. Saturation in ``w`` and ``x`` can occur for an
ill-conditioned channel with a small ``s2``. It is flagged, not prevented.
