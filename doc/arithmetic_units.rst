Arithmetic of the add/subtract, CORDIC and code generator units
===============================================================

The add/subtract unit, the CORDIC unit and the code generator work on
complex samples with a 16-bit two's complement I in bits 31:16 and Q in bits
15:0 of a word. Each unit takes the ``length`` operands of a command in
sequence order and produces its results in the same order. The reference
model (``model/units.py``) follows this text bit for bit, and the RTL is
checked against it.

Notation
--------

``sat16(v)`` limits ``v`` to -32,768 to 32,767. ``>>`` is an arithmetic
right shift, which rounds toward minus infinity. ``floor`` and ``sqrt`` are
exact. A bit field written ``w[h:l]`` counts from bit 0.

Add/subtract
------------

.. list-table::
   :header-rows: 1

   * - op
     - result ``z``
   * - 0
     - ``I = sat16(a.I + b.I)``, ``Q = sat16(a.Q + b.Q)``
   * - 1
     - ``I = sat16(a.I - b.I)``, ``Q = sat16(a.Q - b.Q)``
   * - 2
     - ``a`` if ``|a|^2 >= |b|^2``, else ``b``
   * - 3
     - ``a`` if ``|a|^2 <= |b|^2``, else ``b``

``|a|^2`` is ``a.I^2 + a.Q^2`` computed exactly (at most 2^31), so a tie is
exact and picks ``a``. The unit compares the sign of
``(a.I + b.I)(a.I - b.I) + (a.Q + b.Q)(a.Q - b.Q)``, which equals
``|a|^2 - |b|^2`` and needs two multipliers instead of four.

The saturation flag of the command is set when ``sat16`` limits any component
of any element of op 0 or op 1. It is 0 for ops 2 and 3. The completion event
carries it.

CORDIC
------

The unit has one pipeline of 16 stages with three 21-bit registers ``x``,
``y`` and ``z`` per stage. Each operation uses them in its own way. The unit
reports no saturation, so the event's flag is 0.

Phase and magnitude (op 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The vector is first turned into the right half plane. Angles are held in ``z``
in units of pi/2^20, so that ``z`` wraps at plus and minus pi.

.. list-table::
   :header-rows: 1

   * - input
     - ``x``
     - ``y``
     - ``z``
   * - ``I >= 0``
     - ``8 I``
     - ``8 Q``
     - 0
   * - ``I < 0``, ``Q >= 0``
     - ``8 Q``
     - ``-8 I``
     - 2^19
   * - ``I < 0``, ``Q < 0``
     - ``-8 Q``
     - ``8 I``
     - -2^19

Stage ``k`` (0 to 15) then rotates the vector toward the x axis. Both updates
use the values before the stage.

.. code-block:: text

   y >= 0:  x' = x + (y >> k)   y' = y - (x >> k)   z' = z + A[k]
   y <  0:  x' = x - (y >> k)   y' = y + (x >> k)   z' = z - A[k]

``A[k]`` is ``round(2^20 atan(2^-k) / pi)``.

.. list-table::
   :header-rows: 1

   * - k
     - A[k]
     - k
     - A[k]
     - k
     - A[k]
     - k
     - A[k]
   * - 0
     - 262,144
     - 4
     - 20,834
     - 8
     - 1,304
     - 12
     - 81
   * - 1
     - 154,753
     - 5
     - 10,427
     - 9
     - 652
     - 13
     - 41
   * - 2
     - 81,767
     - 6
     - 5,215
     - 10
     - 326
     - 14
     - 20
   * - 3
     - 41,506
     - 7
     - 2,608
     - 11
     - 163
     - 15
     - 10

``x`` never exceeds 2^20 and ``z`` wraps modulo 2^21. The results are:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - I (phase)
     - ``((z + 16) >> 5)`` modulo 2^16, in units of pi/32,768; 0 when
       ``I = Q = 0``
   * - Q (magnitude)
     - ``min((x * 39,797 + 2^18) >> 19, 32,767)``

The constant 39,797 is ``round(2^16 / K)``, where
``K = prod(sqrt(1 + 2^-2k))`` over the 16 stages is 1.6467603. An input of
(-32,768, 0) gives the phase -32,768, which is pi.

Measured on the model over 200,000 random inputs, the magnitude is within
1.2 LSB of ``min(sqrt(I^2 + Q^2), 32,767)``. The phase error, measured
against ``atan2`` over 40,000 random inputs for each row below, grows as the
input gets smaller, because ``x`` and ``y`` have only three guard bits.

.. list-table::
   :header-rows: 1

   * - ``sqrt(I^2 + Q^2)`` at least
     - largest phase error (LSB)
   * - 4,096
     - 1.7
   * - 1,024
     - 5.8
   * - 256
     - 22
   * - 64
     - 70

Firmware that needs the phase of small vectors should scale them up first.

Square root (op 1)
~~~~~~~~~~~~~~~~~~

I is read as Q15 in [0, 1). The result is exact:

.. code-block:: text

   I' = floor(sqrt(I * 2^15))   for I >= 0
   I' = 0                       for I < 0
   Q' = 0

For example 16,384 (0.5) gives 23,170 and 32,767 gives 32,767. The unit uses
a restoring digit recurrence, one root bit per stage in stages 0 to 14, with
the partial root in ``x``, the remainder in ``y`` and the remaining operand
bits in ``z``. Stage 15 passes its values on.

Reciprocal (op 2)
~~~~~~~~~~~~~~~~~

The magnitude ``m = |I|`` (1 to 32,768) is normalized by its leading zeros
``s`` as a 16-bit number, so that ``n = m * 2^s`` lies in [2^15, 2^16).

.. code-block:: text

   r  = min(floor(2^30 / n), 32,767)
   I' = r for I > 0, -r for I < 0
   Q' = s
   1 / I = I' * 2^(Q' - 30)   (relative error below 2^-14)

