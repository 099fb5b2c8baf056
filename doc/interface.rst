Interface of the vector DSP tile
================================

The tile ``vdsp_tile`` is a vector DSP with a command queue, a dispatcher,
``LANES`` FFT lanes (2 in this build), an add/subtract unit, a CORDIC unit, a
code generator with correlator, and sample streams in and out. Sixteen data
banks and ``2 x LANES`` twiddle banks, each 256 words of 32 bits, hold the
vectors. This document specifies everything that is visible at the ports and
registers. It is the reference for firmware, for the testbench and for the
reference model.

Ports
-----

Every port is registered at the tile boundary. Inputs are sampled on the
rising edge of their clock and outputs change only after that edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``lite_phase``
     - in
     - 1
     - ``clk``
     - high in every second core cycle, one cycle ahead of the ``lite_clk`` edge
   * - ``lite_rst_n``
     - in
     - 1
     - ``lite_clk``
     - register-port reset, synchronous, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - command port, valid/ready
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 16
     - ``clk``
     - event port, no back-pressure
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, in, out, in
     - 64, 1, 1, 1
     - ``clk``
     - AXI4-Stream sample input
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, out, in, out
     - 64, 1, 1, 1
     - ``clk``
     - AXI4-Stream sample output
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``lite_clk``
     - AXI4-Lite write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``lite_clk``
     - AXI4-Lite write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``lite_clk``
     - AXI4-Lite write response
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``lite_clk``
     - AXI4-Lite read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``lite_clk``
     - AXI4-Lite read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - ``clk``
     - scan shift enable and sixteen chains; ``scan_en`` is 0 in function

Clocks
------

``lite_clk`` is made inside the tile from ``clk`` by a root clock gate whose
enable is ``lite_phase`` after its port register. The SoC drives
``lite_phase`` high in every second core cycle. When ``lite_phase`` is high
in the cycle that ends with core edge k+1, ``lite_clk`` rises together with
core edge k+2. ``lite_clk`` therefore rises on every second ``clk`` edge, with
a period of 2.353 ns, and the AXI4-Lite port samples and drives on those
edges only. Both clocks leave one tree root, so every transfer between them is
synchronous. While ``scan_en`` is 1 the gate passes every ``clk`` pulse.

The gate has no other enable. It is not opened by either reset, and
``lite_phase`` has no reset of its own, so ``lite_clk`` keeps its 2.353 ns
period while ``rst_n`` or ``lite_rst_n`` is low. The SoC must keep
``lite_phase`` toggling through both resets, because the register port
resets only on ``lite_clk`` edges.

Resets
------

Both resets are synchronous and active low, and each is registered once at
its port. ``rst_n`` must be held low for at least 4 ``clk`` cycles and
``lite_rst_n`` for at least 4 ``lite_clk`` cycles. Every ready and valid
output of a domain is 0 from the edge that first samples its reset low. The
reset takes effect at the next edge, and no handshake of that domain
completes on it. The first transfer after a reset can complete on the second
edge after the reset is first sampled high.

.. list-table::
   :header-rows: 1

   * - event
     - core domain (``clk``)
     - register port (``lite_clk``)
   * - ``rst_n`` low
     - queue, dispatcher, units, streams and events are cleared; ``cmd_ready``,
       ``s_axis_tready``, ``m_axis_tvalid`` and ``evt_valid`` are 0; commands
       accepted before the reset are dropped without events; bank contents are
       kept
     - keeps working; ``STATUS``, ``ERROR``, ``CMD_COUNT`` and ``EVT_COUNT``
       read their reset values; a write to ``ERROR`` has no effect
   * - ``lite_rst_n`` low
     - keeps working; ``ERROR`` keeps its bits
     - ``s_axil_awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid``
       are 0; a transfer under way is dropped; ``SCRATCH`` is cleared

Commands
--------

