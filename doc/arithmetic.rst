Arithmetic
==========

This page gives every operation bit-exactly, in the order in which the data
meets it. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. ``sat_u(x, n)`` clamps x to 0 to 2^n - 1 and ``sat_s(x, n)`` to
-2^(n-1) to 2^(n-1) - 1. Indices of shifts and taps are taken mod 12.

Base sequence strip
-------------------

Tone n (0 to 11) of an antenna, x = xI + j xQ, is multiplied by the conjugate
base sequence exp(-j phi(n) pi/4) scaled by sqrt 2, so the rotation needs only
additions. The factor (a + jb) is 1+j for phi = -1, 1-j for phi = 1, -1-j for
phi = 3 and -1+j for phi = -3.

::

   yI = a xI - b xQ
   yQ = a xQ + b xI          (18-bit signed)

The sum reaches 65536 only when xI and xQ are both -32768, so 17 bits are not
enough.

The phases are those of the RB-symbol's role (first or second symbol of its
slot).

Twelve-point transform
----------------------

For each antenna::

   X[k] = sum over n of y(n) W^(n k),     W = exp(-j 2 pi / 12)

The product of y with W^r, r = n k mod 12, is (yI c + yQ s) + j (yQ c - yI s)
with c = cos(30 r degrees) and s = sin(30 r degrees). Each product of a
component v with c or s is formed in units of 1/4 as::

   0        ->  0
   1/2      ->  2 v
   sqrt3/2  ->  (887 v) >>> 8
   1        ->  4 v

and negated afterwards where c or s is negative. The twelve terms are added
exactly in 24-bit accumulators, one per bin, cleared at tone 0. After tone 11::

   h[s] = (X[(s + offset) mod 12] + 64) >>> 7      (16-bit I and Q)

where offset is the role's cyclic-shift offset and s is the shift index. The
sum cannot leave 16 bits: the largest accumulator magnitude is 65536 x 4 x
14.93 = 3.91 x 10^6, and 3.91 x 10^6 / 128 < 32768.

Coherent combine
----------------

========================================== ============================
RB-symbol                                  tap g[s]
========================================== ============================
single, hopped pair (either symbol)        h[s]
coherent pair, first symbol                stored, no metrics
coherent pair, second symbol, flag set     h1[s] + h[s] (17-bit)
coherent pair, second symbol, flag clear   h[s]
========================================== ============================

The stored word for antenna a and quarter q (q = 0 to 2) holds taps 4q to 4q+3,
tap 4q+i in bits 32i+31 to 32i (I in the upper half). It lies in SRAM a div 4
at address slot x 12 + (a mod 4) x 3 + q.

Partial metrics
---------------

Over the slice's 16 antennas, for l = 1 to LAGS::

   E[s]    = sum of gI[s]^2 + gQ[s]^2                      (38-bit unsigned)
   C_l[s]  = sum of gI[s] gI[s+l] + gQ[s] gQ[s+l]          (39-bit signed)

Each value is then scaled by the slot's metric scale m and saturated::

   r = 2^(m-1) for m > 0, else 0
   E_out  = sat_u((E + r) >> m, 32)
   C_out  = sat_s((C + r) >>> m, 32)

Four-slice sum and hop add
--------------------------

The spine adds the four slices' values of each shift, and then, for the second
symbol of a hopped pair whose flag was set, the stored first-hop values::

   E = sat_u(E0 + E1 + E2 + E3, 32),  C = sat_s(C0 + C1 + C2 + C3, 32)
   E = sat_u(E + E_first, 32),        C = sat_s(C + C_first, 32)

The RB's saturated bit is set when any slice value or sum is at its rail,
whether or not it overflowed, or the stored first hop had its saturated bit
set.

The metric queue keeps a hopped pair's first-hop values for its slot: energies
in the energy SRAM at slot x 6 + s div 2, cross terms of lag l in the cross-term
SRAM at slot x 6 x LAGS + (l - 1) x 6 + s div 2, shift s in bits 32 (s mod 2) + 31
to 32 (s mod 2).

Candidates
----------

=================== ========================== ==============================
Format              candidate offsets (index)  bits of candidate index i
=================== ========================== ==============================
SR only             0                          SR = 1
one-bit HARQ        0, 6                       HARQ = i
two-bit HARQ        0, 3, 6, 9                 HARQ = 00, 01, 11, 10
one-bit HARQ, SR    0, 6, 3, 9                 HARQ = i mod 2, SR = i div 2
=================== ========================== ==============================

The candidate shift is (m0 + offset) mod 12.

Window metric
-------------

A candidate at shift c with window width W covers taps c, c-1 to c-W+1. A
delayed path moves energy to lower shifts, and the transform's linear phase
turns neighbouring taps of one path by about 165 degrees, so the window adds
its taps with alternating signs::

   M(c) = |g[c] - g[c-1] + g[c-2] ...|^2 summed over antennas
        = sum over i < W of E[c-i]
          + 2 x sum over i < j < W of (-1)^(j-i) C_(j-i)[c-j]

For W = 2 this is E[c] + E[c-1] - 2 C_1[c-1]. M is not clamped. With
``LAGS`` = 2 it lies within -3 x 2^32 to 6 x 2^32, so it fits ``ML_METRIC_WIDTH``
(34 + ``LAGS``) signed bits.

Separated windows and the score
-------------------------------

The slot entry check (Interface, Slot entry checks) rejects every entry in
which a candidate of one user lies in the window of a candidate of another
user, because a window cannot tell that user's direct path on a tap below its
candidate from the covering user's own delayed path. For example, one-bit
users at m0 0 and 1 at width 2, with energy on tap 6 alone, give the
hypotheses (0, 7), (6, 1) and (6, 7) the same information, so no score can
tell which user sent. In every accepted entry each tap lies in the window of
at most one user's candidates, and the score of a hypothesis is the sum of its
users' window metrics M.

Recursion
---------

The search takes users in list order (ascending m0) as a ring, the last next
to the first, and runs one chain for each candidate c1 of user 1 (up to
four)::

   J_1(c)  = M_1(c1) for c = c1, invalid otherwise
   J_u(c)  = M_u(c) + max over valid c' of J_(u-1)(c')

The closure back to user 1 adds nothing, so the final score of a chain is the
largest J_U(cU). The hypothesis with the highest
final score wins. Every compare keeps the lower index on a tie: c' in
candidate order, then chains in order of c1, then cU in candidate order.
Traceback gives each user's candidate. Step values are window metrics, which
fit ``ML_METRIC_WIDTH`` signed bits, and sums fit ``ML_SCORE_WIDTH``
(37 + ``LAGS``) signed bits. The model asserts both widths.

DTX
---

A shift is covered when it lies in the window of any candidate of any user.
With U_n uncovered shifts and their energy sum S_n, and for user u the taps of
its chosen window, their number n_u (the window width) and energy sum S_u,
user u is DTX when::

   16 S_u U_n < T_u n_u S_n        (U_n > 0)
   16 S_u < T_u n_u F              (U_n = 0, F the slot's noise floor)

With zero users an RB gives no decision words.
