Approximation and arithmetic against exact zero forcing
=======================================================

This file is written by ``python3 model/approximation.py --write`` and
must not be edited. ``python3 model/approximation.py --check`` compares a
fresh run with it. Every error is the normalized RMS error in dB of the
first pass symbols against exact zero forcing in floating point, on the
field of each case without noise, leaving out the codes that the
first pass excludes, as in the error column of the test cases. Where
another arithmetic excludes different codes from the model, they are
given with the figure.

Exact block rows
----------------

Bit-exact is the reference model, with ``P = 2``. The floating-point
columns solve the same block ``LDL^H`` with the first ``P`` block rows
exact and the last of them reused for every later block row, without
rounding. With every block row exact (``P = 22``) the error is rounding
noise below -200 dB. The next column gives the fewest exact block rows
for which the floating-point error is below -30 dB, and the last one
the model's arithmetic extended to a third exact block row.

.. list-table::
   :header-rows: 1

   * - case
     - bit-exact
     - float P = 2
     - float P = 3
     - float P = 22
     - P for -30 dB
     - bit-exact P = 3
   * - ``wl_1_15``
     - -21.0
     - -28.1
     - -48.9
     - < -200
     - 3
     - -26.0
   * - ``wl_8_8``
     - -26.7
     - -28.8
     - -47.7
     - < -200
     - 3
     - -33.0
   * - ``wl_15_1``
     - -36.7
     - -68.1
     - -118.6
     - < -200
     - 2
     - -36.3
   * - ``wl_none``
     - -7.2
     - -7.3
     - -15.2
     - < -200
     - 5
     - -12.0
   * - ``wl_all``
     - -50.4
     - -77.7
     - -139.2
     - < -200
     - 2
     - -49.9
   * - ``one_code``
     - -66.2
     - -123.5
     - -185.3
     - < -200
     - 1
     - -66.2
   * - ``full_serving``
     - -51.1
     - -100.0
     - -179.2
     - < -200
     - 2
     - -50.6
   * - ``full_both``
     - 0.0
     - -0.3
     - -7.1
     - < -200
     - 8
     - -6.8
   * - ``two_tap``
     - -12.1
     - -12.1
     - -20.5
     - < -200
     - 5
     - -20.3
   * - ``excluded``
     - -59.5
     - -96.2
     - -143.0
     - < -200
     - 1
     - -59.5
   * - ``qam_edge``
     - -54.8
     - -62.5
     - -100.9
     - < -200
     - 2
     - -54.7
   * - ``two_codes``
     - -64.0
     - -107.0
     - -165.7
     - < -200
     - 1
     - -64.0
   * - ``threshold``
     - -56.4
     - -69.1
     - -109.8
     - < -200
     - 2
     - -56.0
   * - ``saturate``
     - -10.4
     - -80.7
     - -120.9
     - < -200
     - 1
     - -10.4
   * - ``excluded_gap``
     - -53.1
     - -86.7
     - -155.2
     - < -200
     - 2
     - -52.1
   * - ``thr_0``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_43``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_44``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_64``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_414``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_432``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_433``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_434``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_8140``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_8141``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_8192``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_16384``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_32768``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``thr_65535``
     - -61.8
     - -104.0
     - -153.9
     - < -200
     - 1
     - -61.8
   * - ``floor_0``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_74``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_112``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_167``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_168``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_169``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_2048``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_6030``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_8192``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_16384``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_32768``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0
   * - ``floor_65535``
     - -54.3
     - -58.9
     - -88.2
     - < -200
     - 2
     - -56.0

Rounding steps
--------------

The model's first pass was run with one group of steps at a time in
floating point and the rest bit-exact, then with one group at a time
rounded and the rest in floating point. A step in floating point takes
the exact reciprocal and does not round its values. Saturation and the
accumulators' wrap are groups of their own. The pass runs over the codes
that the bit-exact pass keeps.

