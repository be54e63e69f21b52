Arithmetic of a candidate
=========================

A lane evaluates one candidate in the steps below, bit for bit. The reference model (``model/``) implements them, and the RTL must match the model at every port. The forward and inverse transforms, the dequantization and the LFNST follow ITU-T H.266 (Versatile Video Coding), clause 8.7 (scaling, transformation and array construction process), at a bit depth of 10. The dependent quantizer's decisions and the rate model are the encoder's own and do not affect conformance.

Notation
--------

``N`` is the block width (4 or 8) and ``L = log2(N)``. ``clip16(v)`` limits ``v`` to -32768 to 32767. ``>>`` is an arithmetic shift of a two's complement value. ``C[r][c]`` is the coefficient at row ``r`` (vertical frequency) and column ``c`` (horizontal frequency). Residual sample ``x[y][x]`` is at row ``y`` and column ``x``.

Transform matrices
------------------

The matrices are those of H.266, clause 8.7.4 (transformation process for scaled transform coefficients). Row ``k`` is basis function ``k``.

DCT-II, N = 4::

    64  64  64  64
    83  36 -36 -83
    64 -64 -64  64
    36 -83  83 -36

DCT-II, N = 8::

    64  64  64  64  64  64  64  64
    89  75  50  18 -18 -50 -75 -89
    83  36 -36 -83 -83 -36  36  83
    75 -18 -89 -50  50  89  18 -75
    64 -64 -64  64  64 -64 -64  64
    50 -89  18  75 -75 -18  89 -50
    36 -83  83 -36 -36  83 -83  36
    18 -50  75 -89  89 -75  50 -18

DST-VII, N = 4::

    29  55  74  84
    74  74   0 -74
    84 -29 -74  55
    55 -84  74 -29

DST-VII, N = 8::

    17  32  46  60  71  78  85  86
    46  78  86  71  32 -17 -60 -85
    71  85  32 -46 -86 -60  17  78
    85  46 -60 -78  17  86  32 -71
    86 -17 -85  32  78 -46 -71  60
    78 -71 -17  85 -60 -32  86 -46
    60 -86  71 -17 -46  85 -78  32
    32 -60  78 -86  85 -71  46 -17

DCT-VIII is derived from DST-VII: ``DCT8[k][n] = (-1)^k x DST7[k][N-1-n]``.

The candidate number selects ``Mh`` (horizontal) and ``Mv`` (vertical) as in :doc:`interface`.

Forward transform
-----------------

Rows first, then columns::

    s1 = L + 1
    t[y][k] = clip16((sum_n Mh[k][n] x[y][n] + (1 << (s1-1))) >> s1)
    s2 = L + 6
    C[k][c] = clip16((sum_y Mv[k][y] t[y][c] + (1 << (s2-1))) >> s2)

The output is 4 (8x8) or 8 (4x4) times the orthonormal transform, so a distortion in the coefficient domain is 16 or 64 times the same distortion in samples.

Scan order
----------

Coefficients are coded in the up-right diagonal scan of H.266, clause 6.5.3. For a 4x4 block, scan position ``p`` is at (row, column)::

    p :  0     1     2     3     4     5     6     7
        (0,0) (1,0) (0,1) (2,0) (1,1) (0,2) (3,0) (2,1)
    p :  8     9     10    11    12    13    14    15
        (1,2) (0,3) (3,1) (2,2) (1,3) (3,2) (2,3) (3,3)

An 8x8 block is four 4x4 sub-blocks taken in the same order over a 2x2 grid, with sub-block 0 at (0,0), 1 at (1,0), 2 at (0,1) and 3 at (1,1). Scan position ``n = 16 sb + p`` is at row ``4 sbrow + prow`` and column ``4 sbcol + pcol``.

Forward LFNST (candidates 5 and 6)
----------------------------------

The kernel ``K`` is number ``2 x set + (candidate - 5)`` of the kernel memory, with ``nIn`` = 48 inputs for 8x8 and 16 for 4x4 and 8 outputs. Input ``j`` is read from the primary coefficients at position ``(r_j, c_j)``:

* 8x8: ``j < 32`` gives ``(j >> 3, j & 7)``, and ``j >= 32`` gives ``(4 + ((j-32) >> 2), (j-32) & 3)``.
* 4x4: ``(j >> 2, j & 3)``.

With the transpose flag set, row and column are swapped, so input ``j`` is ``C[c_j][r_j]``. Then::

    y[i] = clip16((sum_j K[i][j] in[j] + 64) >> 7)      for i = 0..7