A command is 128 bits on ``cmd_data``. It is taken on a rising edge where
``cmd_valid`` and ``cmd_ready`` are both 1. ``cmd_valid`` must stay high and
``cmd_data`` stable until it is taken. The queue holds 8 commands, and
``cmd_ready`` is 0 while it is full.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``unit``
     - 0 lane group, 1 add/subtract, 2 CORDIC, 3 code generator, 4 stream in,
       5 stream out; other values are rejected
   * - 7:4
     - ``op``
     - operation of the unit (below)
   * - 15:8
     - ``tag``
     - returned in the command's event
   * - 21:16
     - ``src_a``
     - first source bank set
   * - 27:22
     - ``src_b``
     - second source bank set (add/subtract only)
   * - 33:28
     - ``dst``
     - destination bank set
   * - 34
     - ``chain``
     - the first source is the output of the unit ``chain_unit``
   * - 38:35
     - ``chain_unit``
     - producer of a chained command
   * - 39
     -
     - reserved, 0
   * - 51:40
     - ``length``
     - number of elements, 1 to 2,048
   * - 53:52
     - ``src_pattern``
     - address pattern of the sources: 0 linear, 1 strided, 2 bit-reversed,
       3 constant-geometry
   * - 55:54
     - ``dst_pattern``
     - address pattern of the destination
   * - 59:56
     - ``src_shift``
     - stride exponent or radix bits of ``src_pattern``, ignored for the
       linear and bit-reversed patterns
   * - 63:60
     - ``dst_shift``
     - stride exponent or radix bits of ``dst_pattern``, ignored for the
       linear and bit-reversed patterns
   * - 79:64
     - ``param0``
     - unit parameter
   * - 95:80
     - ``param1``
     - unit parameter
   * - 127:96
     - ``param2``
     - unit parameter

Bank sets
~~~~~~~~~

A bank set field is ``{size[1:0], base[3:0]}``. Size 0, 1 and 2 name an
aligned set of 2, 4 or 8 data banks starting at data bank ``base``, which must
be a multiple of the set size. Size 3 names the twiddle banks and is accepted
only as the destination of stream in. Bank sets that a command does not use,
and their patterns and shifts, are ignored and need not be valid.

A vector of ``length`` elements occupies one set from element 0. Element
``a`` of a set of ``S = 2^s`` banks is held in bank ``base + f(a)`` at word
``a >> s``, where ``f`` is the XOR of the ``s``-bit groups of the 11-bit
address:

.. code-block:: text

   f(a) = (a ^ a>>s ^ a>>2s ^ ... ) & (S - 1)
   8 banks: f(a) = (a ^ a>>3 ^ a>>6 ^ a>>9) & 7

Two addresses that differ in exactly one bit therefore lie in different banks.
A set holds at most ``256 x S`` elements.

Address patterns
~~~~~~~~~~~~~~~~

A unit walks the sequence index ``i`` from 0 to ``length - 1`` and touches
element ``p(i)`` of the set. For every pattern but linear, ``length`` must be a
power of two, ``N = 2^n``.

.. list-table::
   :header-rows: 1

   * - pattern
     - ``p(i)``
     - use
   * - linear
     - ``i``
     - any length
   * - strided, shift t (0 to n)
     - ``i`` rotated left by ``t`` within ``n`` bits, that is
       ``(i * 2^t) mod N + (i * 2^t) div N``
     - stride ``2^t`` with wrap to the next start, matrix transpose
   * - bit-reversed
     - ``i`` with its ``n`` bits reversed
     - reading an FFT result in natural order
   * - constant-geometry, shift r (1 or 2, at most n)
     - ``i`` rotated right by ``r`` within ``n`` bits
     - operands of a radix-``2^r`` FFT stage

Every pattern is a permutation of the ``n`` index bits, so the consecutive
elements ``2k`` and ``2k+1`` of a sequence differ in one address bit and lie
in different banks. The stream units and the lane group rely on this. Strides
that are not a power of two are not offered. Any fixed bank map puts two
addresses of some such stride in one bank (with 8 banks, elements 0 and 72
both lie in bank 0), and the crossbars cannot serialize two accesses to one
bank.

Operations
~~~~~~~~~~

Samples are complex, 16-bit two's complement I in bits 31:16 and Q in bits
15:0 of a word. ``sat16`` limits a value to -32,768 to 32,767 and sets the
command's saturation flag when it acts. ``rnd15(x)`` is
``(x + 2^14) >>> 15``. The arithmetic is specified exactly in the
specification's section on arithmetic, and the reference model follows it bit
for bit.

