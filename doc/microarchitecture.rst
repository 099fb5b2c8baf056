Microarchitecture
=================

This document describes how the tile is built inside: the modules, the
interfaces between them and the pipeline timing. The port-level behaviour is
in the Interface document, and the arithmetic in the Lane arithmetic and Unit
arithmetic documents.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``vdsp_tile``
     - top: port registers, reset registers, ``lite_clk`` gate, unit and
       crossbar clock gates, chain link multiplexers, macros
   * - ``vdsp_pkg``
     - command layout, unit codes, error codes
   * - ``vdsp_cmdq``
     - command port register and 8-entry queue; head and second entry as
       registers
   * - ``vdsp_dispatch``
     - checks, issue-and-mark loop, unit and bank busy bits, release, chained
       pairs, broadcast registers, error events
   * - ``vdsp_evtq``
     - event collection, 16-entry queue, event port, ``ERROR``, ``EVT_COUNT``
   * - ``vdsp_regs``
     - AXI4-Lite slave and register file on ``lite_clk``
   * - ``vdsp_rxbar``
     - one reader per unit read port (``vdsp_agen``, bank request, bank-side
       and port-side read data registers, return buffer); address multiplexer
       per bank
   * - ``vdsp_wxbar``
     - one writer per unit write port (``vdsp_agen``); address and data
       multiplexer per bank; twiddle broadcast
   * - ``vdsp_agen``
     - address generator: sequence index to bank and word for a set and
       pattern
   * - ``vdsp_lane``
     - one lane: ``vdsp_bfly`` into ``vdsp_cmac``, twiddle and coefficient
       reads from its own two twiddle banks
   * - ``vdsp_bfly``
     - serial radix-2/4 butterfly with block scaling
   * - ``vdsp_cmac``
     - complex multiply, accumulate, round and saturate
   * - ``vdsp_addsub``
     - complex add, subtract, larger and smaller magnitude
   * - ``vdsp_cordic``
     - pipelined CORDIC: phase and magnitude, square root, reciprocal
   * - ``vdsp_codegen``
     - Gold sequence generator, QPSK mapper and correlator
   * - ``vdsp_sin``, ``vdsp_sout``
     - AXI4-Stream input and output, two samples a beat
   * - ``vdsp_sram``
     - wrapper of one ``fakeram7_256x32`` macro
   * - ``vdsp_clkgate``
     - wrapper of the integrated clock gate, test enable on ``scan_en``

Broadcast and completion
------------------------

The dispatcher issues through two broadcast registers, ``issue_cmd`` (the head)
and ``issue_cmd2`` (the producer of a chained pair), each with a valid bit
that is high for one cycle. A unit, and every reader and writer that serves
it, takes the command whose ``unit`` field is its own in the cycle the valid
bit is high, keeps the fields it needs, and starts in the next cycle.

Each unit returns a one-cycle ``done`` pulse, and with it the command's
saturation flag. ``done`` is raised in the cycle after the last result of the
command has been handed to its writer, or over the chain link. The writer
holds that result in its write register, so the last write lands on the edge
that ends the ``done`` cycle. The dispatcher registers the release at the same
edge, so the write is always in the bank before any release takes effect.

The ``last_read`` pulse of a unit comes from the read crossbar. It is
registered, one cycle long, and raised in the cycle after every reader of the
unit has issued its last bank read. A0 registers it in the dispatcher
(``last_read_q``), where only an assertion reads it. It is the source release
of the B1 stepping, so ``last_read_q`` carries a keep attribute. Without it
synthesis removes the register and, behind it, the crossbar's last-read logic
(26 flops and about 50 gates), which B1 could not rebuild from 30 spare
gates. The dispatcher keeps a
registered release pulse per unit for each of the two kinds. The unit cores
have ``last_read`` and ``y_last`` outputs of their own, which the top leaves
unconnected.

Streams between units and crossbars
-----------------------------------

Every unit core sees its operands and results as element streams with
``valid``, ``ready`` and 32-bit data, in sequence order. A reader turns a
source set and pattern into an operand stream, a writer turns a result stream
into bank writes, and a chained pair joins the producer's result stream to the
consumer's first operand stream through the consumer's link register. Each
producer records the unit of the consumer that issued with it, and only that
consumer's link register takes its results and drives its ready. The consumer
of an earlier pair can still be busy when the producer's unit starts again,
for example a stream out held by ``m_axis_tready``, and it must not take the
new pair's results.