.. list-table::
   :header-rows: 1

   * - I
     - I'
     - Q'
   * - 1
     - 32,767
     - 15
   * - 3
     - 21,845
     - 14
   * - -5
     - -26,214
     - 13
   * - 32,767
     - 16,384
     - 1
   * - -32,768
     - -32,767
     - 0
   * - 0
     - 32,767
     - 16

The quotient comes from a restoring division, one bit per stage, with the
quotient in ``x``, the remainder in ``y`` (starting at 2^14, or 0 for
``I = 0``) and ``{s, n}`` in ``z``. The limit to 32,767 acts only where ``n``
is 2^15, that is where ``m`` is a power of two.

Code generator
--------------

The reference sequence is the Gold sequence of 3GPP TS 38.211, section 5.2.1,
without the offset of 1,600 chips. It restarts for every command.

.. code-block:: text

   x1(n + 31) = x1(n + 3) xor x1(n)                               x1(0) = 1, x1(1..30) = 0
   x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)   x2(k) = param2[k], k = 0..30
   c(n)       = x1(n) xor x2(n)                                   n = 0, 1, 2, ...

``param2[31]`` is ignored. Element ``i`` of a command uses the chips
``c(2i)`` and ``c(2i + 1)``, and the unit steps both registers by two chips a
cycle.

Generation (op 0)
~~~~~~~~~~~~~~~~~

With ``A = param0`` as a signed number and ``-A`` limited to 32,767 for
``A = -32,768``:

.. code-block:: text

   I = A if c(2i) = 0, else -A
   Q = A if c(2i + 1) = 0, else -A

The unit produces ``length`` samples and reads no operand.

Correlation (op 1)
~~~~~~~~~~~~~~~~~~

With ``d(i) = (1 - 2 c(2i)) + j (1 - 2 c(2i + 1))``, the unit accumulates
``x(i) * conj(d(i))`` over the ``length`` operands:

.. code-block:: text

   acc.I += x.I * d.I + x.Q * d.Q
   acc.Q += x.Q * d.I - x.I * d.Q

Each term is at most 2^16 in magnitude, so 2,048 terms stay within 2^27 and
the 30-bit accumulators are exact. The single result is
``sat16(acc.I >> param1[3:0])`` in I and ``sat16(acc.Q >> param1[3:0])`` in
Q. Correlating op 0's own output of amplitude ``A`` over ``L`` elements gives
``I = 2 A L`` and ``Q = 0`` before the shift.

The unit reports no saturation.

Pipelines
---------

Every unit takes one operand (or pair of operands) and produces one result a
cycle in steady state. A result leaves through an output register backed by
a skid register. When ``y_ready`` is low the skid register takes the next
result, and the pipeline stops from the following cycle, so the units' stall
enables come from their own registers and never from ``y_ready``.

The latency counts edges from the edge that takes an operand (or ``start``
for op 0 of the code generator) to the edge after which its result is on
``y_data``.

.. list-table::
   :header-rows: 1

   * - unit
     - latency
     - stages
   * - add/subtract
     - 3
     - operand, sums and differences, partial products, result
   * - CORDIC
     - 19
     - operand, preparation, 16 iterations, gain, result
   * - code generator, op 0
     - 1
     - sequence, result
   * - code generator, op 1
     - 3 after the last operand
     - operand, terms, accumulation, result

``a_ready`` can first be high in the cycle after ``start``. ``last_read`` is
high for one cycle, in the cycle after the last operand is taken (for op 0 of
the code generator, the cycle after ``start``). ``done`` is high for one
cycle, in the cycle after the last result is taken, with ``sat`` valid in the
same cycle. The unit's clock must give the edge that ends the ``done``
cycle, so that ``done`` falls again.