.. list-table::
   :header-rows: 1

   * - unit
     - op
     - function
     - sources, destination
   * - lane group
     - 0
     - radix-2 FFT stage
     - ``src_a`` constant-geometry, shift 1; ``dst`` linear
   * - lane group
     - 1
     - radix-4 FFT stage
     - ``src_a`` constant-geometry, shift 2; ``dst`` linear
   * - lane group
     - 2
     - element product ``y[i] = sat16(rnd15(x[i] * c[i mod 256]))``
     - ``src_a`` any pattern; ``c`` from the twiddle banks; ``dst`` any
   * - lane group
     - 3
     - dot product per lane ``y[l] = sat16(rnd15(sum x[i] * c[i mod 256]))``
     - ``src_a``; one result per lane at element ``l`` of ``dst``
   * - add/subtract
     - 0, 1
     - ``z[i] = sat16(a[i] + b[i])``, ``sat16(a[i] - b[i])``
     - ``src_a``, ``src_b`` with the same pattern; ``dst``
   * - add/subtract
     - 2, 3
     - ``z[i]`` is the operand of larger (2) or smaller (3) magnitude, ``a`` on a tie
     - as above
   * - CORDIC
     - 0
     - phase and magnitude: I = angle in units of pi/32,768, Q = magnitude
     - ``src_a``, ``dst``
   * - CORDIC
     - 1
     - square root of I (Q15, negative inputs give 0); Q = 0
     - ``src_a``, ``dst``
   * - CORDIC
     - 2
     - reciprocal of I (see the specification), Q = exponent
     - ``src_a``, ``dst``
   * - code generator
     - 0
     - QPSK reference sequence from a Gold generator, amplitude ``param0``,
       seed ``param2[30:0]``
     - ``dst``
   * - code generator
     - 1
     - correlation with the same sequence, ``y[0] = sat16(sum x[i] * conj(d[i]) >>> param1[3:0])``
     - ``src_a``; one result at element 0 of ``dst``
   * - stream in
     - 0
     - ``length`` samples from ``s_axis``, two a beat (element ``2k`` in
       bits 31:0); into the twiddle set one word a beat, bits 31:0 of beat
       ``k`` written to word ``k`` of every twiddle bank
     - ``dst``
   * - stream out
     - 0
     - ``length`` samples to ``m_axis``, two a beat, ``tlast`` on the last
       beat, bits 63:32 of the last beat 0 when ``length`` is odd
     - ``src_a``

FFT stages take ``param0[1:0]`` as the block scaling shift, ``param0[2]`` as
inverse (conjugate twiddles), and ``param0[11:8]`` as the base-2 logarithm of
the product of the radices of the earlier stages. The stage sequence, the
twiddle exponents and the twiddle table are given in the specification.

Outside a chained pair, stream in takes one beat a cycle while
``s_axis_tvalid`` stays high, and stream out sends one beat a cycle while
``m_axis_tready`` stays high.

The dot product and the correlation write their results to the elements given
above whatever ``dst_pattern`` and ``dst_shift`` say, and neither field is
checked. The size rule of code 2 does not apply to their destination, but its
alignment does, and for the dot product so does the minimum of ``LANES``
banks. The base bits of the twiddle set, ``dst_pattern`` and ``dst_shift`` do
not change the word addresses of a twiddle load, although the pattern and
shift are checked as for any destination.

Rejection
~~~~~~~~~

The dispatcher checks the head of the queue before it issues it. A command
that fails a check is removed from the queue without running, and an error
event with its tag and the code below is sent.

