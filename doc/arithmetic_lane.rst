Lane arithmetic
===============

A lane computes one serial radix-2 or radix-4 butterfly per two or four
operands, scales and rounds the outputs, and multiplies them by a twiddle
factor. The same multiplier forms the element product and the dot product.
All arithmetic is on two's complement integers, and the reference model
(``model/lane.py``) follows this section bit for bit. A sample word holds I in
bits 31:16 and Q in bits 15:0, as in *Interface of the vector DSP tile*,
section Operations.

Operators
---------

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``sat16(v)``
     - ``v`` limited to -32,768 to 32,767, applied to I and Q separately; when
       it changes a value the command's saturation flag is set
   * - ``rnd15(v)``
     - ``(v + 2^14) >>> 15``
   * - ``scale(v, s)``
     - ``v`` for ``s = 0``, otherwise ``(v + 2^(s-1)) >>> s``
   * - ``x * w``
     - full-precision complex product, ``(xr wr - xi wi) + j (xr wi + xi wr)``

``>>>`` is the arithmetic shift, which rounds toward minus infinity, so
``rnd15`` and ``scale`` round half up.

Twiddle table
-------------

Both twiddle banks of a lane hold the same quarter-wave cosine table of 512
entries for a 2,048-point transform.

.. code-block:: text

   T[m] = min(32767, floor(32768 cos(2 pi m / 2048) + 0.5))    m = 0 to 511
   word k = {T[2k+1], T[2k]}                                   k = 0 to 255

Entry ``T[0]`` is never read. ``model/twiddle.py`` generates the 256 words,
which stream in writes to every twiddle bank. Entries are read as signed 16-bit
values, so a table loaded with other contents gives a defined result.

Twiddle factor
~~~~~~~~~~~~~~

A twiddle exponent ``e`` counts units of ``2 pi / 2048``. The lane takes the
quadrant ``q = e[10:9]`` and the remainder ``r = e[8:0]``. For ``r`` other than
0 it reads ``c = T[r]`` from bank ``2l`` and ``s = T[512 - r]`` from bank
``2l + 1`` in the same cycle, so ``s`` is the sine of ``2 pi r / 2048``. The
index ``i`` of either table lies in word ``i >> 1``, in the upper half when
``i`` is odd.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``cos(2 pi e / 2048)``
     - ``sin(2 pi e / 2048)``
   * - 0
     - ``c``
     - ``s``
   * - 1
     - ``-s``
     - ``c``
   * - 2
     - ``-c``
     - ``-s``
   * - 3
     - ``s``
     - ``-c``

These negations are exact, so an entry of -32,768 gives 32,768.

The forward factor is ``W = cos - j sin`` and the inverse factor (``param0[2]``
set) is ``W = cos + j sin``. The twiddled value is
``y = sat16(rnd15(x * W))``.

When ``r`` is 0 the angle is a multiple of pi/2, nothing is read, and ``W`` is
``1``, ``-j``, ``-1`` or ``j`` (forward, ``q`` = 0 to 3) or ``1``, ``j``,
``-1``, ``-j`` (inverse). The product is then a swap and negation of I and Q
without rounding, and each negation is ``sat16(-v)``, so -32,768 becomes
32,767 and sets the flag. This is the value that ``rnd15(x * W)`` would give
with 1.0 taken as 32,768, which the table cannot hold.

FFT stages
----------

A transform of ``N = 2^n`` points, 16 to 2,048, is a sequence of lane-group
commands, one per stage. Every stage reads its source with the
constant-geometry pattern of its radix (shift 2 for radix 4, shift 1 for
radix 2) and writes its destination linearly, alternating between two bank
sets. The radix-4 stages come first, and when ``n`` is odd one radix-2 stage
comes last.

.. list-table::
   :header-rows: 1

   * - ``N``
     - stages
     - ``param0[11:8]`` of the stages
   * - 16, 64, 256, 1,024
     - ``n/2`` radix-4
     - 0, 2, 4, ... , ``n - 2``
   * - 32, 128, 512, 2,048
     - ``(n-1)/2`` radix-4, then radix-2
     - 0, 2, ... , ``n - 3``, then ``n - 1``

``param0[11:8]`` is ``p``, the base-2 logarithm of the product of the earlier
radices. The block scaling shift ``param0[1:0]`` is normally 2 in a radix-4
stage and 1 in the radix-2 stage, so the transform returns ``X[k] / N``
forward and exactly the inverse DFT, ``(1/N) sum X[k] W^-nk``, for the inverse.

The shift is chosen by firmware for each stage and carried by the stage's own
command to every lane. The lanes measure no block maximum and keep no exponent
from one command to the next, so the stages of two transforms can be queued
in any interleaving, and both lanes of a stage always apply the same shift.
Firmware that runs a smaller shift to keep precision learns of an overflow
from the saturation flag of the stage's completion event, and can repeat the
transform with a larger shift.

After the last stage element ``i`` holds ``X[rev(i)]``, where ``rev``
reverses the ``n`` bits. Reading the result with the bit-reversed pattern
therefore gives natural order, for every mix of radices.