and ``y[i]`` is placed at 4x4 scan position ``i`` of the top-left sub-block. Every other coefficient of the block is zero. The quantizer then allows only level 0 at scan positions 8 and above.

Dependent quantizer
-------------------

The quantizer runs the four-state trellis of H.266 dependent quantization over the scan positions from ``N^2 - 1`` down to 0, in the order in which a decoder parses them. Level ``k`` at state ``s`` leads to state ``T[s][k & 1]`` with::

    T = { {0, 2}, {2, 0}, {1, 3}, {3, 1} }

States 0 and 1 use quantizer Q0, whose reconstruction points are even multiples of the step. States 2 and 3 use Q1, whose points are odd multiples (and zero).

Per-coefficient values
~~~~~~~~~~~~~~~~~~~~~~

For the coefficient ``c`` at scan position ``n``, with ``a = |c|``::

    qp1   = QP + 1
    ls    = LS[qp1 % 6] << (qp1 / 6)        LS = {40, 45, 51, 57, 64, 72}
    qs    = QS[qp1 % 6]                      QS = {26214, 23302, 20560, 18396, 16384, 14564}
    sh    = L + 2
    z     = (a x qs) >> (20 + qp1/6 - sh)
    kA0   = z >> 1,        kB0 = kA0 + 1     (Q0)
    kA1   = (z + 1) >> 1,  kB1 = kA1 + 1     (Q1)

For each quantizer ``q``, the even one of ``kAq`` and ``kBq`` is its even candidate ``e_q`` and the odd one is its odd candidate ``o_q``. A level takes the sign of ``c`` (positive when ``c`` is 0). The distortion of a level of magnitude ``m`` under quantizer ``q`` is::

    D(0)   = a^2
    D(m)   = (a - (((2m - q) x ls + (1 << (sh-1))) >> sh))^2   for m > 0

(The trellis takes this unsigned form for both signs. The normative reconstruction below rounds negative values slightly differently. The trellis only ranks candidates with it.)

At scan positions 8 and above of an LFNST candidate, only level 0 exists.

Rate of a level
~~~~~~~~~~~~~~~

The rate depends on the position and on values carried by the path that reaches the state ``p`` in which the level is coded:

* ``sigma = max(0, p - 1)``, the significance context set of the state.
* ``d``, the diagonal class of the position: 0 where row + column = 0, 1 where it is 1 or 2, and 2 otherwise.
* the template ``t1``, ``t2``, the magnitudes of the two levels that the path coded last (in coding order), each limited to 15. Their sum ``s`` gives the template class ``tc`` = 0 for ``s`` = 0, 1 for ``s`` <= 2, 2 for ``s`` <= 6, and 3 otherwise, and the Rice parameter ``r = {0, 0, 1, 2}[tc]``.
* ``B``, the path's remaining budget of context-coded bins (112 for 8x8 and 28 for 4x4 at the start).

H.266's context selection uses five spatial neighbours. We take the path's last two levels in coding order instead, which tracks the same local energy and keeps the loop's selection to a small multiplexer.

The rate table (:doc:`interface`) holds 128 unsigned bytes ``R[]`` in units of 1/16 bit::

    sig(sigma, d, tc, b) = R[24 sigma + 8 d + 2 tc + b]
    gt1(d, tc, b)        = R[72 + 8 d + 2 tc + b]
    par(tc, b)           = R[96 + 2 tc + b]
    gt3(tc, b)           = R[104 + 2 tc + b]

The length of the bypass code of a value ``v`` with Rice parameter ``r`` is::

    len(v, r) = (v >> r) + 1 + r                    if (v >> r) < 5
              = 2 g + r + 7                         otherwise, with
                u = v - (5 << r),  g = floor(log2((u >> (r+1)) + 1))

The rate ``R16`` in 1/16 bit of magnitude ``m`` and the context-coded bins ``bins`` it uses are, with ``B >= 4`` (regular coding)::

    R16  = sig(sigma, d, tc, m > 0)
         + (m > 0 ? gt1(d, tc, m > 1) + 16 : 0)
         + (m > 1 ? par(tc, m & 1) + gt3(tc, m > 3) : 0)
         + (m > 3 ? 16 len((m - 4) >> 1, r) : 0)
    bins = 1 + (m > 0) + 2 (m > 1)

and with ``B < 4`` (bypass coding)::

    R16  = 16 (len(m, r) + (m > 0))
    bins = 0

