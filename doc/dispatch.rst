Dispatch and its models
=======================

The control path of the tile is the command queue (``vdsp_cmdq``), the
dispatcher (``vdsp_dispatch``), the event queue (``vdsp_evtq``) and the
AXI4-Lite registers (``vdsp_regs``). This document gives the exact cycles of
that path, the rules that the interface document leaves open, and what the two
Murphi models of the dispatcher found. Cycle numbers count core clock cycles,
and a handshake or issue "in cycle c" completes at the rising edge that ends
cycle c.

Queue and issue
---------------

A command taken in cycle h is held in the port register in cycle h+1 and in
the head register from cycle h+2, when the queue was empty. The head is
checked and issued in cycle h+2, the broadcast register ``issue_cmd`` holds it
in cycle h+3, and the unit starts in cycle h+4. Behind the head and the next
entry a 6-entry FIFO holds the rest, so the port register and the queue hold 8
commands at most. ``cmd_ready`` is registered and does not count the pops of
the current cycle, so it rises one cycle after the entry that frees a place
leaves the queue. ``STATUS`` reports as queue level the commands taken and not
yet issued or rejected, the port register included.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - command taken at the port
     - h
   * - head register valid, checked and issued
     - h+2
   * - ``issue_valid`` and ``issue_cmd`` (unit takes the command)
     - h+3
   * - unit starts
     - h+4
   * - unit raises ``done``
     - d
   * - release register set
     - d+1
   * - busy bits clear, a waiting command issues
     - d+2
   * - completion event on ``evt_data``
     - d+2
   * - rejection decided
     - x
   * - error event arises
     - x+1
   * - ``ERROR`` bit reads 1
     - x+2
   * - error event on ``evt_data``
     - x+3

The check, the issue and the marking of the busy bits close in one cycle. The
checks are computed from the head and next registers in that cycle. A trial
synthesis of the queue, dispatcher and event queue on LVT cells at the slow
corner meets the 1,176 ps clock, and its estimate gives about 400 ps to spare
in a build for speed, so no check is moved into a register ahead of the loop. A release takes one cycle from the
release register to the busy bits, so a command that waits for a bank or a
unit issues exactly two cycles after the owner's ``done``, and back-to-back
independent commands issue one a cycle.

Busy bits are kept per unit as a source and a destination bank mask, so that
the B1 stepping only has to take the source release from the registered
``last_read`` pulse instead of the completion. A lane-group command owns the
twiddle banks as a source, and stream in to the twiddle set owns them as a
destination.

Checks
------

The checks follow the rejection table of the interface document, and the
lowest failing code is reported. A rejection removes the head alone. When a
chained consumer is rejected, its producer then stands at the head and is
checked and run as an ordinary command. The following rules are decided here
because the interface document does not state them.

.. list-table::
   :header-rows: 1

   * - case
     - code
     - reason
   * - ``chain`` set with ``chain_unit`` above 5
     - 1
     - no such unit
   * - lane-group length that is not a power of two, or below ``LANES``
     - 4
     - the lanes split the sequence into equal blocks, and only a
       power-of-two block size moves the lane bits to single address bits
   * - at ``LANES`` = 4, a pattern that moves both lane bits onto one bank bit
       of the set
     - 4
     - the XOR fold would put two lanes in one bank
   * - FFT stage whose ``src_pattern`` is not constant-geometry with shift
       ``op + 1``, or whose ``dst_pattern`` is not linear
     - 4
     - the readers and writers take the pattern from the command
   * - chained pair whose producer result count differs from the consumer's
       ``length``
     - 6
     - one side would wait on the link forever
   * - chained pair whose producer fails its own checks
     - 6
     - the pair cannot be formed
   * - code generator operation 0 as a consumer
     - 6
     - it reads no operand

A chained consumer uses ``src_b`` (add/subtract) and ``dst`` only, since its
first operand comes over the link. A producer uses its sources only, since its
results go over the link. The dot product and the correlation count as one
result. A chained consumer at the head waits while the next entry is empty,
but one that fails codes 1 to 4 is rejected at once.

A chain is never longer than a pair. The pair check sees only the head and
the next entry, so a producer that is itself chained would issue without its
own producer, which stays in the queue and may need the banks of the pair.
With CORDIC fed by add/subtract, add/subtract fed by lane 0, and lane 0
reading the CORDIC's destination, the three would wait on each other until
reset. Such a pair is rejected with code 6, and the producer then heads the
queue as a consumer with its own producer behind it. ``test=chain`` runs this
queue.

Events and ERROR
----------------

Events arise in the cycle in which the event queue sees them: a completion in
the unit's ``done`` cycle, and an error in the cycle after the rejection. They
enter the 16-entry queue at the end of that cycle and leave one a cycle
through the port register, so an event reaches ``evt_valid`` two cycles after
it arises when the queue is empty. ``EVT_COUNT`` counts an event at the edge
that ends its cycle on ``evt_valid``, so a read whose address is taken at that
edge does not include it.

An ``ERROR`` bit is set in the cycle after the event arises. The register port
holds ``clear_pulse`` for one ``lite_clk`` cycle, which is two core cycles,
and the clear acts in the first of them. A bit that is set in that cycle stays
set. ``ERROR[8]`` is set by the stream-in ``tlast`` check and sends no event.
For a beat taken in cycle b it reads 1 from cycle b+2.

Resets
------

Each module takes its domain's registered reset. When the reset register
first samples ``rst_n`` low at edge k, ``cmd_ready`` and ``evt_valid`` are 0
from edge k on, because they are gated by the registered reset, and every
register of the domain is cleared at edge k+1. No command is taken at edge k+1,
and the queue, the busy bits and the event queue are empty afterwards. When
the reset register first samples ``rst_n`` high at edge m, ``cmd_ready`` rises
after edge m+1 and the first command can be taken at edge m+2.

