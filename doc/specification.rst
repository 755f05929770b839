BCW search board specification
==============================

The board refines the vectors of bi-predicted coding units (CUs) for a VVC
encoder and picks each CU's bi-prediction weight (BCW) index. The host sends
original samples, reference windows and jobs over a 12-lane LVDS link. For
every job the board returns the best index, both refined vectors and the cost
over a 2-lane link. Formats, registers and ports are in the BCW search board
interface document. This document gives the behaviour that the bit-exact model
and the RTL share, then the sizes, clocks, resets and pins that follow from
it.

Search
------

Notation
~~~~~~~~

Samples are 10-bit luma. ``O(x, y)`` is the original picture and
``R_l(x, y)`` the reference picture of list ``l``. Reference coordinates are
clamped to the picture before use, so a read beyond an edge returns the
nearest edge sample. Vectors are in quarter samples. For a vector ``v``, the
integer part is ``v >> 2`` (rounding towards minus infinity) and the fraction
``v & 3``. A CU has its top-left sample at ``(x0, y0)``, width ``W`` and height
``H``.

Weight indices
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
   * - List 1 weight ``w``
     - 4
     - 5
     - 3
     - 10
     - -2

The list 0 weight is ``8 - w``. A low-delay picture tests indices 0 to 4 and
any other picture indices 0 to 2. A CU of fewer than 256 samples cannot
signal an index, so its job tests index 0 alone and the index costs no bits.

Search prediction
~~~~~~~~~~~~~~~~~

The search uses a two-tap bilinear prediction with two fraction bits. For CU
sample ``(i, j)`` and vector ``v`` of list ``l``, with ``X = x0 + i + (vx >>
2)``, ``Y = y0 + j + (vy >> 2)``, ``fx = vx & 3`` and ``fy = vy & 3``::

   h(r) = (4 - fx) * R_l(X, r) + fx * R_l(X + 1, r)
   B    = ((4 - fy) * h(Y) + fy * h(Y + 1) + 2) >> 2

``B`` is an unsigned 12-bit value, four times a sample at integer positions.

Search cost
~~~~~~~~~~~

With weights ``c0 = 8 - w`` and ``c1 = w``, the distortion of a vector pair is::

   D = sum over the CU of | 32 * O - c0 * B0 - c1 * B1 |

which is 32 times the sample-domain SAD of the weighted bilinear prediction.
The rate ``Rb`` counts the bits of both vector differences and of the index::

   class(d) = 0 if d = 0, otherwise the bit length of |d|, at most 15
   bits(mv, mvp) = MVD_BITS[class(mvx - mvpx)] + MVD_BITS[class(mvy - mvpy)]
   Rb = bits(mv0, mvp0) + bits(mv1, mvp1) + IDX_BITS[index]

``IDX_BITS[index]`` is zero for a CU of fewer than 256 samples. ``LAMBDA`` has
four fraction bits, and the search cost is::

   Js = D + 2 * LAMBDA * Rb

The factor 2 puts the rate on the same scale as ``D``, since ``D`` is 32 times
a SAD and ``LAMBDA`` is 16 times lambda. ``Js`` is twice the exact cost below
with the bilinear prediction in place of the exact one, so both costs rank a
pair of candidates alike unless their predictions differ.

Fixed-list target
~~~~~~~~~~~~~~~~~

When list ``f`` is held and list ``m`` moves, the hardware stores for every
CU sample the target::

   T = 32 * O - cf * Bf

``T`` lies between -40,920 and 40,920 and is kept in 18 bits. A candidate's
distortion is then the sum of ``|T - cm * Bm|``.

Contexts, passes and steps
~~~~~~~~~~~~~~~~~~~~~~~~~~

A job runs one search context for each index that it tests. A context starts
from the job's two vectors and runs passes. Odd passes move list 1 and hold
list 0. Even passes move list 0 and hold list 1. A pass moves its vector in
three steps of 4, 2 and 1 quarter samples. In a step, the four candidates

   ``c - (s, 0)``, ``c + (s, 0)``, ``c - (0, s)``, ``c + (0, s)``

around the step's centre ``c`` are evaluated in that order (left, right, up,
down), with the held vector unchanged. A candidate replaces the best so far
only if its ``Js`` is strictly lower, so the centre is kept on a tie and the
earlier candidate wins a tie between candidates. The best candidate becomes
the centre of the next step.

The centre's cost at the start of a pass is the best cost of the previous
pass, because the target is exact. Pass 1 has no previous pass, and the cost
of the job's own vectors is evaluated together with the first step's
candidates.

A pass has moved when its final vector differs from its starting vector. The
context ends after a pass that has not moved when the pass before it has not
moved either, and in any case after pass 4.

Exact evaluation and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a context ends, its final vector pair is evaluated with the standard's
eight-tap luma filter and weighted sample prediction (ITU-T H.266, sections
on the luma sample interpolation and the weighted sample prediction
processes) at 10 bits. With ``fL`` the filter of the fraction::

   fraction 0: 0,  0,   0, 64,  0,   0, 0,  0
   fraction 1: -1, 4, -10, 58, 17,  -5, 1,  0
   fraction 2: -1, 4, -11, 40, 40, -11, 4, -1
   fraction 3: 0,  1,  -5, 17, 58, -10, 4, -1

the prediction ``P`` of a list at sample ``(X, Y)`` with fractions
``(fx, fy)`` is::

   both zero:      P = R(X, Y) << 4
   fy zero:        P = (sum_k fL[fx][k] * R(X + k - 3, Y)) >> 2
   fx zero:        P = (sum_k fL[fy][k] * R(X, Y + k - 3)) >> 2
   otherwise:      t(r) = (sum_k fL[fx][k] * R(X + k - 3, r)) >> 2
                   P = (sum_k fL[fy][k] * t(Y + k - 3)) >> 6

with arithmetic shifts. The weighted prediction and the exact cost are::

   Pw = clip(0, 1023, ((8 - w) * P0 + w * P1 + 64) >> 7)
   Je = 16 * sum over the CU of | O - Pw | + LAMBDA * Rb

The job's result is the context with the lowest ``Je``, the lowest index on a
tie. The result carries that index, its two final vectors and its ``Je``.

Window check
~~~~~~~~~~~~

A job is flagged ``OUT_OF_WINDOW`` and not searched when, for either list, the
block at the integer part of its start vector leaves the search range of its
CTU. With ``(cx, cy)`` the CTU's top-left sample and ``V`` equal to 32 rows in
the first release and 40 in the second, the block must satisfy::

   x0 + (vx >> 2)     >= cx - 64        x0 + (vx >> 2) + W <= cx + 192
   y0 + (vy >> 2)     >= cy - V         y0 + (vy >> 2) + H <= cy + 128 + V

The range is checked before clamping to the picture. A list moves in at most
two passes of at most 1.75 samples each, and the eight-tap filter reaches
three samples before and four after, so every read of an accepted job lies
within 7.5 samples of the range. The stored window adds 8 samples on every
side.