The 16 for ``m > 0`` is the sign bit. The model codes the significance of every position and leaves out the position of the last significant coefficient, whose bits differ little between candidates of one block.

Cost of a transition
~~~~~~~~~~~~~~~~~~~~

The trellis weights the rate with lambda rounded to three significant bits. With ``lambda`` as programmed (units of 1/16)::

    le = 0, lm = lambda                          if lambda < 8
    le = bitlen(lambda) - 3, lm = lambda >> le   otherwise
    hs = 4 (8x8) or 2 (4x4)
    dsh(D) = D << (hs - le)   if hs >= le,   else D >> (le - hs)
    J = cost[p] + dsh(D(m)) + lm x R16

``J`` is ``2^(hs-le)`` times the true cost ``D + lambda R`` in the coefficient domain, up to the rounding of lambda and of ``dsh``. It fits in 42 bits. A path's rate fits in 16 bits whatever the table holds. At most 28 coefficients of an 8x8 block can use four context-coded bins (at most 1,564 each), and the rest are bypass coded (at most 544 each) or cost at most 255, which bounds the rate at 63,376.

The trellis
~~~~~~~~~~~

Each state ``s`` carries ``valid``, ``cost`` (42 bits), ``rate`` (the path's sum of ``R16``, 16 bits), ``t1``, ``t2`` and ``B``. At the start, only state 0 is valid, with cost 0, rate 0, ``t1 = t2 = 0`` and the full budget.

At each position, each target state ``t`` chooses among three options, in this order:

.. list-table::
   :header-rows: 1

   * - Target
     - Option 0
     - Option 1
     - Option 2
   * - 0
     - state 0, level 0
     - state 0, ``e_0``
     - state 1, ``o_0``
   * - 2
     - state 1, level 0
     - state 1, ``e_0``
     - state 0, ``o_0``
   * - 1
     - state 2, level 0
     - state 2, ``e_1``
     - state 3, ``o_1``
   * - 3
     - state 3, level 0
     - state 3, ``e_1``
     - state 2, ``o_1``

An option exists when its state is valid and its level exists. The target takes the option of least ``J``, and the lowest option number on a tie. A target with no option is not valid. The chosen option from state ``p`` with magnitude ``m`` gives::

    cost[t] = J
    rate[t] = rate[p] + R16
    t1[t]   = min(m, 15)
    t2[t]   = t1[p]
    B[t]    = B[p] - bins

and its option number is kept for the traceback. All targets update together from the values before the position. Each state keeps a single survivor, whose template and budget decide later rates, so the chosen path is the least-cost path among the survivors and not always the least-cost path overall.

After position 0, the final state is the valid state of least cost, the lowest on a tie. The traceback walks from position 0 to ``N^2 - 1``. At each position the kept option of the current state gives the level and the state ``p`` in which it was coded, and ``p`` becomes the current state for the next position. The candidate's rate is ``rate`` of the final state.

Eligibility
~~~~~~~~~~~

A candidate other than 0 is eligible only if some level at scan position 1 or above is nonzero. H.266 parses ``mts_idx`` and ``lfnst_idx`` only when more than the DC coefficient is coded, so a candidate with its only level at position 0 would be decoded as DCT-II.

Dequantization
--------------

With the level ``k`` and the state ``p`` in which it was coded (flat scaling, ``m`` = 16 folded into the shift)::

    dz = 2k - sign(k) x (p >> 1)
    D[r][c] = clip16((dz x ls + (1 << (sh-1))) >> sh)

Inverse LFNST (candidates 5 and 6)
----------------------------------

With ``y[i]`` the dequantized coefficient at 4x4 scan position ``i`` (0 to 7)::

    out[j] = clip16((sum_i K[i][j] y[i] + 64) >> 7)      for j < nIn

``out[j]`` goes to the position of input ``j`` of the forward LFNST, transposed in the same way, and every other coefficient is zero.

Inverse transform
-----------------

Columns first, then rows::

    g[y][c] = clip16((sum_k Mv[k][y] D[k][c] + 64) >> 7)
    rec[y][x] = (sum_k Mh[k][x] g[y][k] + 512) >> 10

``rec`` always fits in 16 bits.

Cost
----

::

    SSE  = sum over the block of (x[y][x] - rec[y][x])^2
    cost = min(SSE + ((lambda x rate) >> 8), 2^33 - 1)

``lambda x rate / 256`` is lambda times the rate in bits, since lambda is in units of 1/16 and the rate in 1/16 bit.