.. list-table::
   :header-rows: 1

   * - code
     - cause
   * - 1
     - unknown unit or operation
   * - 2
     - invalid bank set: misaligned base, twiddle set where it is not allowed,
       a set too small for ``length``, or a lane-group set of fewer than
       ``LANES`` banks
   * - 3
     - overlapping bank sets within the command (sources with destination, or
       ``src_a`` with ``src_b``)
   * - 4
     - invalid length or pattern: length 0 or over 2,048, a pattern other than
       linear with a length that is not a power of two, a shift out of range,
       an FFT length outside 16 to 2,048, an FFT stage whose source is not
       constant-geometry with shift op + 1 or whose destination is not
       linear, a lane-group length that is not a power of two of at least
       ``LANES``, or, at four lanes, a lane-group source or destination
       pattern that moves the two lane bits of ``i`` (its top two bits) to
       address bits that are equal modulo ``s`` of the set, so that two lanes
       would meet in one bank
   * - 5
     - a chained command whose next queue entry is not a command of
       ``chain_unit``
   * - 6
     - a chained pair whose bank sets overlap, whose element counts differ,
       whose producer fails its own checks, or whose units cannot be chained
       (FFT stages, stream out as producer, stream in or code
       generation as consumer, a producer that is itself chained, or a
       producer of the consumer's own unit)

A ``chain_unit`` above 5 is code 1. A chained command whose ``chain_unit``
names its own unit is rejected with code 6 when the next entry is a command
of that unit, and with code 5 when it is a command of another unit. Where
several checks fail, the lowest code is sent. An FFT stage given as a chained
consumer is still checked as a stage, so a source or destination pattern or a
length that a stage does not allow gives code 4, not 6. A rejection removes
the head alone, so the producer behind a rejected consumer is then checked and
run as an ordinary command.

Issue and release
~~~~~~~~~~~~~~~~~

Commands issue in queue order, at most one a cycle (a chained pair counts as
one). The head issues when its unit is idle and none of its banks is owned. A
command owns every data bank of its sets, and a lane-group command or a stream
in to the twiddle set also owns the twiddle banks, from issue until release.
In this stepping (A0) a command releases all its banks and its unit when it
completes. A release takes effect in the cycle after the completion, so a
command that waits for a bank issues at the earliest two cycles after the
cycle in which the owner completed.

A chained consumer issues together with the producer behind it in the queue,
when both units are idle and all banks of both are free. If only the
consumer has arrived, the dispatcher waits for the next command. The pair
passes samples over a valid/ready link without the banks. Each command of the
pair sends its own completion event.

Events
------

Every command taken sends exactly one event, unless a core reset drops it.

.. list-table::
   :header-rows: 1

   * - bits
     - completion
     - error
   * - 15
     - 0
     - 1
   * - 14
     - saturation flag of the command (lanes, add/subtract)
     - 0
   * - 13:12
     - 0
     - 0
   * - 11:8
     - unit
     - error code
   * - 7:0
     - tag
     - tag

Events that arise in the same cycle leave in this order: the error event,
then completions by ascending unit code. They wait in a 16-entry queue and
leave one a cycle. At most 7 events can arise in one cycle and at most 14 can
be pending, so the queue never overflows.

Registers
---------

The AXI4-Lite port has 12-bit byte addresses and 32-bit data, and address
bits 1:0 are ignored. Reads and writes of mapped registers answer OKAY (a
write to a read-only register changes nothing), and of other addresses SLVERR
with read data 0. Write strobes other than ``4'b1111`` act on the lanes given.
Write address and write data may arrive in either order; reads and writes are
served one at a time, a read first when both are waiting.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5644_5350
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] ``LANES``, [15:8] data banks (16), [23:16] twiddle banks
   * - 0x008
     - ``STATUS``
     - RO
     - [3:0] queue level, [13:8] unit busy bits by unit code, [31:16] data bank
       owned bits
   * - 0x00C
     - ``ERROR``
     - W1C
     - [k] for error code k (1 to 6), [8] stream-in ``tlast`` mismatch,
       [15] reserved (B1 saturation flag, 0 in A0)
   * - 0x010
     - ``CMD_COUNT``
     - RO
     - commands taken since core reset, modulo 2^32
   * - 0x014
     - ``EVT_COUNT``
     - RO
     - events sent since core reset, modulo 2^32
   * - 0x018
     - ``SCRATCH``
     - RW
     - no function; cleared by ``lite_rst_n``

``STATUS``, ``ERROR`` and the counters live in the core domain and are read
as they stand at the ``lite_clk`` edge that takes the read address. An
``ERROR`` bit that the core sets in the same cycle as a write of 1 clears it
stays set. A write clears its bits once, however long ``lite_clk`` is.

Stream in sets ``ERROR[8]`` when ``s_axis_tlast`` is 1 on a beat other than
the command's last, or 0 on its last. The samples are written all the same.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two commands name one bank
     - the later waits until the earlier releases it
   * - a release and an issue on one bank in one cycle
     - the issue waits one cycle
   * - a core set and an AXI4-Lite clear of one ``ERROR`` bit in one cycle
     - the bit stays set
   * - events that arise together
     - error first, then completions by unit code
   * - a chained pair
     - issues in one cycle; both events as the units complete
   * - a read and a write waiting on AXI4-Lite
     - the read is served first
   * - an access in the first cycle after a reset ends
     - held by the ready output until the domain has left reset, then taken
   * - a parity mismatch and a clear of ``ERROR[9]`` in one cycle (parity
       derivative)
     - the bit stays set and ``PARITY_ADDR`` takes the new mismatch
   * - mismatches in several banks in one cycle (parity derivative)
     - ``PARITY_ADDR`` takes the lowest bank number
   * - a write of ``PARITY_INJECT`` and a bank write in one cycle (parity
       derivative)
     - the order is free, so firmware changes the register only while the
       banks that it selects are not written

