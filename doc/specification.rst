HATCHETFISH-JD specification
============================

HATCHETFISH-JD is the joint detector of a TD-SCDMA handset modem. For each
data field it solves the zero-forcing block linear equalizer for up to 16
codes at spreading factor 16, takes hard decisions on the codes whose
estimated SNR clears a programmed threshold, cancels those codes from the
received field and solves the remaining codes again. It is hardened as one
flat block, ``hatchetfish_jd``, on IHP SG13G2 with a 7.30 ns core clock
(137 MHz); from release 4.0 the same layout also serves a 150 MHz grade
(6.667 ns) with the same function and schedule. The
ports and the register map are specified in the interface document; this
document specifies the function, the arithmetic, the memories, the
schedule, the register block's interrupt flags, the clocks and the
floorplan.

The reference model (``model/jd_model.py``) implements every formula below
bit-exactly and is the arbiter where this text is unclear.

System
------

A field holds ``N = 22`` symbols of each active code ``k < K`` (``1 <= K <=
16``). The effective code ``c_k`` has 16 chips from {+1, +j, -1, -j}. Code
``k`` is seen through the channel ``h`` of its cell (16 taps). Its response
``b_k = c_k * h`` has 31 chips. Symbol ``n`` of code ``k`` occupies received
chips ``16n`` to ``16n + 30``, so the 367 received chips are ``e = A s`` with
a system matrix ``A`` of ``22 K`` columns.

The zero-forcing solution solves ``T x = y`` with ``T = A^H A`` and the
matched filter output ``y = A^H e``. Ordering the unknowns by symbol and then
by code, ``T`` is block tridiagonal with ``K x K`` blocks: ``R0`` on the
diagonal and ``R1`` below it, because a response overlaps only the next
symbol.

::

    R0[i,j] = sum over t = 0..30 of conj(b_i[t]) b_j[t]
    R1[i,j] = sum over t = 0..14 of conj(b_i[t]) b_j[t+16]
    y_n[k]  = sum over t = 0..30 of conj(b_k[t]) e[16n + t]

Block-Toeplitz factorization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``T = L D L^H`` with ``L`` block lower bidiagonal. Block row ``n`` has a unit
lower triangular diagonal block ``L_n``, a diagonal ``D_n`` and, for ``n >=
1``, a coupling block ``C_n = R1 L_(n-1)^-H D_(n-1)^-1`` below the diagonal.
``L_n D_n L_n^H`` is the Schur complement ``S_n = R0 - C_n D_(n-1) C_n^H``,
which converges along the field.

The block computes the first ``P = 2`` block rows exactly and reuses the
second for every later row:

- ``L0, D0`` from ``S_0 = R0``;
- ``C1`` and ``L1, D1`` from the ``LDL^H`` factorization of the ``2K x 2K``
  leading submatrix of ``T``, which holds ``C1`` in its lower left block;
- ``C2 = R1 L1^-H D1^-1``, used as ``C_n`` for every ``n >= 2``, with
  ``L_n = L1`` and ``D_n = D1``.

The coupling block of every row is thus computed from the ``L`` and ``D`` of
the row above it, so every off-diagonal block of the approximate ``L D L^H``
equals ``R1``. The approximate factors multiply out to ``T`` with ``S_1 -
S_2`` added to every diagonal block from block row 2 on, and with ``P``
exact block rows to ``T`` with ``S_(P-1) - S_P`` added from block row ``P``
on. ``C1`` is not stored: the two substitutions apply it as ``R1 L0^-H
D0^-1`` (see Solve).

Approximation error
~~~~~~~~~~~~~~~~~~~

The error of the first pass against the exact zero-forcing solution is
given for every test case by ``python3 model/gen_cases.py`` on the field
without noise, and by the model's ``ERROR`` lines on the committed field.
The pass limit is -30 dB of normalized RMS error on the noiseless test
channels of ``tests/cases``, and six of the 29 cases miss it. ``python3
model/approximation.py --write`` writes the table "Approximation and
arithmetic against exact zero forcing", which separates the approximation
from the arithmetic. It solves the same block ``LDL^H`` in floating point
with ``P`` exact block rows, runs the model's arithmetic with single steps
in floating point or with a third exact block row, and counts the memory
and cycles of a third block row. The figures in this section are taken
from it unless another command is named. With every block row exact, the
floating-point solve agrees with exact zero forcing to below -200 dB on
every case.

.. list-table:: Cases above the -30 dB limit, errors in dB (``python3 model/approximation.py``)
   :header-rows: 1

   * - case
     - codes
     - model
     - floating point, ``P = 2``
     - floating point, ``P = 3``
     - model arithmetic, ``P = 3``
     - ``P`` for -30 dB in floating point
   * - ``wl_1_15``
     - 16, both cells
     - -21.0
     - -28.1
     - -48.9
     - -26.0
     - 3
   * - ``wl_8_8``
     - 16, both cells
     - -26.7
     - -28.8
     - -47.7
     - -33.0
     - 3
   * - ``wl_none``
     - 16, both cells
     - -7.2
     - -7.3
     - -15.2
     - -12.0
     - 5
   * - ``full_both``
     - 16, both cells
     - 0.0
     - -0.3
     - -7.1
     - -6.8
     - 8
   * - ``two_tap``
     - 1
     - -12.1
     - -12.1
     - -20.5
     - -20.3
     - 5
   * - ``saturate``
     - 4
     - -10.4
     - -80.7
     - -120.9
     - -10.4
     - 1

The four fields with 16 codes from two cells have Schur complements that
converge slowly along the field, so reusing the second block row leaves a
large diagonal error. ``full_both`` and ``wl_none`` miss by far at ``P = 2``
and still at ``P = 3``, and need eight and five exact block rows.
``wl_8_8`` and ``wl_1_15`` miss by 1.2 and 1.9 dB in floating point at ``P =
2`` and pass at ``P = 3``.

The factor memories hold two exact block rows. Their map keeps ``R1`` (64
row words) and ``R0`` (40) for the second pass, and each exact block row
takes a unit lower triangle (40 row words, laid out as ``R0``) and, from
block row 2 on, a coupling block (64 row words). ``C1`` is applied through
``R1`` and ``L0``, and the reciprocals stay in registers. ``P`` exact block
rows therefore take ``40 + 104 P`` row words: 248 of the 256 at ``P = 2``
and 352 at ``P = 3``. Reciprocals kept in the memories would add 4 row words
a block row, and ``P = 2`` would then fill all 256.