.. list-table::
   :header-rows: 1

   * - steps
     - ``wl_1_15``
     - ``wl_8_8``
     - ``wl_none``
     - ``full_both``
     - ``two_tap``
     - ``saturate``
   * - every step rounded (bit-exact)
     - -21.0
     - -26.7
     - -7.2
     - 0.0
     - -12.1
     - -10.4
   * - y, R0 and R1 (R scale) in floating point
     - -23.1
     - -28.5
     - -7.2
     - 0.1
     - -12.0
     - -10.4
   * - factor values V (R scale) in floating point
     - -23.6
     - -28.0
     - -8.0
     - -0.5
     - -12.1
     - -10.4
   * - pivots d (R scale) in floating point
     - -23.2
     - -27.6
     - -7.7
     - -0.3
     - -12.0
     - -10.4
   * - u, r, g and q (R scale) in floating point
     - -21.8
     - -26.8
     - -7.5
     - 0.0
     - -12.0
     - -10.4
   * - every R scale value in floating point
     - -28.0
     - -28.7
     - -7.3
     - -0.2
     - -12.0
     - -10.4
   * - reciprocals M, E in floating point
     - -21.1
     - -27.9
     - -7.7
     - -0.2
     - -12.1
     - -10.4
   * - L0, C1, L1 and C2 (L format) in floating point
     - -20.9
     - -27.6
     - -8.0
     - -0.7
     - -12.0
     - -10.4
   * - w, t, x, s and r0 (x format) in floating point
     - -21.0
     - -27.0
     - -7.5
     - 0.0
     - -12.1
     - -10.4
   * - 36-bit wrap of the accumulators in floating point
     - -21.0
     - -26.7
     - -7.2
     - 0.0
     - -12.1
     - -10.4
   * - saturation to 16 bits in floating point
     - -21.0
     - -26.7
     - -7.2
     - 0.0
     - -12.1
     - -63.8
   * - every step in floating point
     - -28.1
     - -28.8
     - -7.3
     - -0.3
     - -12.1
     - -80.7
   * - only y, R0 and R1 (R scale) rounded
     - -25.8
     - -28.2
     - -7.9
     - -0.6
     - -12.0
     - -77.6
   * - only factor values V (R scale) rounded
     - -22.9
     - -27.5
     - -7.0
     - -0.4
     - -12.0
     - -79.2
   * - only pivots d (R scale) rounded
     - -28.0
     - -28.7
     - -7.2
     - -0.3
     - -12.1
     - -81.3
   * - only u, r, g and q (R scale) rounded
     - -28.0
     - -28.6
     - -7.4
     - -0.3
     - -12.1
     - -80.4
   * - only every R scale value rounded
     - -23.7
     - -27.1
     - -7.8
     - -0.6
     - -12.1
     - -77.1
   * - only reciprocals M, E rounded
     - -28.0
     - -28.8
     - -7.4
     - -0.3
     - -12.0
     - -80.5
   * - only L0, C1, L1 and C2 (L format) rounded
     - -27.9
     - -28.9
     - -7.4
     - -0.3
     - -12.1
     - -74.0
   * - only w, t, x, s and r0 (x format) rounded
     - -28.1
     - -28.7
     - -7.4
     - -0.3
     - -12.1
     - -64.1
   * - only 36-bit wrap of the accumulators rounded
     - -28.1
     - -28.8
     - -7.3
     - -0.3
     - -12.1
     - -80.7
   * - only saturation to 16 bits rounded
     - -28.1
     - -28.8
     - -7.3
     - -0.3
     - -12.1
     - -10.4

Scale of y, R0 and R1
---------------------

Here the R scale (``y``, ``R0``, ``R1``, ``V``, ``d``, ``u``, ``r``, ``g``,
``q``) is the accumulator divided by ``2^s`` instead of ``2^9``, in the
same 16 bits. The model's arithmetic runs at two and three exact block
rows over every active code, as in the model.

.. list-table::
   :header-rows: 1

   * - s
     - P
     - ``wl_1_15``
     - ``wl_8_8``
     - ``wl_none``
     - ``full_both``
     - ``two_tap``
     - ``saturate``
     - ``wl_15_1``
   * - 7
     - 2
     - -27.4
     - -28.6
     - -7.2
     - -0.3
     - -12.1
     - 33.8 (excludes 1, 2)
     - -47.2
   * - 7
     - 3
     - -34.1
     - -42.9
     - -15.4
     - -7.6
     - -20.5
     - n/a (excludes 0, 1, 2, 3)
     - -46.5
   * - 8
     - 2
     - -25.5
     - -28.3
     - -7.2
     - -0.2
     - -12.0
     - -0.5
     - -43.9
   * - 8
     - 3
     - -31.7
     - -39.5
     - -14.8
     - -6.6
     - -20.4
     - -0.2
     - -42.4
   * - 9 (specified)
     - 2
     - -21.0
     - -26.7
     - -7.2
     - 0.0
     - -12.1
     - -10.4
     - -36.7
   * - 9 (specified)
     - 3
     - -26.0
     - -33.0
     - -12.0
     - -6.8
     - -20.3
     - -10.4
     - -36.3
   * - 10
     - 2
     - -16.3
     - -25.6
     - -5.5
     - -0.2
     - -12.1
     - -43.4 (excludes none)
     - -30.3
   * - 10
     - 3
     - -19.8
     - -26.3
     - -8.6
     - -8.9
     - -20.7
     - -54.4 (excludes none)
     - -31.4

Memory and cycles
-----------------

Factor memory row words hold ``R1`` and ``R0``, a unit lower triangle for
each exact block row and a coupling block for each block row from 2 to
``P``, with the reciprocals in registers. Products and bounds are those
of the factor command at ``K = 16``, with four products a cycle and a
24-cycle recurrence for each pivot, and the product bound is also
given at ``K' = 15``. The scaled counts are the measured ``F(K)`` times
the ratio of products. The field is ``wl_1_15`` at four lanes, from the
model's cycle estimate with both factor commands at their scaled counts.

.. list-table::
   :header-rows: 1

   * - P
     - row words of 256
     - factor products
     - product bound
     - recurrence bound
     - F(16) scaled
     - product bound at 15
     - F(15) scaled
     - solve products
     - wl_1_15 field
   * - 2
     - 248
     - 7,376
     - 1,844
     - 768
     - 4,034
     - 1,518
     - 3,509
     - 16,272
     - 23,531
   * - 3
     - 352
     - 12,152
     - 3,038
     - 1,152
     - 6,646
     - 2,502
     - 5,784
     - 16,272
     - 28,418