Butterfly
~~~~~~~~~

Sequence index ``g = R b + j`` of a stage with radix ``R`` is operand ``x_j``
of butterfly ``b``. The constant-geometry pattern makes it element
``j N / R + b``. Butterfly ``b`` forms, in full precision (18 bits),

.. code-block:: text

   radix 4:  X_k = (x0 + (-1)^k x2) + t^k (x1 + (-1)^k x3)    k = 0 to 3
   radix 2:  X_0 = x0 + x1,  X_1 = x0 - x1

with ``t = -j`` forward and ``t = j`` inverse. Each output is scaled with
``sat16(scale(X_k, s))`` and then multiplied by its twiddle factor. The
results leave in sequence order and are written linearly, output ``X_k`` in
slot ``R b + slot(k)``.

.. list-table::
   :header-rows: 1

   * - radix
     - outputs in slots 0, 1, 2, 3
   * - 4
     - ``X_0``, ``X_2``, ``X_1``, ``X_3``
   * - 2
     - ``X_0``, ``X_1``

Swapping outputs 1 and 2 turns the base-4 digit reversal of a radix-4
transform into bit reversal.

Twiddle exponent
~~~~~~~~~~~~~~~~

The twiddle exponent of output ``X_k`` of butterfly ``b`` in a stage with
``p = param0[11:8]`` is

.. code-block:: text

   e = ((b >> p) k 2^p 2^(11 - n)) mod 2048

The stages with ``b >> p`` always 0 (the last stage of a transform, the
radix-4 stage when ``n`` is even and the radix-2 stage when ``n`` is odd)
therefore read no twiddles. A stage issued with a smaller ``p`` reads them. In every stage
command that the dispatcher accepts, whatever its size and ``p``, the
exponents lie in quadrants 0 to 2, and the decoded ones are 0 and 512 (a
quarter of a turn). The decoded exponents 1,024 and 1,536 are checked
directly on the lookup.

Element product and dot product
-------------------------------

The element product takes the coefficient ``c[g mod 256]`` as a complex word
from word ``g mod 256`` of twiddle bank ``2l``, I in bits 31:16 and Q in bits
15:0, where ``g`` is the sequence index.

.. code-block:: text

   product:  y[g] = sat16(rnd15(x[g] * c[g mod 256]))
   dot:      y[l] = sat16(rnd15(sum of x[g] * c[g mod 256] over the lane's g))

The dot product adds the full products of I and Q in 44-bit accumulators,
which cannot overflow at 2,048 terms, and rounds once at the end.

Lane split
----------

Lane ``l`` of ``L`` lanes serves the sequence indices ``g`` from
``floor(l x length / L)`` to ``floor((l + 1) x length / L) - 1``. In an FFT
stage every lane's range is a whole number of butterflies. A lane whose range
is empty writes nothing in ops 0 to 2 and writes 0 at element ``l`` in the
dot product. In a chained pair (the lane input ``solo``) lane 0 serves all
``length`` indices and the other lanes none, and only lane 0 writes a dot
product result.

Timing of a lane
----------------

A lane takes one operand and gives one result per cycle. The first result of
a command is valid a fixed number of cycles after the cycle of the first
operand handshake, counted when operands arrive without gaps.

.. list-table::
   :header-rows: 1

   * - op
     - first result valid after the first operand handshake (cycles)
   * - 0 (radix 2)
     - 8
   * - 1 (radix 4)
     - 10
   * - 2 (product)
     - 7
   * - 3 (dot product)
     - 8 after the last operand handshake

With the three cycles of the read path ahead of the lane and the write at the
handshake, a lane's first operand read at a macro and its first result write
are 13 cycles apart in a radix-4 stage, against the specification's limit of
15. ``done`` is a one-cycle pulse in the cycle after the last result
handshake, with ``sat`` valid beside it, and ``last_read`` is a one-cycle
pulse in the cycle after the last operand handshake. A lane with no operands
raises both two cycles after ``start``. Each lane gives exactly one ``done``
per ``start``.

The lane holds up to 11 results that have been taken as operands but not yet
handed over, which covers the pipeline, so a lane whose ``y_ready`` stays high
never lowers ``a_ready`` for lack of room. When ``y_ready`` falls, the lane
stops taking operands once 11 results are pending and loses none.

Accuracy
--------

``python3 -m model.fft`` runs forward and inverse transforms of every size
from 16 to 2,048 points through bank images with two lanes, on random samples
up to 23,000 in I and Q, and compares them with a floating-point DFT. It also
checks the four decoded angles and the order of single tones.

.. list-table::
   :header-rows: 1

   * - points
     - largest error, forward (LSB)
     - largest error, inverse (LSB)
   * - 16
     - 0.91
     - 0.52
   * - 64
     - 0.91
     - 1.12
   * - 256
     - 1.17
     - 1.09
   * - 1,024
     - 1.24
     - 1.38
   * - 2,048
     - 1.48
     - 1.59

The largest error over all sizes was 1.64 LSB of full scale, at 512 points.
With ``--digit-order`` the radix-4 outputs are written unswapped, and the
order check fails, as it must.