.. list-table::
   :header-rows: 1

   * - signal
     - direction at the unit
     - meaning
   * - ``start``, ``cmd``
     - in
     - command taken from the broadcast register
   * - ``a_valid``, ``a_data``, ``a_ready``
     - in, in, out
     - first operand stream
   * - ``b_valid``, ``b_data``, ``b_ready``
     - in, in, out
     - second operand stream (add/subtract)
   * - ``y_valid``, ``y_data``, ``y_last``, ``y_ready``
     - out, out, out, in
     - result stream, ``y_last`` on the command's last result
   * - ``done``, ``sat``
     - out
     - completion pulse and saturation flag

A writer writes an element into its bank at the edge where the result stream
hands it over, so it never holds ``y_ready`` low. Only the chain link and the
stream ports exert back-pressure. A reader issues a bank read only when its
return buffer has room for the data, so it never loses a word.

Lane group
~~~~~~~~~~

Lane ``l`` of ``LANES`` serves the sequence indices ``g`` from
``l x length / LANES`` to ``(l + 1) x length / LANES - 1`` in order, with
``p(g)`` as the address for its reads and its writes. In every cycle the lanes
of a group are at the same step, so their addresses differ only in the lane
bits of ``g``, which the pattern moves to single address bits; they never meet
in a bank. All lanes start in the same cycle and nothing stalls them when they
read and write banks, so they stay in step. The dot product writes one result
per lane at element ``l`` of the destination. In a chained pair the group
uses lane 0 alone, in sequence order.

Each lane reads its two twiddle banks directly, twiddle bank ``2l`` for the
cosine and ``2l + 1`` for the sine, at most one word each a cycle and none
for an angle that is decoded. The product and dot product take the
coefficient ``c[i mod 256]`` from bank ``2l`` and read no sine.

Stream units
~~~~~~~~~~~~

Stream in has two writers, one for the even and one for the odd elements of
the sequence, and stream out two readers alike. In a chained pair they pass
one sample a cycle over the link. ``vdsp_sin`` takes a ``linked`` input with
its start, which is high when it starts as the producer of a chained pair.
It then hands the two halves of each beat over the link one after the other
instead of to its two writers together. A producer's ``dst`` is unused, so
with ``linked`` high the unit counts ``(length + 1) / 2`` beats even where
``dst`` names the twiddle set.

Banks and crossbars
-------------------

A data bank is owned by at most one command at a time, and within a command the
patterns keep the two accesses of a cycle in different banks, so the address
multiplexer of a bank is an AND-OR of the requests that select it. An
assertion in each crossbar checks that at most one request selects a bank in a
cycle. Read data pass a bank-side register next to the macro and a port-side
register next to the unit, so each bank's read data leave its channel as one
32-bit bus and all read multiplexing is at the port side. Edge 0 below is the
unit's start edge, at which the reader takes the command from the broadcast
register, and the request is at the bank in the cycle after it.

.. list-table::
   :header-rows: 1

   * - edge
     - read path
   * - 0
     - reader's request register set, address generator loaded
   * - 1
     - macro reads the address from the bank's multiplexer
   * - 2
     - bank-side register
   * - 3
     - port-side return buffer

The request, macro and bank-side stages have no enable and never stall. A
reader counts the reads in flight and issues one only when the return buffer
has room for it and for every read before it, so a word that leaves the macro
always moves on to the buffer two edges later. When a unit stalls, its words
wait in its own return buffer and never at the macro output or in the shared
bank-side register. A bank is therefore finished with a read two edges after
the read's request, which the early source release of B1 relies on. An
assertion in each reader checks that the return buffer never overflows.

Clock gating
------------

Each unit has a root clock gate behind ``vdsp_clkgate``. Its enable is a
register in the ungated domain that is 1 while the unit is busy or while the
core reset is active, so the unit sees reset edges and starts one edge after
issue. Both crossbars and the twenty SRAMs sit behind one more root gate,
``u_gate_xbar``, which is open while any unit is busy or the core reset is
active. Every bank access comes from a crossbar or a busy lane, so the macros
lose no edge they need. The ``lite_clk`` gate
is enabled by the ``lite_phase`` port register alone. It is not opened by a
reset, because a full-rate ``lite_clk`` during reset would break the 2.353 ns
timing of the register port's reset fan-out, and ``lite_phase`` already gives
the register port its reset edges. Synthesis adds leaf gates
throughout, and the scan swap stage ties the test enable of each to
``scan_en``.