Parity derivative
-----------------

The parity derivative (``vdsp_tile_parity``) has the B1 behaviour and these
additions. Its ports are those of A0.

Each bank word has two parity bits beside its 32 data bits. Bit 32 is the even
parity of bits 31:16 (I, or the upper twiddle entry) and bit 33 that of bits
15:0 (Q, or the lower entry). Every write stores both bits of its data, and
every read of a data bank by a unit (lanes, add/subtract, CORDIC, code
generator, stream out) and every twiddle bank read by a lane is checked. A
lane reads a twiddle bank only for a coefficient or for an angle that is not
decoded (specification, section Memories), so a decoded angle, the sine bank
in an element product and a last radix-2 stage read nothing and check
nothing. Both halves of a word that is read are checked, also the half that a
lane leaves unused. A word whose bit 32 differs from the parity of its bits
31:16 has an I mismatch, and one whose bit 33 differs from the parity of bits
15:0 a Q mismatch. The data are used as read.

A word that has not been written since power-up holds unknown parity, and a
read of it may or may not report a mismatch. Firmware must therefore write
every word of a bank that it will read. Resets keep the banks and their parity
bits.

A mismatch has three effects:

* ``ERROR[9]`` is set (sticky, write 1 to clear, like the other bits);
* the completion event of the command whose unit read the word has bit 13 set,
  whether the read was its first or its last (in a chained pair, the event of
  the unit that read the bank);
* ``PARITY_ADDR`` records the mismatch when ``ERROR[9]`` is 0 in that cycle or
  a write of 1 to ``ERROR[9]`` acts in that cycle.

``ERROR[9]``, and ``PARITY_ADDR`` when it records the mismatch, hold it before
the completion event that carries bit 13 arises.

Bit 13 of an error event stays 0. The registers differ from the base tile as
follows. All other addresses answer as in the base tile, so 0x01C and 0x020
still answer SLVERR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
     - reset
   * - 0x004
     - ``CONFIG``
     - RO
     - as in the base tile, and [24] 1 for parity (0 on the other levels), so
       it reads 0x0104_1002
     - none
   * - 0x00C
     - ``ERROR``
     - W1C
     - as in B1, and [9] parity mismatch
     - 0, by ``rst_n``
   * - 0x024
     - ``PARITY_ADDR``
     - RO
     - [7:0] word address, [12:8] bank (0 to 15 for DB0 to DB15, 16 to 19 for
       TW0 to TW3), [16] I mismatch, [17] Q mismatch, other bits 0
     - 0, by ``rst_n``
   * - 0x028
     - ``PARITY_INJECT``
     - RW
     - [19:0] bank select (bit k for bank k, numbered as in ``PARITY_ADDR``),
       [30] invert the I parity, [31] invert the Q parity, other bits read 0
     - 0, by ``lite_rst_n``

Writes of ``PARITY_ADDR`` answer OKAY and change nothing, as for the other
read-only registers. ``PARITY_ADDR`` lives in the core domain and is read as it
stands at the ``lite_clk`` edge that takes the read address, like ``ERROR``,
so it reads 0 while ``rst_n`` is low.

While ``PARITY_INJECT`` selects a bank with bit 30 or bit 31 set, every write to
that bank stores the selected parity bits inverted, until the register is
written again or cleared. A stream-in load of the twiddle set writes all four
twiddle banks, and each selected one gets inverted bits. A write of the
register acts on every bank write that issues after its write response.
Firmware changes it only while no command writes the banks that it selects or
deselects. Nothing else in the tile reads the register.

When several checked words mismatch in one cycle, ``ERROR[9]`` is set once and
``PARITY_ADDR`` records the one in the lowest bank, with its own halves. No bank
is read by two units in one cycle.

.. list-table::
   :header-rows: 1

   * - event
     - ``ERROR[9]`` and ``PARITY_ADDR``
     - ``PARITY_INJECT``
   * - ``rst_n`` low alone
     - cleared
     - keeps its value, so writes after the reset still store inverted bits
   * - ``lite_rst_n`` low alone
     - kept
     - cleared, so writes store correct parity from the core edge after the
       ``lite_clk`` edge that clears it