The register port behaves the same on ``lite_clk`` edges. Its ready and valid
outputs are 0 from the edge that first samples ``lite_rst_n`` low, a transfer
under way is dropped, and ``SCRATCH`` is cleared. After the edge that first
samples it high, the first address can be taken on the second ``lite_clk``
edge.

Register port
-------------

Write address and write data are taken separately, and each has its own
ready. A held address or data word drops its ready until the write is served.
One access is served at a time, on the ``lite_clk`` edge after its address
(and, for a write, its data) was taken, and only while no response is
waiting. An access that waits behind a response is served on the ``lite_clk``
edge after the one that takes that response. A read is served first when both
are waiting. The read value is captured at the edge that takes the read
address, so a read whose address is taken at the edge where a write to the
same register takes effect returns the old value. Address bits 1 and 0 are
ignored. A write to a read-only register answers OKAY and changes nothing.

Protocol models
---------------

Two Murphi models in ``model/murphi`` were checked before the dispatcher RTL
was written. ``make model`` runs each under the A0 and the B1 release rule, and
``make model-faults`` runs the deliberately broken rules and fails unless
every one of them gives an error trace. The verifiers are compiled with
``-O2 -mcx16`` and run on 4 threads, and a run past five minutes fails.

The message model (``dispatch_messages.m``) has the firmware, the queue, the
dispatcher, two units and two banks exchanging messages: issue, last read,
completion and link tokens. A message that the receiving state does not
expect is an error. The pipeline model (``dispatch_pipeline.m``) steps the
whole control path once a clock cycle: port register, head and next entry,
issue-and-mark, broadcast register, release registers, and each unit's reads
in flight, data stages and write register. A cycle in which nothing moves once
every command is queued is reported as a deadlock. Both check that no bank is
owned twice, that a unit reads and writes only banks that its command owns,
that every read sees the data of the last earlier writer in queue order, that
commands issue in queue order, and that every command has exactly one event.

.. list-table::
   :header-rows: 1

   * - model
     - release rule
     - states
     - time
     - result
   * - messages
     - A0
     - 1,917,748
     - 13 s
     - no error
   * - messages
     - B1
     - 1,979,544
     - 13 s
     - no error
   * - pipeline
     - A0
     - 7,496,973
     - 83 s
     - no error
   * - pipeline
     - B1
     - 7,522,289
     - 83 s
     - no error

Each broken rule below gave an error trace, and each trace became a case of
the unit bench in ``tests/unit/control`` or a rule of the RTL.

.. list-table::
   :header-rows: 1

   * - broken rule
     - model
     - trace
     - covered by
   * - a chained consumer issues alone, ahead of its producer (the plan before
       design review DR-2)
     - messages, A0
     - the consumer holds its unit and waits on the link, and its producer for
       that unit never issues (deadlock)
     - bench cases ``dr2_overlap``, ``dr2_no_producer`` and ``pair_waits``
   * - a pair is issued without comparing element counts
     - messages, A0
     - a consumer of two elements waits forever on a producer of one
       (deadlock)
     - code 6 for unequal counts, bench case ``pair_counts``
   * - the last read frees the destination banks as well
     - messages, B1
     - the next writer of that bank issues, and the first command then writes
       a bank that it no longer owns
     - the split source and destination masks, bench case
       ``release_to_issue``
   * - the issue check sees the busy bits one cycle late
     - pipeline, A0
     - two commands that name one unit or one bank issue in consecutive
       cycles (unit issued twice, or bank owned twice, depending on the
       search order of the run)
     - the one-cycle loop, bench case ``back_to_back``
   * - the last read frees the destination banks as well
     - pipeline, B1
     - a write lands in a bank that has been released
     - as above
   * - releases act a cycle early, from the ``done`` or ``last_read``
       pulse without the release register
     - pipeline, B1
     - the source release lands on the edge of the last macro read of a
       producer, which then reads a bank it no longer owns
     - the release register, which gives one cycle of margin

The early release of the last row gives no error under the A0 rule (6,697,486
states), because a completion comes only after the command's last write has
landed, so the margin is needed by the B1 source release alone.

The models leave out the following. Each has two units, two banks of one word,
three commands of one or two elements, one source and one destination per
command, and a unit pipeline of two stages instead of the lane's fourteen.
Only one unit stalls, at most once per command, which stands for the stream
ports' back-pressure. The field checks of codes 1, 2 and 4, bank sets of
several banks, the twiddle banks, resets, the register port, the ``ERROR``
register and the event queue's order and depth are not modelled, and the
three commands never fill the queue. The models assume that the firmware never
ends a program with a chained command, which waits at the head for a producer
that never comes. The unit bench covers these parts against the cycle model
``model/dispatch.py``.

Unit bench
----------

``python3 tests/unit/control/run.py`` runs the queue, the dispatcher and the
event queue with stub units in Verilator, and compares every handshake, issue
and event, cycle by cycle, with ``model/dispatch.py``. The directed cases check
the model against the rules above (rejection codes, back-to-back issue, issue
two cycles after a release, both DR-2 cases, a waiting consumer, the pair
count rule, an ``ERROR`` set against a clear, and a core reset in mid-traffic),
and 200 random cases follow. It then runs the register port bench
``tb_regs.sv``. With ``--break-model`` the model releases a cycle early, and
the comparison fails. The same benches also run in the four-state simulator
with the same traces, and there no control output is unknown after reset.
