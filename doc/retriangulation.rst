Re-triangularization arithmetic
-------------------------------

The engine computes the coefficient set of one tone from its channel matrix C
with integers only. The reference model follows this section bit for bit and
the RTL matches the model. The arithmetic is chosen
so that every product has a 16-bit and a 14-bit signed operand, and so that
the reflections computed here are the quantized ones that the lanes apply. L is therefore consistent with
the stored ua, ub and uc rather than with an unquantized QR.

Notation
~~~~~~~~

``rnd(a, n)`` is ``(a + 2^(n-1)) >> n`` with an arithmetic shift for n of 1
or more, and a for n = 0. ``sat(a, n)`` clamps a to the n-bit signed range.
Both act on each part of a complex value. ``rsb(a)`` of a 16-bit value is the
number of consecutive bits directly below the sign bit that equal it (0 to
15), and ``rsb`` of a vector is the smallest over all its parts. For a complex x,
``h(x) = sat(rnd(x, 4), 12)`` and ``energy(x) = Re(x) Re(h(x)) + Im(x) Im(h(x))``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(X)`` is defined for 1 <= X < 2^30 and returns a mantissa Y, an
exponent E and a normalized operand MA.

1. E = floor((29 - msb(X)) / 2), where msb(X) is the position of the highest
   set bit. M = X << 2E lies in [2^28, 2^30).
2. i = M >> 23 (32 to 127) indexes two tables. With ``isqrt`` the integer
   square root (rounded down), ``d = isqrt((2i + 2) << 60) - isqrt(2i << 60)``,
   ``seed[i] = ((d + 2^16) >> 17) << 5`` and ``cube[i] = (seed[i]^3 + 2^28) >> 29``.
   The seed is 2^15 / sqrt(m) at the geometric middle of the interval of m
   that the index covers, to about 10 bits.
3. One Newton step: ``Y = min(32767, ((3 seed[i] << 15) - (M >> 14) cube[i] + 2^15) >> 16)``.
4. MA = M >> 15.

Y approximates 2^(29-E) / sqrt(X) with a relative error below 2^-13. The
multiplier operands use ``y13(Y) = min(8191, rnd(Y, 2))``.

Sort and load
~~~~~~~~~~~~~

The squared norm of column j is ``n[j] = sum over i of |C[i][j]|^2``, exact.
``order`` lists the columns by decreasing n, and equal norms keep the lower
line first. Column k of the working matrix B is line ``order[k]`` shifted left
by ``s[k] + 2``, where s[k] is the rsb of that column's 12-bit parts (11 for
a zero column). B has 16-bit parts, and every value that the reflections
produce stays below 2^14.6 in magnitude.

Householder step
~~~~~~~~~~~~~~~~

Step k (k = 0 to 3) works on the active column x with elements
``x[i] = B[k+i][k]`` for i = 0 to 3 - k.