A third exact block row would also cost cycles that the budget does not
have. The factor command at ``K = 16`` takes 7,376 complex products (see
Phase bounds): 5,456 for the row-wise ``LDL^H`` of the ``2K x 2K`` leading
matrix and 1,920 for ``C2``. A third block row adds the lower half of the
next such matrix without its first ``K`` columns, whose values are those of
the rows of ``C2`` (2,856 products), and the rows of ``C3`` (1,920), so
12,152 in all. The product bound rises from 1,844 to 3,038 cycles and the
recurrence bound from 768 to 1,152. The solve command keeps its 16,272
products and ``46 K`` unknowns, because block row 2 reads ``C2`` and ``L2``
where it now reads ``C2`` and ``L1``. In ``wl_1_15`` factor 2 (``K' = 15``)
outlasts the cancel, so both factor commands lengthen the field: by at
least 1,194 + 984 = 2,178 cycles from the product bounds, and by 4,887 at
the present ratio of cycles to products, which puts the model's estimate of
the field at 28,418 cycles. Either figure exceeds the margin of 469 cycles
to the bound of 24,000.

The arithmetic costs ``wl_1_15`` 7.1 dB (-21.0 against -28.1 dB in
floating point) and ``wl_8_8`` 2.1 dB. Nearly all of it is the rounding of
the R scale. With ``y``, ``R0``, ``R1``, the factor values ``V``, the
pivots ``d`` and ``u``, ``r``, ``g`` and ``q`` in floating point and the
rest bit-exact, ``wl_1_15`` gives -28.0 dB, while the ``L`` format, the
reciprocals, the x format and the accumulators' wrap each change it by 0.1
dB or less. No single R scale step accounts for it: ``y``, ``R0`` and
``R1``, the factor values and the pivots each gain 2 to 3 dB alone in
floating point, and the factor values alone rounded, with every other step
in floating point, lose 5.2 dB. On these fields ``R0`` reaches only 4,662
of the 32,767 that its 16 bits hold, and the factorization cancels the
diagonal of code 13, 3,886, to a pivot of 90 (``python3 model/jd_model.py
tests/cases/wl_1_15 --dump DIR``). A unit of the R scale is therefore a
large error for the 15 weak codes, which the generator's case list sends
27 dB below the strong one (amplitudes 70 and 1,600).

With the model's arithmetic a third block row brings ``wl_8_8`` to -33.0
dB, but ``wl_1_15`` only to -26.0 dB. A finer R scale, the accumulator
divided by ``2^8`` in the same 16 bits, gives ``wl_1_15`` -25.5 dB at ``P =
2`` and -31.7 dB at ``P = 3``, so this case needs both. No R scale from
``2^7`` to ``2^10`` brings ``wl_1_15`` or ``wl_8_8`` below the limit at
``P = 2``. ``2^8`` worsens ``saturate`` to -0.5 dB. ``2^10`` brings
``saturate`` to -43.4 dB only because ``R0`` then no longer saturates and
code 1 is no longer excluded, which is what the case is built to show, and
it costs ``wl_1_15`` 4.7 dB and leaves ``wl_15_1`` at -30.3 dB.

``two_tap`` sends one code through two equal taps 15 chips apart, so that
``R1`` is 0.44 of ``R0`` (897 against 2,034 in ``python3
model/jd_model.py tests/cases/two_tap --dump DIR``). Its Schur complement
converges slowly, and five exact block rows are needed. The arithmetic costs
it nothing (-12.1 dB in both). At ``K = 1`` five block rows would take only
a few row words, but the block computes two at every ``K``.

``saturate`` misses by design. Exact zero forcing sees the same clipped
chips and saturated responses, but ``y`` and ``R0`` saturate at 16 bits,
which excludes code 1. On the remaining codes floating point gives -80.7 dB
at ``P = 2``. Saturation to 16 bits alone, with every other step in
floating point, gives the model's -10.4 dB, and the model's arithmetic
without saturation gives -63.8 dB.

These misses stay open. ``full_both`` and ``wl_none`` miss at every ``P``
that the factor memories hold, ``wl_8_8`` would pass with a third exact
block row, ``wl_1_15`` only with a third block row and a finer R scale,
``two_tap`` needs five exact block rows, and ``saturate`` misses by design.

Formats and rounding
--------------------

All values are two's complement integers. A complex value has I and Q of the
stated width.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - quantity
     - bits
     - scale
   * - chips ``e``, taps ``h``
     - 12
     - as received
   * - responses ``b``
     - 12
     - ``(c * h) / 4``
   * - ``y``, ``R0``, ``R1``, ``V``, ``u``, ``r``, ``g``, ``q``
     - 16
     - accumulator divided by ``2^9`` (R scale)
   * - ``L0``, ``L1``, ``C2``
     - 16
     - 13 fractional bits
   * - ``w``, ``t``, ``x``, ``s``
     - 16
     - 10 fractional bits (x scale)
   * - reciprocal ``(M, E)``
     - 16 + 5
     - ``1/d = M 2^(E-30)``, ``M`` unsigned
   * - accumulators
     - 36
     - wrap on overflow

``rnd(v, s)`` divides by ``2^s``, rounds to nearest with ties away from zero
and saturates to 16 bits (to 12 bits where a 12-bit result is stated).
``rnd(v, 0)`` only saturates. A shift written ``<< s`` is exact. An
accumulation such as ``(v << 13) - sum ...`` wraps to 36 bits as a whole, the
shifted start value included, on I and Q separately, before ``rnd``. The
reciprocal products ``v M`` and the decision sums never reach 36 bits.

Phases
------

A field runs these phases. ``K'`` is the number of codes in the current pass
and ``a`` indexes them in ascending code order. The table gives the order of
the data flow. Match 1 and correlate run as one solver command, and factor 2
runs alongside the cancel (see Schedule).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - phase
     - unit
     - work
   * - build
     - response builder
     - ``b_k`` for every active code into the response memory
   * - match 1
     - lanes
     - ``y`` over the received field into the symbol memory
   * - correlate
     - lanes
     - ``R0`` (lower triangle) and ``R1`` into the factor memories
   * - factor 1
     - lanes, pivot
     - ``L0, D0``, ``C1, L1, D1`` and ``C2``
   * - solve 1
     - lanes, pivot
     - forward substitution with ``D^-1`` on write-back, back substitution
   * - decide
     - decision
     - amplitude, SNR and threshold test per code, slicing
   * - output 1
     - symbol port
     - first pass symbols of detected and excluded codes, or of all codes
       when the second pass is skipped
   * - cancel
     - regenerate and cancel
     - residual ``e - A_d s_d`` into the residual memory
   * - factor 2
     - lanes, pivot
     - as in the first pass, on the remaining codes
   * - match 2
     - lanes
     - ``y`` of the remaining codes over the residual
   * - solve 2
     - lanes, pivot
     - as in the first pass, on the remaining codes
   * - output 2
     - symbol port
     - second pass symbols of the remaining codes

The second pass runs when at least one code is detected and at least one
code is remaining. A remaining code is active, not detected and not excluded.
Correlations are not recomputed in the second pass: the remaining codes'
``R0`` and ``R1`` are the principal submatrices of the stored ones.

Build
~~~~~

::

    b_k[t] = rnd(sum over w of c_k[t-w] h[w], 2) to 12 bits,  t = 0..30,  0 <= t-w <= 15

``h`` is the channel of the code's cell. The products with {+1, +j, -1, -j}
are exact, so only the final sum is rounded.

Match and correlate
~~~~~~~~~~~~~~~~~~~

::

    y_n[a]  = rnd(sum over t of conj(b_a[t]) e[16n+t], 9)
    R0[i,j] = rnd(sum over t = 0..30 of conj(b_i[t]) b_j[t], 9),   i >= j
    R1[i,j] = rnd(sum over t = 0..14 of conj(b_i[t]) b_j[t+16], 9)

In the second pass ``e`` is the residual and only remaining codes are
matched. For ``i < j``, ``R0[i,j] = conj(R0[j,i])``.

Pivots
~~~~~~

A pivot ``d`` is a 16-bit integer. Its reciprocal is computed by a linear
CORDIC of 16 iterations with truncated shifts:

::

    if d <= 0: M = 0, E = 0, and the code is excluded
    p  = leading zeros of d as a 16-bit number (1..15)
    dn = d << p                        (2^15 <= dn < 2^16)
    Y = 2^15, Z = 0
    for i = 0..15:
        if Y >= 0: Y = Y - (dn >> i), Z = Z + (2^15 >> i)
        else:      Y = Y + (dn >> i), Z = Z - (2^15 >> i)
    M = Z, E = p

Scaling by a reciprocal is ``scale_L(v) = rnd(v M, 17 - E)`` into the L
format and ``scale_x(v) = rnd(v M, 20 - E)`` into the x format, on I and Q
alike. Over every positive 16-bit pivot the relative error of ``M 2^(E-30)``
against ``1/d`` is below ``2^-11`` (largest 3.05e-4, at ``d = 8189``). The
CORDIC follows the linear mode of the vector arithmetic unit described in
"A CMOS Floating-Point Vector-Arithmetic Unit" (Timmermann, Rix, Hahn and
Hosticka), section II, with division as the function and one iteration per
bit.

A code whose pivot is at or below zero in either block row of a pass is
excluded in that pass. The reciprocal of that pivot is 0, so the code's ``L``
column and ``w`` in that block row are 0 and it adds nothing to the other
codes there; its pivot in the other block row keeps its reciprocal. An
excluded code is never detected, takes no part in cancel or in the second
pass, its symbols are sent as zeros, and its bit is set in
``LAST_CODES[31:16]``. A code excluded only in the second pass is sent with
the second pass group.

Factor
~~~~~~

The factor phase runs the row-wise ``LDL^H`` of the ``2K' x 2K'`` matrix

::

    B[i,j]       = R0'[i,j]        for j <= i < K'
    B[K'+m, j]   = R1'[m,j]        for j < K'
    B[K'+m, K'+j] = R0'[m,j]       for j <= m

where ``R0'`` and ``R1'`` are the current pass's submatrices. For each row
``i`` in ascending order:

::

    for j = 0..i-1:
        V[j]    = rnd((B[i,j] << 13) - sum over k < j of V[k] conj(Lb[j,k]), 13)
        Lb[i,j] = scale_L(V[j]) with the reciprocal of pivot j
    d_i = real part of rnd((B[i,i] << 13) - sum over k < i of V[k] conj(Lb[i,k]), 13)
    (M_i, E_i) = reciprocal of d_i

``L0`` is ``Lb`` rows and columns 0 to ``K'-1``, ``C1`` its rows ``K'`` to
``2K'-1`` and columns 0 to ``K'-1``, ``L1`` the rest. Then, for each ``m``:

::

    for j = 0..K'-1:
        V[j]     = rnd((R1'[m,j] << 13) - sum over k < j of V[k] conj(L1[j,k]), 13)
        C2[m,j]  = scale_L(V[j]) with the reciprocal of L1's pivot j

Solve
~~~~~

Forward substitution writes ``w_n = D_n^-1 u_n`` back over ``y_n``; back
substitution writes ``x_n`` over ``w_n``. Indices ``j`` and ``k`` run over
``0..K'-1``.

::

    u_0[j] = rnd((y_0[j] << 13) - sum k<j L0[j,k] u_0[k], 13)
    w_0[j] = scale_x(u_0[j]) with reciprocal 0,j

    t[j]   = rnd((w_0[j] << 13) - sum k>j conj(L0[k,j]) t[k], 13)      j descending
    r[j]   = rnd((y_1[j] << 10) - sum k R1'[j,k] t[k], 10)
    u_1[j] = rnd((r[j] << 13) - sum k<j L1[j,k] u_1[k], 13)
    w_1[j] = scale_x(u_1[j]) with reciprocal 1,j

    n = 2..21:
    u_n[j] = rnd((y_n[j] << 13) - sum k C2[j,k] u_(n-1)[k] - sum k<j L1[j,k] u_n[k], 13)
    w_n[j] = scale_x(u_n[j]) with reciprocal 1,j

    x_21[j] = rnd((w_21[j] << 13) - sum k>j conj(L1[k,j]) x_21[k], 13)

    n = 20..1:
    x_n[j] = rnd((w_n[j] << 13) - sum k conj(C2[k,j]) x_(n+1)[k]
                               - sum k>j conj(L1[k,j]) x_n[k], 13)

    g[j]   = rnd(sum k conj(R1'[k,j]) x_1[k], 10)
    q[j]   = rnd((g[j] << 13) - sum k<j L0[j,k] q[k], 13)
    s[j]   = scale_x(q[j]) with reciprocal 0,j
    r0[j]  = w_0[j] - s[j], saturated to 16 bits
    x_0[j] = rnd((r0[j] << 13) - sum k>j conj(L0[k,j]) x_0[k], 13)

``t = L0^-H w_0`` and ``R1' t`` apply ``C1 u_0``; ``s = D0^-1 L0^-1 R1'^H
x_1`` applies ``C1^H x_1``.

Decide
~~~~~~

For each active code that is not excluded, over its 22 first pass symbols
``x = (xI, xQ)``:

::

    SA    = sum of |xI| + |xQ|
    A     = rnd(SA * 1489, 16)                    (mean component magnitude)
    QPSK:  sI = A if xI >= 0 else -A, Q alike
    16QAM: a1 = (A + 1) >> 1, a3 = (3A + 1) >> 1, saturated to 16 bits
           sI = a3 if |xI| >= A else a1, with the sign of xI, Q alike
    Eerr  = sum of ((xI - sI)^2 + (xQ - sQ)^2) >> 6
    Esig  = sum of (sI^2 + sQ^2) >> 6
    QPSK:  T = THR
    16QAM: T = max(THR, FLOOR)
    detected = 16 Esig >= T * Eerr

``THR`` and ``FLOOR`` are the threshold and the 16QAM floor copied together
from ``CONFIG`` at the start of the field.
``>>`` is a floor shift of a non-negative value, applied to each symbol's
term before the sum. ``|x|`` of -32768 is 32768, and a component of exactly 0
slices as positive. ``T`` is an unsigned 16-bit value, and the comparison is
exact (about 49 bits).

The 16QAM levels scale with ``A``, and over 22 symbols the four levels
quantize Gaussian noise almost as closely as they fit a constellation. Every
16QAM code is therefore tested against a floor, to keep codes that carry only
noise from being detected and cancelled. Without the floor such a code passes
the reset ``THR`` of 64 in about 80% of fields, and with the reset ``FLOOR``
of 168 in fewer than 5% (model check ``test_noise_16qam_not_detected``, 500
codes at a component RMS of 1000 LSB). Below an amplitude ``A`` of about 100
the floor shift of each error term lowers ``Eerr`` noticeably, and noise
passes more often. QPSK codes have no floor. For a ``THR`` of ``FLOOR`` and
above, both modulations are tested against ``THR`` itself, and a ``FLOOR`` of
0 turns the floor off. Revision 1 of the block (release 1.1 and earlier) has
no ``FLOOR`` field and tests 16QAM codes against ``max(THR, 168)``.

Cancel
~~~~~~

The residual starts as the received field. For each detected code in
ascending order, and for each chip ``t = 0..366``:

::

    g      = rnd(sum over n with 0 <= t-16n <= 30 of b[t-16n] s[n], 10)
    e'[t]  = e'[t] - g, saturated to 12 bits

where ``s`` are the code's sliced symbols. ``g`` saturates to 16 bits before
the subtraction. Chip 367 of the received field is ignored and chip 367 of
the residual is 0.

Output
~~~~~~

Symbols are sent in the order given in the interface document. A detected
code sends its first pass ``x``, not its sliced symbols. A field's cycle
count runs from the cycle of ``field_take`` to the acceptance of its last
symbol.

Memories
--------

All seven memories are single-port IHP macros of 256 words behind two
wrappers. A wrapper registers the request, and a capture register at the
macro's pin edge takes the read data in the next cycle, so a read requested
in cycle ``c`` returns its data in cycle ``c + 3``. The slow-corner access time
of 5.2 to 5.5 ns leaves no room for logic between the macro and a register.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - memory
     - macro
     - contents
   * - data 0, data 1
     - 256x48
     - words 0 to 183 chip beats as received; words 184 to 233 descriptor
       words 0 to 49 in bits ``[31:0]``
   * - residual
     - 256x48
     - words 0 to 183 residual chips in the chip beat format; words 184 to
       199 the amplitude ``A`` of codes 0 to 15 between decide and cancel
   * - response
     - 256x48
     - word ``16k + p``: ``b_k[2p]`` in bits ``[23:0]`` and ``b_k[2p+1]`` in
       bits ``[47:24]`` (I in the low 12 bits); ``b_k[31] = 0``
   * - factor 0, factor 1
     - 256x64
     - row words, see below
   * - symbol
     - 256x64
     - entry ``(n, a)`` at word ``8n + a/2``, bits ``[31:0]`` for even ``a``,
       ``[63:32]`` for odd ``a``; ``y`` is overwritten by ``w`` and then ``x``;
       words 240 to 255 are scratch of the solve phase

A complex entry is ``{Q[15:0], I[15:0]}``. The two factor memories are read
and written at the same address, so that word ``w`` of both forms a row
word of four entries: factor 0 holds entries ``4c`` and ``4c+1``, factor 1
holds ``4c+2`` and ``4c+3`` of column group ``c``. One read delivers four
entries of a matrix row, one to each of lanes 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - region
     - row words
     - contents
   * - ``R1``
     - 0 to 63
     - full 16 x 16, row ``r`` at ``4r + c``, by code number
   * - ``C``
     - 64 to 127
     - ``C1`` during the factor phase, then ``C2``, compact indices
   * - ``R0``
     - 128 to 167
     - lower triangle with diagonal, row ``r`` at ``128 + T(r) + c``, by code
       number
   * - ``L0``
     - 168 to 207
     - strictly lower triangle, compact indices, as ``R0``
   * - ``L1``
     - 208 to 247
     - as ``L0``

``T(r)`` is 0, 1, 2, 3, 4, 6, 8, 10, 12, 15, 18, 21, 24, 28, 32, 36 for
``r = 0..15``. ``R0`` and ``R1`` keep their first pass values, so the second
pass gathers its entries by code number. The 32 reciprocals of a pass stay in
registers of the pivot unit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - input interfaces
     - chip and descriptor ports, two field buffers with one write pointer
       per port, hold register for a descriptor word that meets a chip beat
   * - response builder
     - tap registers of both cells, a 16-input adder tree for one response
       chip a cycle, codes taken as sign and swap
   * - lane array
     - ``LANES`` lanes, each with a 32-entry register file read as one entry
       or as an entry pair, two 16 x 16 complex multipliers in two stages
       and a 36-bit complex accumulator
   * - solver
     - micro-operation sequencer of match, correlate, factor and solve; the
       output stage (reduction of lanes 0 to 3, rounding, broadcast
       register); memory scheduling
   * - pivot unit
     - pipelined linear CORDIC, two iterations a stage, the reciprocal
       registers and the scaling multiplier
   * - decision unit
     - amplitude sweep, squarers for ``Eerr`` and ``Esig``, serial threshold
       multiply, slicer
   * - regenerate and cancel
     - four 12 x 16 multipliers for one chip update a cycle, residual
       read-modify-write on alternate cycles
   * - field controller
     - phase sequencing with factor 2 launched during the cancel, second
       pass code list, field cycle counter, status
   * - symbol port
     - output order and tags, a two-entry skid buffer at the port
   * - register block
     - control-clock registers, register port, interrupt, both handshakes

``LANES`` may be 4, 5 or 6. The matrix phases use lanes 0 to 3, one per entry
of a row word, so lanes beyond four serve only match and correlate, and three
lanes are not supported.

The lanes run as one SIMD array. In a cycle every lane gets the same control
word, a broadcast operand (a word of two chips or two response chips, or a
solved value) or its own entry of a row word, and a register-file operand at a common address or
at the common address plus its lane number. Every value that a later step
of the same phase needs is written into the register files of all lanes.

Matched filter and correlation give each lane whole codes. Lane ``l`` holds
``b`` of one code in entries 0 to 31 (entry 31 is ``b[31] = 0``), and a whole
data, residual or response word is broadcast, so that both of its chips are
used in one cycle. A lane reads the entry pair ``2p`` and ``2p + 1`` in that
cycle and multiplies each entry by the chip of the same parity, one product
in each multiplier. The two complex products are added in the complex-sum
stage ahead of the accumulator, so the pipeline depth and the one-cycle
accumulation loop are those of a single product. The second multiplier is
idle in factor and solve, whose row words carry one entry a lane.

A symbol of the matched filter takes 16 cycles (field words ``8n`` to ``8n +
15`` against entry pairs 0 to 15), an ``R0`` entry 16 and an ``R1`` entry 8. In ``R1`` the chip pair ``2p`` and ``2p + 1`` of the
broadcast code meets the entry pair ``2p + 16`` and ``2p + 17``, and the last
pair meets ``b[31] = 0``. Chip 367 of the field meets entry 31 in the last
symbol and adds nothing, for the same reason.

A register file is written in two forms. A round's load writes one
response word, an entry pair, into the lane that takes the code, one word a
cycle. Factor and solve write one entry into every lane at once. In a
round's last pass the lanes at or beyond ``K`` (or ``K'``) hold no code of the
round and write nothing to memory, while the walk of results still takes
``L`` cycles.

Every entry is formed as its definition gives it. The conjugate is taken on
the operand that carries ``b_i``, the row code's response, whether that is
the lane's entry or the broadcast word, before the products. An entry is
never formed as the conjugate of the transposed sum, because rounding and
saturation of the imaginary part would then differ (an imaginary sum that
saturates at -32768 would read -32767). Where a round forms an ``R0`` entry
twice, both results are equal and the later write stands.

Factor and forward substitution read a matrix row four entries at a time
(row access), each lane multiplying its entry by the vector element with its
own index, and the reduction tree sums the four lanes. Back substitution reads row words of the transposed access (column
access): the four lanes compute four outputs, and within a group of four the
triangular terms are resolved one output after another.

Schedule
--------

The field controller starts each phase in the cycle after the one before it
ends. Three phases share time with others.

- Match 1 and correlate are one solver command. For each round of ``LANES``
  codes the lanes are loaded once from the response memory, the round's
  matched filter runs over the whole field and the round's ``R0`` and ``R1``
  entries follow, before the next round is loaded.
- Output 1 runs alongside the cancel.
- Factor 2 runs alongside the cancel. The controller launches it in the
  cycle after the second pass code list is complete. Match 2 is launched
  when the cancel, output 1 and factor 2 have all ended.

A field's cycle count runs from the cycle of ``field_take`` to the cycle in
which its last symbol is accepted at the symbol port, both included, and saturates at 65535. With the demapper always ready the count
depends only on ``K``, ``LANES``, whether codes of both cells are active, the
codes excluded in the first pass and the numbers of detected and remaining
codes. The modulations, the threshold and the data matter only through the
decisions. In the formulas below ``L`` is ``LANES``, ``d`` is the number of
detected codes, ``e`` the number of codes excluded in the first pass and
``K' = K - d - e`` the number of remaining codes.

The reference model's ``estimate_cycles`` computes the count from these
rules, and on all 29 cases in ``tests/cases`` it equals ``LAST_FIELD`` in
the testbench runs workload, codes and thresholds, which keep ``sym_ready``
high. Each cycle in which ``sym_ready`` is low lengthens a field by at most
one cycle.

Phases
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - cycles
   * - descriptor header (words 0 and 17)
     - 6
   * - build
     - ``32 K + 28``, or ``32 K + 50`` when codes of both cells are active
   * - match 1 and correlate
     - ``MC(K)``
   * - factor 1
     - ``F(K)``
   * - solve 1
     - ``S(K)``
   * - decide
     - ``32 ceil(K / 2) + 22 (K - e) + 28``, or ``+ 6`` instead of ``+ 28``
       when neither code of the last pair is eligible
   * - output 1 launch
     - 1
   * - output 1, no second pass
     - ``22 K + 6``
   * - cancel, with output 1 and factor 2 alongside
     - ``max(387 d + 3, F(K') + 16)``
   * - match 2
     - ``M(K')``
   * - solve 2
     - ``S(K')``
   * - output 2
     - ``22 K' + 8``

Without the second pass a field takes the first seven rows and then output
1. With it, the field takes every row except output 1 without the second
pass.

Build, decide and cancel are counted as the field controller sees them. A
phase includes its launch cycle and the cycle in which the controller finds
the unit idle, so the unit itself is busy for two cycles less. The solver
commands are counted from ``cmd_start`` to ``done`` and follow each other
without an idle cycle.

The builder spends 32 cycles on each code and reads the next code's word
while the current one runs. Loading a cell's 16 taps and its first code word
takes 22 cycles, once for each cell in use. The remaining 6 cycles are the
launch, the flush of the adder pipeline and the handover.

The decision unit works on pairs of codes (``2p`` and ``2p + 1``). A pair
takes 32 cycles for its amplitude sweep of 22 symbol words, the drain of the
3-cycle read, the two amplitudes and the level setup. Each eligible code
(active and not excluded) then takes a 22-cycle error sweep. The serial
threshold test of 17 cycles overlaps the next code, so only the last one
shows. The 28 cycles at the end are the launch, the drain of the last
code's reads and squarers, its threshold test and the handover. When the
last pair holds no eligible code no test is pending at the end, and 6 cycles
remain instead. With no exclusions decide takes these counts:

.. list-table::
   :header-rows: 1

   * - ``K``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - decide
     - 82
     - 104
     - 158
     - 180
     - 234
     - 256
     - 310
     - 332
     - 386
     - 408
     - 462
     - 484
     - 538
     - 560
     - 614
     - 636

Each excluded code takes 22 cycles off, and a last pair without an eligible
code takes a further 22 off. For example ``K = 16`` with codes 14 and 15
excluded takes 570 cycles.

The cancel takes 387 cycles for each detected code. The residual stream is
368 of them (184 words, each read and then written), and 19 select the code,
read its amplitude and first symbols and drain the multiplier pipeline. The
extra 3 cycles are the launch, the final code selection and the handover.

Factor 2 is launched in cycle ``C + 16``, where ``C`` is the cycle of the
cancel's launch, because
the second pass code list is built one code a cycle in the 16 cycles that
follow decide. Its command then takes ``F(K')`` cycles. The count
``F(K') + 16`` therefore runs from the cancel's launch to the solver's done,
both included, and match 2 is launched in the cycle after the later of the
two ends.

Output 1 sends ``22 (d + e)`` symbols while the cancel runs and gives up the
symbol memory in the 22 cycles per cancelled code in which the cancel reads
symbols. Because it sends at most 330 symbols and the cancel takes at least
390 cycles, it always ends first, so match 2 never waits for it.

The out engine issues one symbol read a cycle, and a symbol is accepted at
the port 6 cycles after its read is issued (the memory request register, the
3-cycle read, the engine's queue and the port register). Output 1 issues its
first read in the cycle after its launch. Output 2 issues its first read in
the third cycle after solve 2, because the controller first checks that
output 1 has drained and then launches the engine. The last symbol's
acceptance is the field's last cycle.

Overlapped phases
~~~~~~~~~~~~~~~~~

Phases that share time use the memories and units that the table shows.
The memory ports are shared without arbitration except the symbol memory's,
which the cancel and output 1 share as described under Schedule: the cancel
has priority, and the out engine issues no read in the 22 cycles of each
cancelled code in which the cancel reads symbols, so at most one unit
requests the port in any cycle. Read data returns to the unit that issued the
request, three cycles later, by that unit's own pipeline. Any other shared
use is a design error.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - phase
     - memories
     - units
   * - cancel
     - data and response (read), residual (read and write), symbol (read)
     - regenerate and cancel
   * - output 1
     - symbol (read)
     - out engine, symbol port
   * - factor 2
     - factor 0 and factor 1 (read and write)
     - lanes, solver, pivot unit

The rules below keep the overlap safe.

- The builder owns the response memory until it is idle. Match 1 is
  launched only then, so the solver never reads a response word that is
  still to be written. Build does not overlap match 1.
- Factor 2 overwrites ``L0``, ``L1``, ``C``, the reciprocal registers and the
  solver's excluded set, which the solver clears at the launch of every
  factor command. Nothing after solve 1 reads the first pass factors. The
  field controller keeps two excluded sets by code number: the first pass
  set, taken at the end of factor 1 and held to the end of the field, and the
  second pass set, taken when factor 2 is done. Decide, output 1 and the
  cancel use only the first pass set and the detected set, and address the
  symbol memory by code number, never through the solver's code list.
  ``LAST_CODES[31:16]`` is the OR of both sets, written at the end of the
  field. A code excluded only in the second pass is therefore sent with the
  second pass group, also when factor 2 ends while output 1 is still
  sending.
- The solver must not request the symbol memory during factor, because the
  cancel and the out engine read it in that time.
- The solver's pass, code count and code list must hold their second pass
  values from the launch of factor 2 on, although the field controller is
  still in the cancel.
- Match 2 writes ``y`` over the first pass ``x``, which the cancel and output
  1 still read. It is launched only after both have ended, as without the
  overlap.
- Match 2 now runs between factor 2 and solve 2 and overwrites the lanes'
  register files. Solve must therefore read no register-file entry that it
  has not written in the same command, and the register-file scoreboard is
  cleared at the start of every command.
- The lanes' clock gate follows the solver's busy signal, not the field
  controller's phase, so the lanes are clocked while factor 2 runs in the
  cancel.
- In the first pass command, match results are written to the symbol memory
  and ``R0`` and ``R1`` to the factor memories. Neither is read within the
  command.

Solver commands
~~~~~~~~~~~~~~~

Match and correlate give each lane whole codes and run in ``ceil(K / L)``
rounds. A round loads 16 words for each of its codes and then takes 352
cycles of matched filter (22 symbols of 16 word pairs). In the first pass the
same round then takes ``16 (K - r L)`` cycles of ``R0`` for the broadcast codes
``j >= r L`` and ``8 K`` cycles of ``R1``. The further ``14 + L`` cycles are
the launch, the pipeline drain and the walk of the last result.

::

    M(K)  = 16 K + 352 ceil(K / L) + 14 + L
    MC(K) = 16 K + sum over r = 0 .. ceil(K / L) - 1 of (352 + 24 K - 16 r L) + 14 + L

``MC`` is the first pass command and ``M`` the second pass match. The
micro-operations issue without a gap. The lanes' results of one
micro-operation leave on consecutive cycles in the walk, which takes ``L``
cycles, and results finish at least 8 cycles apart, so the walk never holds
the issue.

Factor and solve use lanes 0 to 3 only, so factor does not depend on
``LANES`` and solve depends on it by at most 8 cycles. Their counts were
measured on the RTL by the solver's unit test sweep over ``K' = 1`` to 16,
with second pass code lists that are contiguous, that lack the first code and
that hold every other code. The list does not change the count.

.. list-table::
   :header-rows: 1

   * - ``K'``
     - ``F``
     - ``S``, ``L = 4``
     - ``S``, ``L = 5``
     - ``S``, ``L = 6``
   * - 1
     - 51
     - 371
     - 375
     - 379
   * - 2
     - 111
     - 673
     - 677
     - 681
   * - 3
     - 182
     - 968
     - 972
     - 976
   * - 4
     - 276
     - 1261
     - 1265
     - 1269
   * - 5
     - 431
     - 1540
     - 1541
     - 1545
   * - 6
     - 555
     - 1835
     - 1836
     - 1837
   * - 7
     - 718
     - 2131
     - 2132
     - 2133
   * - 8
     - 915
     - 2426
     - 2427
     - 2428
   * - 9
     - 1241
     - 2791
     - 2792
     - 2793
   * - 10
     - 1467
     - 3017
     - 3018
     - 3019
   * - 11
     - 1769
     - 3324
     - 3325
     - 3326
   * - 12
     - 2110
     - 3631
     - 3632
     - 3633
   * - 13
     - 2649
     - 4181
     - 4182
     - 4183
   * - 14
     - 3033
     - 4468
     - 4469
     - 4470
   * - 15
     - 3509
     - 4778
     - 4779
     - 4780
   * - 16
     - 4034
     - 5151
     - 5152
     - 5153

Factor takes the rows of each block row in groups of up to four (rows 0 to
3, 4 to 7 and so on, never across ``K'``). Inside a group it goes column by
column, and for column ``j`` it takes the group's rows from ``j`` or the
group's first row upward. Columns left of the group's first row are four
independent chains, which hide the 6-cycle recurrence. The triangle inside
the group stays serial, because each d-step needs the pivot and reciprocal
of the one before. The first d-step of a group waits for every pending
factor write on its reads, and the later ones only for the write of their
last word. The rows of ``C2`` follow in groups of four, and the first of
their micro-operations waits for every pivot.

Back substitution runs the ``C2`` terms of a group over rows ``K' - 1`` down
to 0. When an ``L1`` micro-operation of the current group would stall on the
register-file scoreboard, the sequencer issues the next ``C2`` micro-operation
of the following group into the other accumulator instead. The following
group is the next lower group of the same block, or for group 0 the top group
of the next block, whose fill starts at row ``K' - 1``. The last ``C2`` term
of a top group is never used as fill, because it completes column ``K' - 1``.

Substitution loop
~~~~~~~~~~~~~~~~~

An unknown's final micro-operation, issued in cycle ``I``, puts its value in
the broadcast register at ``I + 9`` and in the register files at ``I + 10``.
The register-file scoreboard holds the entry for the five cycles after the
issue, so the micro-operation that reads it issues at ``I + 6`` and takes the
value through the write-through in its operand cycle. The loop is therefore
6 cycles from one unknown's value in the broadcast register to the next.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - unknown ``j``
     - unknown ``j + 1``
   * - ``I``
     - final micro-operation issued
     -
   * - ``I + 1``
     - memory request
     -
   * - ``I + 4``
     - read data, register-file operand and pre-added sums registered
     -
   * - ``I + 5``
     - three 16 x 17 products
     -
   * - ``I + 6``
     - complex sum
     - final micro-operation issued
   * - ``I + 7``
     - accumulate
     - memory request
   * - ``I + 8``
     - lane reduction and initial value
     -
   * - ``I + 9``
     - rounded value in the broadcast register
     -
   * - ``I + 10``
     - register-file write with write-through, reciprocal product
     - read data, operand ``j`` through the write-through
   * - ``I + 11``
     - scaled value rounded
     - products
   * - ``I + 12``
     - result selected for the memory
     - complex sum
   * - ``I + 13``
     - memory write
     - accumulate
   * - ``I + 14``
     -
     - lane reduction and initial value
   * - ``I + 15``
     -
     - rounded value in the broadcast register

No reciprocal lies in the loop, because ``L`` has a unit diagonal and
``D^-1`` is applied on the way to the memory (``I + 10`` to ``I + 12``).

Pivot timing
~~~~~~~~~~~~

The reciprocal unit takes one pivot at a time. A pivot enters it in stage 9
of the micro-operation that finishes the pivot, issued in cycle ``P``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - ``P``
     - final micro-operation of the pivot issued
   * - ``P + 9``
     - rounded pivot enters the reciprocal unit and is normalized
   * - ``P + 10`` to ``P + 17``
     - two CORDIC iterations a cycle
   * - ``P + 11``
     - earliest issue of a micro-operation whose result is scaled by the
       new reciprocal
   * - ``P + 18``
     - ``M`` and ``E`` written to the reciprocal registers, and the code's
       excluded bit set if the pivot is at or below 0
   * - ``P + 19``
     - that micro-operation reads the reciprocal in stage 8

The lead of 11 cycles has no slack, because a lead of 10 reads the
reciprocal in the cycle of its write. A micro-operation that finishes a new
pivot waits until no pivot is pending or in the reciprocal unit. The factor
order never makes it wait (the counts are the same without the rule), but
the rule protects the iterative unit.

Throughput budget
~~~~~~~~~~~~~~~~~

The bound is ``12000 + 48000 / LANES`` cycles a field, 24,000 at four lanes.
The table gives the counts of the workload fields at ``LANES = 4`` from the
formulas above, with the descriptor header and build included. The totals
equal ``LAST_FIELD`` in the testbench's workload run.

.. list-table::
   :header-rows: 1

   * - phase
     - ``wl_1_15``
     - ``wl_8_8``
     - ``wl_15_1``
     - ``wl_none``
     - ``wl_all``
   * - ``K``, cells, ``d``, ``K'``
     - 16, both, 1, 15
     - 16, both, 8, 8
     - 16, both, 15, 1
     - 16, both, 0, none
     - 16, one, 16, none
   * - header and build
     - 568
     - 568
     - 568
     - 568
     - 546
   * - match 1 and correlate
     - 2,834
     - 2,834
     - 2,834
     - 2,834
     - 2,834
   * - factor 1
     - 4,034
     - 4,034
     - 4,034
     - 4,034
     - 4,034
   * - solve 1
     - 5,151
     - 5,151
     - 5,151
     - 5,151
     - 5,151
   * - decide and output 1 launch
     - 637
     - 637
     - 637
     - 637
     - 637
   * - cancel, with factor 2 alongside
     - 3,525
     - 3,099
     - 5,808
     -
     -
   * - match 2
     - 1,666
     - 850
     - 386
     -
     -
   * - solve 2
     - 4,778
     - 2,426
     - 371
     -
     -
   * - output
     - 338
     - 184
     - 30
     - 358
     - 358
   * - total
     - 23,531
     - 19,783
     - 19,819
     - 13,582
     - 13,560
   * - margin to 24,000
     - 469
     - 4,217
     - 4,181
     - 10,418
     - 10,440

``wl_1_15`` is the longest field that the schedule allows, because one
detected code leaves the largest second pass for the least cancel time.
Other splits of 16 codes and exclusions give shorter fields. It meets the
bound by 2.0%, short of the aim of 5% below the bound (22,800). Factor and
solve take 17,472 of its cycles.

Back to back, a field is taken only after the previous field's status
transfer has completed, within the start gap that the interface document
bounds ("Field buffers"). In a sustained run of ``wl_1_15`` fields a field
therefore starts at most every 23,553 cycles (23,554 in the 150 MHz grade),
447 (446) below the bound.

At the other lane counts the totals are as follows.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - bound
     - ``wl_1_15``
     - ``wl_8_8``
     - ``wl_15_1``
     - ``wl_none``
     - ``wl_all``
   * - 5
     - 21,600
     - 23,087
     - 19,691
     - 19,730
     - 13,488
     - 13,466
   * - 6
     - 20,000
     - 22,547
     - 19,151
     - 19,193
     - 12,946
     - 12,924


These are the model's counts. Copies of the testbench with ``LANES`` set to 5
and 6, which are not kept in the repository, measured the same values.
Extra lanes shorten only match and correlate, so the bound falls faster than
the worst field, and only ``LANES = 4`` meets it.

Phase bounds
~~~~~~~~~~~~

The table compares each solver phase at ``K = 16`` and ``LANES = 4`` with
two lower bounds. The product bound is the number of complex products over
the products that the lanes can take in a cycle, eight in match and correlate
and four in factor and solve, where a row word carries one entry a lane. The
recurrence bound is the serial chain. In solve it is the 6-cycle substitution
loop for each of the ``46 K`` unknowns that depend on the one before (``u``
and ``x`` of every block row, ``t``, ``q`` and ``x_0``). In factor it is 24
cycles for each of the ``2 K`` pivots. The first micro-operation scaled by a
pivot's reciprocal issues 11 cycles after the pivot's final micro-operation,
and its entry is written to the factor memory 13 cycles later, where the next
pivot's final micro-operation reads it.

.. list-table::
   :header-rows: 1

   * - phase
     - complex products
     - product bound
     - recurrence bound
     - cycles
   * - match 1 (without loads)
     - 10,912
     - 1,364
     -
     - 1,408
   * - correlate (without loads)
     - 8,056
     - 1,007
     -
     - 1,152
   * - factor
     - 7,376
     - 1,844
     - 768
     - 4,034
   * - solve
     - 16,272
     - 4,068
     - 4,416
     - 5,151

Match and correlate are within 15% of their product bound, and the rest of
their time is the 256 cycles of register-file loads. Factor takes 2.2 times
its product bound. Its groups of four rows leave lane slots empty on short
row words and run the triangle inside each group serially, one pivot after
the other. Solve is 17% above its recurrence bound. These two commands hold
the remaining margin.

Register block
--------------

The register block holds ``CONFIG``, the last field status and the
interrupt flags on ``ctrl_clk``, at the addresses given in the interface
document. This section gives the flags of revision 3 (``ID[15:8]`` reads 3),
which release 4.1 builds as a metal-only ECO of release 4.0. The RTL on the
main line stays at revision 2, and the change is held as the patch
``eco/overrun_rtl.patch`` of the register block. The reference model does
not cover the register block and is not the arbiter for this section.

``IRQ_STATUS[0]`` (done) tells that a field status has arrived, and
``IRQ_STATUS[1]`` (overrun) that a status arrived while bit 0 was still set,
that is, that ``LAST_CODES`` and ``LAST_FIELD`` were overwritten before the
previous field's status was cleared. Each bit has its own enable in
``IRQ_ENABLE``. All four bits, and ``done_irq``, are registers that load at
every edge of ``ctrl_clk``:

::

    arrive    = a field status is taken from the handshake in this cycle
    clear0    = a write of IRQ_STATUS with reg_wdata[0] = 1
    clear1    = a write of IRQ_STATUS with reg_wdata[1] = 1
    done'     = arrive | (done & ~clear0)
    overrun'  = (arrive & done & ~clear0) | (overrun & ~clear1)
    enable'   = reg_wdata[1:0] on a write of IRQ_ENABLE, else enable
    done_irq' = (done' & enable'[0]) | (overrun' & enable'[1])

where a primed name is the value after the edge. Setting a flag wins over
clearing it in the same cycle, and a write of 0 to a bit leaves it as it is.
Because ``done_irq`` is loaded from the values that the flags and enables
take at the same edge, after a control reset it always equals
``|(IRQ_STATUS[1:0] & IRQ_ENABLE[1:0])`` as read.

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - bit 0 before
     - in the same cycle as the arrival
     - bit 0 after
     - bit 1 after
   * - 1
     - write of 0x1
     - 1
     - unchanged
   * - 1
     - write of 0x2
     - 1
     - 1
   * - 0 or 1
     - write of 0x3
     - 1
     - 0

A write of 1 to bit 0 that meets an arrival does not set bit 1. Bit 0 stays
set for the new field, and a status that the new one overwrote before it was
read shows in the count of ``LAST_FIELD``, from which the software counts
losses (interface document, "Registers").

``ctrl_rst_n`` clears both flags, both enables and ``done_irq``, and
``rst_n`` alone leaves them. A status already on its way to the register block
when the core is reset either arrives whole or not at all, as in revision 2,
and if it arrives it counts like any other arrival.

Revision 2 (up to release 4.0) has the done flag and its enable alone.
``IRQ_STATUS[31:1]`` and ``IRQ_ENABLE[31:1]`` read 0 and ignore writes, and
``done_irq`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]``, loaded in the same way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.30 ns (6.667 ns in the 150 MHz grade)
     - everything but the register block
   * - ``ctrl_clk``
     - 16.276 ns
     - register block, asynchronous to ``clk``

Each domain has an asynchronous active-low reset with a synchronizer of two
flip-flops: assertion is immediate and release follows two edges of the
domain's clock. The configuration crosses to the core and the field status
crosses back over four-phase handshakes. Request and acknowledge pass through
two-flip-flop synchronizers, and the data is held stable while the request
is high and is taken under the synchronized request. The handshake data
registers take no reset. What a reset of either domain alone does is given
in the interface document.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper. The enable goes
to the cell's GATE pin and ``scan_en`` to its test pin, SCE. A latch in the
cell passes GATE or SCE while CLK is low and holds it from the rising edge,
and GCLK is CLK gated by the latch. Five unit gates serve the builder,
decision, cancel and lane enables and the builder's tap register, which
shifts the taps in while its gate is open. The register banks have gates of
their own, given in the section "Clock gating".

The modes are ``func`` and ``shift``. Scan capture takes place between
shifts, with ``scan_en`` at 0 and ``test_mode`` still at 1.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - use
     - ``scan_en``
     - ``test_mode``
     - clock gates
     - resets
   * - functional (``func``)
     - 0
     - 0
     - follow their enables
     - through the synchronizers
   * - scan shift (``shift``)
     - 1
     - 1
     - open
     - straight from the pins
   * - scan capture
     - 0
     - 1
     - follow their enables
     - straight from the pins

In ``shift`` both clocks run at 50 MHz, every flip-flop takes its scan input
and every register shifts, the gated banks included. In capture every
flip-flop takes its data input, and a gated bank whose enable is low keeps
its value. ``test_mode`` only bypasses the reset synchronizers. Every
flip-flop is on one of eight scan chains, and each chain stays in one clock
domain.

Clock gating
------------

Flip-flops take 60 mW of the 106.4 mW that release 1.2 draws on the
sustained workload, and the clock tree 22 mW (run record "Power of release
1.2"). Most of it is spent in banks that hold their value through a
recirculating multiplexer and are clocked whenever their unit runs. Every
bank of 16 bits or more that loads in a minority of cycles is therefore
clocked through a gate of its own, and the register is written on the gated
clock without an enable. A gate stuck open then corrupts data that the
testbench sees. The exceptions are the banks of the multiplier pipeline and
the SRAM request registers, which have no enable to replace: their gates
only keep the operands of an unused product, or of an idle SRAM, from
switching, and a gate stuck open changes no result. The SRAM read data
gates replace an enable, but the macro holds its output between reads, so
a read data gate stuck open also changes no result. They are listed as power
only, and the periphery unit bench, which spoils the macro output between
reads, sees them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 10 12

   * - bank
     - gates
     - enable, valid in the cycle before the gated edge
     - kind
     - flip-flop power in release 1.2
   * - lane register file, ``rf[e]``
     - 32 a lane
     - ``write_low`` (even ``e``) or ``write_high`` (odd ``e``) and
       ``write_pair == e / 2``
     - functional
     - 15.2 mW
   * - lane accumulators, ``acc_i[a]`` and ``acc_q[a]``
     - 2 a lane
     - (``acc_enable`` or ``acc_first``) and ``acc_select == a``
     - functional
     - 2.8 mW
   * - lane results
     - 1 a lane
     - ``acc_finish``
     - functional
     - 1.3 mW
   * - lane operand, product and term registers
     - 3 a lane
     - a multiply for the lane in control stage 3, 4 and 5
     - power only
     - 13.4 mW
   * - pivot reciprocal table, solver finish queue, initial and auxiliary
       values, output engine queue
     - one an entry
     - the entry's write (for the output engine's queue, a read returning
       into it or a pop shifting it)
     - functional
     - 7.3 mW
   * - field control: parameters, header, both exclusion masks, output
       launch, pass 2 code list, field count
     - 7
     - the take of a field, the header's last word, the take or the
       solver's finish in factor 1 and the cancel, the end of decide or of
       the output wait, a code entering the list, the field's release
     - functional
     - 1.4 mW with the controller
   * - solver sequencer command
     - 1
     - ``start``
     - functional
     - 
   * - SRAM read data
     - 1 an SRAM
     - read data returning (``read_q``)
     - power only
     - 2.6 mW
   * - SRAM request registers
     - 1 an SRAM
     - a request (``en``)
     - power only
     - 4.8 mW

The register file has a gate for each entry, not for each entry pair,
because a result writes the low or the high entry of a pair alone. Its write
data and the write-through bypass are unchanged. Each gated entry is a
register of its own (``g_entry[e].word``, ``g_acc[a].word_i`` and so on)
that the array reads, because a tool that takes an array written on several
clocks for a memory can't map it to flip-flops.

The design has 234 clock gates: 38 in each lane, 51 in the solver, 7 in the
field controller, 5 in the output engine, 2 at each SRAM and the five unit
gates of release 1.x. Of the unit gates, the builder's tap gate replaces an
enable; the builder, decision, cancel and lane array gates stop units that
hold their own state while idle, so they are power only.

Each enable is formed from registers in the cycle before the edge that it
passes, and reaches the gate's latch while the gate's clock is low. The gate
sits at the root of its bank's branch, so its clock pin is reached earlier
than the bank's flip-flops by the branch below it, and that much of the
cycle is lost to the enable path. The register file enables are decoded from
control stage 4 and the output stage's write port, and the multiplier
enables from control stages 3 to 5, so those enables are a select, a compare
and an AND behind a register. Two enables are deeper: the solver's finish
queue gates take the issue decision of the sequencer (about 40 gate levels),
and the pass 2 code list gate takes ``remaining`` through a 16-to-1 select.
The request gates of the two data memories take their enable from the chip
and descriptor ports through the input unit, within the ports' budgets.
Every enable is timed at its gate by the sign-off's clock gating checks. The
lane gates are cascaded behind the lane array's unit gate. The trees below all gates are balanced against the
ungated branches and the trunk (floorplan document, "Clock trees").

The test pin of every gate is on ``scan_en``, so every gate is open while
the chains shift and scan shift passes through the gated banks as through
any other. In capture each gate follows its enable. A bank whose enable is
low keeps its value, and the enable decodes (about 300 gates and the enable
pins of the 234 clock gates) can be tested by scan patterns like the rest of
the logic. ``scan_en`` reaches the test pins of all 234 gates through its
network (floorplan document, "Scan enable"), and a latch takes its test pin
until the rising edge of its clock. ``scan_en`` must therefore settle at
every gate before the capture edge; the ``shift`` mode times it there, as
at every scan enable (integration notes, "Scan").

From release 3.0 the RTL puts ``scan_en`` on every gate's test pin, and the
two reset synchronizers keep ``test_mode``. Release 2.1 made the same
change as a metal-only ECO of release 2.0's routed layout. Release 2.0
kept ``test_mode`` on the test pins, so its gates stayed open in capture
too, every gated bank loaded on each capture edge and the enable decodes
could not be tested by scan patterns.

The gates' latches hold no state that outlives a cycle, and they take no
reset. During a reset of the core domain the control pipeline and the output
stage are cleared, so no gate of the lanes or the solver opens in the first
cycle after the release. A reset of the control domain alone reaches no
gate.

The lane array's unit gate stays open while the solver is busy, so the
pipeline's stages never stop with a product in flight. The SRAM macros'
enables are already low while idle, and their clock pins stay ungated.

The expected saving is the flip-flop power of each gated bank less the
share of its load cycles (run record "Power of release 1.2", section "Loads
of the register banks"), about 35 mW of flip-flop power, and the leaf
buffers of the clock tree that the gates cut off.

Timing plan
-----------

Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
uncertainty; hold at the slow and the fast corner with 50 ps, because SRAM
input hold times grow faster than cell delays from the fast to the slow
corner. The critical loops are fixed in the microarchitecture. Each lane's
accumulation closes in one cycle behind the two multiplier stages. In match
and correlate the complex-sum stage adds the four real products of both
multipliers in a carry-save step ahead of its adder, so the accumulator and
its loop are unchanged. The
substitution recurrence, from a lane's last product to the next unknown's
value in the register files, is 6 cycles: accumulate, reduction with the
start value, rounding into the broadcast register, and the register-file
write. No reciprocal lies in the loop, because ``L`` has a unit diagonal and
``D^-1`` is applied as each forward result is written back. SRAM read data
goes straight into its capture register.