1. Normalize. ``sigma = rsb(x)`` and ``x' = x << sigma``.
   ``N = sum over i of energy(x'[i])``. If N is 0 the diagonal element is
   zero (see below).
2. ``(YN, EN, -) = rsqrt(N)`` and ``yn = y13(YN)``. Because x' is normalized,
   N lies in [2^24, 2^29] and EN is 0, 1 or 2.
3. Pivot. ``tau = rsb(x[0])``, ``p0 = x[0] << tau`` and
   ``A = energy(p0)``. If A is 0, ``W = 16384`` and ``T = 0``. Otherwise
   ``(YA, EA, MA) = rsqrt(A)``, ``ya = y13(YA)``,
   ``W = sat(rnd(p0 ya, 15 - EA), 16)``, ``S = rnd(MA ya, 13)`` and
   ``T = sat(rnd(S yn, 10 + EA - EN + tau - sigma), 18)``.
   W is the phase of the pivot in Q1.14 and T is ``|x[0]| / ||x||`` in Q0.16.
4. ``Cf = sat(rnd(W yn, 14), 14)``, the feedback factor of the row.
5. Reflection vector (k < 3 only).
   ``X[i] = sat(rnd(x'[i] yn, 15 - EN), 16)`` is the unit vector in Q1.14,
   ``(Yq, -, -) = rsqrt(65536 + T)`` and ``q = y13(Yq)``.
   ``u[0] = sat(rnd(X[0] q + W q, 17), 12)`` and
   ``u[i] = sat(rnd(X[i] q, 17), 12)`` for i of 1 or more.
   Step 0 gives uc, step 1 gives ub and step 2 gives ua.
6. Reflect (k < 3 only). For every column j > k, with b the rows k to 3 of
   column j, ``p = sat(rnd(sum over i of conj(u[i]) b[i], 10), 16)`` and
   ``b[i] = sat(b[i] - rnd(u[i] p, 10), 16)``.

Feedback row
~~~~~~~~~~~~

Row k of L (k = 1 to 3) is formed in step k from the elements above the
diagonal of column k, ``R[j] = B[j][k]`` for j < k, which are final after
step k - 1. ``F[j] = -conj(R[j]) Cf`` for k = 1 and 2, and
``F[j] = +conj(R[j]) Cf`` for k = 3, because the last diagonal element is not
reflected. With ``base = 19 - sigma - EN``, the row exponent e[k] is the
smallest e in 0 to 3 for which every part of ``rnd(F[j], base + e)`` lies in
[-2048, 2047], and L[k][j] is that value. If no e fits, e[k] is 3, the parts
are ``sat(rnd(F[j], base + 3), 12)`` and the saturated flag is raised.

Zero diagonal
~~~~~~~~~~~~~

If N is 0 in step k, the active column is exactly zero. Row k of L is zero
with e[k] = 0, the reflection vector of the step is zero (a reflection that
changes nothing) and the zero-diagonal flag is raised. An all-zero matrix
therefore gives order 0, 1, 2, 3 and an otherwise empty set.

Packing
~~~~~~~

The set is packed as the section Coefficient set layout gives, with the
reserved bits at zero. The engine raises STATUS.COEF_SATURATED when a tone
has the saturated flag and STATUS.ZERO_DIAGONAL when a tone has the
zero-diagonal flag.

Accuracy
~~~~~~~~

The model tests compare each step with a floating-point Householder step
that starts from the same quantized reflections. The reflection elements are
within 1 LSB in the first step and within 3 LSB in every step of channels
with a condition number below 20, and ``u^H u`` is within 0.006 of 2.

L is measured against the feedback that the stored reflections actually
produce: the complex distance of E[k][j] / E[k][k] from L[k][j], in LSB of
row k (2^e / 1024), where E is C^H times the product of the stored
reflections in encoding order. For channels with a condition number below
20 the mean is below 0.6 LSB and 99.9% of the elements are within 3.6 LSB,
and no element of the 995,091 such channels drawn was further than 8.23 LSB.
``python3 -m model.accuracy --channels 500000 --symbols 0 --seed 2`` drew
500,000 channels whose parts are uniform over the 12-bit range and whose
condition number is below 20 (mean 0.584, 99.9% within 3.52, worst 8.23
LSB), and 500,000 diagonal-dominant channels, the model tests' kind:
diagonal elements of magnitude 600 to 1500, the others at most 0.1, 0.3 or
0.6 times 1500, all with uniform phases (the 495,091 with a condition number
below 20: mean 0.463, 99.9% within 2.50, worst 6.87 LSB). The error grows
with the condition number: the diagonal-dominant channels above 20 reached
11.56 LSB.

Precoding through the lane arithmetic then leaves a receiver error, the mean
distance of the received point, divided by E[k][k] and reduced modulo 2M,
from the sent point, of 1.136 LSB of the constellation for the uniform
channels and 0.905 LSB for the diagonal-dominant ones, against 1.124 and
0.899 LSB for a floating-point Householder QR of the same column order
quantized to the same formats, about 1% more (``python3 -m model.accuracy
--channels 80000 --symbols 10 --seed 1``: 80,000 channels of each class, 10
symbols each).

Engine schedule
~~~~~~~~~~~~~~~

The engine (``thp_retri``) works on two tones at once. Even cycles belong to
one tone and odd cycles to the other, and each tone has its own working
matrix, reflection vectors, feedback rows and scalars. Two complex
multiply-accumulators serve both tones. Unit 0 takes the elements of the even
rows and unit 1 those of the odd rows, and a sum over rows adds the product of
unit 0 into the accumulator of unit 1 in the same cycle. A complex product
(xr + j xi)(yr + j yi) is formed exactly from its four real products, the
real part as ``xr yr - xi yi`` and the imaginary part as ``xr yi + xi yr``,
with no addition ahead of the multipliers (THP engine design review, R35).

Seen from one tone, the result of an operation can be used two of its own
cycles later, and a reciprocal square root four of its own cycles after the
operation that produces its operand. The working matrix is held in sorted
column order. The column measure of a step (sigma, tau and the zero tests) is
collected while the elements of the next active column are written, so the
step can use it in its first cycle.

Each feedback element is computed twice. A trial product, truncated to
``base - 1`` bits, gives the row exponent, and the final product is rounded at
``base + e[k]`` and saturated to 12 bits by the multiply-accumulator itself.

=========== ============== ===========================================================
Phase       Own cycles     Work
=========== ============== ===========================================================
load        9              two elements a cycle, scaled by ``s + 2``, in sorted order
step 0      26             reflection uc, columns 1 to 3
step 1      22             row 1 of L, reflection ub, columns 2 and 3
step 2      17             row 2 of L, reflection ua, column 3
step 3      15             row 3 of L, then the set is packed
=========== ============== ===========================================================

The program of one tone is 89 of its own cycles (178 clock cycles), so the
sustained interval is 89 cycles per tone when beats are available.

While the two tones run, the next matrix is collected from six beats. Its
column norms are formed in cycles in which neither unit has work, two elements
at a time, and the norm sorter only adds, compares and finds the column
shifts. A tone starts to load when its matrix is sorted and its context is
idle.

The six words of a set leave in tone order on ``coef_*``. The next tone of a
context may load while the words of its last tone leave, and its first step
waits until they have been taken, so a lane that holds ``coef_ready`` low
delays that context and, once both wait, the start of the next tones.
``busy`` rises in the cycle after ``start`` and falls after the last word of
the update has been taken. The flags ``saturated`` and ``zero_diagonal`` pulse
once per tone, in tone order, when the set is packed.

============================================== =====================
Figure                                         Value
============================================== =====================
program of one tone                            178 cycles
sustained interval                             89 cycles per tone
64-tone update, start to last word (measured)  5768 cycles, 90.1 per tone
============================================== =====================
