Specification
=============

The vector DSP tile ``vdsp_tile`` is one of twelve identical tiles in the
baseband SoC of a 5G small cell. The modem's control core sends it 128-bit
vector commands, and a command queue and dispatcher issue them to the units,
which work on sample vectors held in twenty SRAM banks. The tile is built in
ASAP7 for 850 MHz, with about 50,000 standard cells at two lanes and twenty
``fakeram7_256x32`` macros. It is hardened flat as one level, because a flat
run takes minutes at this size, flat timing needs no assembly, and the metal
respin of the B1 stepping then touches one database.

The method follows "A Flexible and Fast Software Implementation of the FFT on
the BPE Platform". The lanes use the serial butterfly of its section IV.A, the
banks and parallel lanes follow section IV.E, and the dispatcher releases
resources as in section III.A. The behaviour at the ports and registers is
specified in the Interface document, and the modules and their interfaces in
the Microarchitecture document. This document gives the rest of the design,
with its sizes, margins and budgets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1,176 ps (850 MHz) at the slow corner, SS, 0.63 V, 100 C
   * - register clock ``lite_clk``
     - 2,353 ps (425 MHz), divided synchronously from ``clk``
   * - scan shift clock
     - 10 ns (100 MHz)
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the macros
   * - modes
     - ``func`` and ``shift``
   * - scan
     - 16 chains, none more than 10% longer than the shortest, with clock
       gating throughout
   * - outline
     - about 3:2, at 53% starting utilization of cells and macros
   * - pin edges
     - stream in west, stream out east, command, event and AXI4-Lite north
   * - layers
     - M2 to M7 for signals, M8 and M9 for power
   * - threshold voltage
     - SLVT in at most 25% of cells
   * - idle power
     - standard-cell power with clocks running and the queue empty at most
       15% of that of the sustained workload
   * - static IR drop
     - at most 3% of the supply on each rail, with each SRAM at 3 mW
   * - spare cells
     - at least 2% of standard-cell area, a group within 25 um of any point
       of the logic area, spare flops clocked and on the chains
   * - lane latency
     - at most 15 cycles from a lane's first operand read to its first result
       write
   * - 1,024-point FFT
     - at most 2,660 cycles at two lanes and 1,380 at four, from the
       handshake of the first stage command to the last completion event.
       Both allow the same 100 cycles of fill.
   * - B1 changes
     - at most 30 gates each, all from spare cells, with the layers through M1
       unchanged

The port budgets are given under `Timing plan`_.

Sizing
------

The parameter ``LANES`` sets the size. It was planned at 2 and may be 1, 2
or 4, whichever brings the first synthesis nearest 50,000 cells. The first
synthesis gave 42,919 cells at one lane, 51,558 at two and 68,856 at four
(runs ``synth_lanes1``, ``synth_lanes2`` and ``synth_lanes4``), so ``LANES``
is 2. Each lane has
two twiddle banks, so the tile holds ``16 + 2 x LANES`` macros (twenty at two
lanes). A transform stage of N points takes ``N / LANES`` cycles, so a
1,024-point transform of five radix-4 stages takes 2,560 cycles at two lanes
and 1,280 at four, plus fill. The sizes, budgets and floorplan below are
worked out at two lanes.

Clocks and modes
----------------

The tile has one clock input, ``clk``, which runs at 1,176 ps in ``func`` and
10 ns in ``shift``. ``lite_clk`` is made from ``clk`` by the root clock gate
``u_lite_gate``, whose enable is ``lite_phase_q``, the port register of
``lite_phase``. ``lite_clk`` therefore rises on every second core edge and is
high for the high phase of ``clk`` (SDC ``-edges {1 2 5}``). The Interface
document, section Clocks, gives the edge on which it rises. Registering
``lite_phase`` costs a cycle, which the SoC recovers by driving it one cycle
ahead. The gate's enable then has a full period less the insertion delay of
the tree, since the root gate sees the clock ahead of the registers, whose
mean arrival at the slow corner is 274 ps in ``route_j``. Unregistered, it
would have about 340 ps after its 470 ps budget.

Both clocks leave one tree root, so the crossings between them are synchronous
and timed. A path between the two clocks is timed over one core period, the
tightest pairing of their edges. There are no asynchronous clocks.

``func`` holds ``scan_en`` at 0 by case analysis and ``shift`` holds it at 1.
In ``shift`` the test enable of the clock gates passes each pulse, so
``lite_clk`` follows ``clk``. Capture runs at speed and is covered by the
timing of ``func``.

Resets
------

``rst_n`` belongs to ``clk`` and ``lite_rst_n`` to ``lite_clk``. Both are
synchronous and active low, because no ASAP7 scan flop has an asynchronous
reset. Each is registered once at its port (``rst_q`` in the top, the lite
reset register in ``vdsp_regs``) and then fanned out as a timed net.

A synchronous reset needs clock edges. The root gates of the units and the
crossbars are therefore open while the registered core reset is active, and
synthesis keeps the reset inside the enables of the leaf gates it adds. The
``lite_clk`` gate is the exception. It follows ``lite_phase_q`` alone, which
has no reset, so ``lite_clk`` keeps its 2.353 ns period through both resets
and the register port's reset fan-out is timed as the constraints state. A
gate opened by the reset would run ``lite_clk`` at the core rate, and a reset
path that signs off at 2.353 ns could release some registers one ``lite_clk``
edge before others. The minimum reset widths of the
Interface document, section Resets, cover the port register, the register
that enables the root gate and the first gated edge, with margin.

The ready and valid outputs (``cmd_ready``, ``s_axis_tready``,
``m_axis_tvalid``, ``evt_valid`` and the AXI4-Lite ready and valid outputs)
are gated by their domain's registered reset. No handshake can then complete
on the edge at which the reset takes effect, which would otherwise lose a
command without an event. What the other domain sees while one is in reset is
given in the Interface document.

Memories
--------

A bank word holds one complex sample, I in bits 31:16 and Q in bits 15:0. The
sixteen data banks DB0 to DB15 form group A (DB0 to DB7) and group B (DB8 to
DB15). A group holds 2,048 samples, so a 2,048-point vector fills a group and
its ping-pong pair fills both. A vector lies in an aligned bank set of two,
four or eight banks, normally the smallest that holds it. Within a set, the
bank of an element is an XOR fold of the bit groups of its address (Interface
document, section Bank sets). Consecutive and bit-reversed pairs, pairs of a
power-of-two stride, and the lockstep accesses of the lanes then fall in
different banks. Other strides are not offered, because a fixed map puts two
addresses of any such stride in one bank (elements 0 and 72 of an eight-bank
set, or 0 and 3 of a two-bank set), and the crossbars do not serialize two
accesses to one bank. The split of the reference (section IV.E) keeps each
vector in consecutive locations and so limits the butterflies that can run in
parallel in early stages. The fold lets all lanes run in all stages.

The reference model (``python3 -m model.banks``) sweeps every pattern, stride,
size and bank set that the command format allows, for each unit that makes
two accesses in a cycle (lane group, stream in, stream out, add/subtract). An
assertion in the crossbars checks in simulation that no bank sees two accesses
in a cycle. A two-operand command whose operand sets overlap is rejected with
an error event.

The twiddle banks are two per lane, TW0 to TW3 at two lanes. Both banks of
lane ``l`` hold the same quarter-wave cosine table of 512 16-bit entries, two
to a word, which serves transforms up to 2,048 points. The lane reads cos θ
from bank ``2l`` and sin θ as cos(π/2 − θ) from bank ``2l + 1`` in the same
cycle. Angles that are multiples of π/2 are decoded and not read, because
entry 512 is beyond the table and 1.0 has no 16-bit value. The multiply by
±1 or ±j then becomes a swap and negate. The twiddle banks also hold the
coefficients of the element and dot products. They are loaded by stream in,
which writes each word to all twiddle banks.

Each macro sits behind the ``vdsp_sram`` wrapper. The macro's only Liberty
view is typical (0.7 V, 25 C), so its timing carries a 10% derate, and any
figure that rests on it is an estimate.

A command owns the banks that it names, as source or destination, from issue
until release, and its source and destination sets must not overlap. Two
commands never share a bank. In A0 a command's banks are released when it
completes. In B1 its source data banks are released when its last read
issues. Lane-group commands, and stream in to the twiddle set, also own the
twiddle banks, which are released at completion in both steppings. A lane
reads its twiddle factor or coefficient at least five cycles after the operand,
and later still when a chain link stalls it, so a release with the last
operand read would let stream in overwrite a coefficient that is still to be
read.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - code
     - read ports
     - write ports
     - root gate
     - cells (estimate)
     - cells (``synth_lanes2``)
   * - ``vdsp_cmdq``
     -
     -
     -
     -
     - 2,500
     - 2,761
   * - ``vdsp_dispatch``
     -
     -
     -
     -
     - 1,500
     - 2,012
   * - ``vdsp_lane`` (each)
     - 0
     - 1 data, 2 twiddle
     - 1
     - ``u_gate_lanes``
     - 9,000
     - 6,414 and 6,375
   * - ``vdsp_addsub``
     - 1
     - 2
     - 1
     - ``u_gate_addsub``
     - 1,500
     - 2,521
   * - ``vdsp_cordic``
     - 2
     - 1
     - 1
     - ``u_gate_cordic``
     - 5,000
     - 7,924
   * - ``vdsp_codegen``
     - 3
     - 1
     - 1
     - ``u_gate_codegen``
     - 2,500
     - 1,478
   * - ``vdsp_sin``
     - 4
     -
     - 2
     - ``u_gate_sin``
     - 1,500 with ``vdsp_sout``
     - 570
   * - ``vdsp_sout``
     - 5
     - 2
     -
     - ``u_gate_sout``
     -
     - 637
   * - ``vdsp_rxbar``, ``vdsp_wxbar``
     -
     -
     -
     - ``u_gate_xbar``
     - 12,000
     - 16,431
   * - ``vdsp_evtq``
     -
     -
     -
     -
     - 500
     - 1,658
   * - ``vdsp_regs``
     -
     -
     -
     - ``u_lite_gate``
     - 1,500
     - 655

The estimates add to 46,500 cells at two lanes. For ``route_j`` synthesis
gave 51,354 cells. In ``route_h`` about 2,100 of the synthesized cells were
port registers and chain links in the top level. Taps, hold buffers, port
buffers, the clock tree, repair and spare cells bring the routed layout of
``route_j`` to 58,826 placed cells.

A command names one unit. Code 0 is the lane group, which runs one transform
stage (or one element or dot product) on all lanes in lockstep, from one
address sequence with a per-lane offset. The lane is a serial radix-2/4
butterfly (``vdsp_bfly``) chained into a complex multiply and accumulate
(``vdsp_cmac``), as the butterfly and multiply instructions of the reference
(section IV.A). It takes one input and gives one output a cycle.

A radix-4 transform ends in digit-reversed order. The radix-4 butterfly
therefore writes its outputs 1 and 2 in swapped slots, so that each
transform, the mixed-radix 2,048-point one included, ends in plain
bit-reversed order. The reader undoes it with the bit-reversed pattern (stream
out, or the next command's read). The lanes cannot write in natural order
themselves, because their reversed writes would meet in one bank.

A command may take its first operand from another unit instead of its banks.
Its producer must then be the next entry of the queue, and the dispatcher
checks and marks the pair in one cycle. The consumer thus never holds banks
while it waits for a producer that cannot issue. The pair passes samples over
a valid/ready link that bypasses the banks, as the chained instructions of the
reference (section III.A). The Interface document gives the rejection codes
for a consumer without its producer and for a pair whose banks overlap.

Arithmetic
----------

Samples are 16-bit two's complement I/Q pairs, and results saturate to 16 bits
with a saturation flag per command (Interface document, section Operations).
The lane's arithmetic, the FFT stage sequence, the twiddle exponents and the
twiddle table are specified in the Lane arithmetic document. The arithmetic
of the add/subtract, CORDIC and code generator units is specified in the Unit
arithmetic document. The reference model in ``model/`` follows both bit for
bit.

Lane pipeline
-------------

The lane latency is counted from the edge at which a data bank takes the lane
group's first read to the edge at which a data bank takes the command's first
result. It must not exceed 15 cycles. The pipeline below was planned at 13,
with each cycle's work captured at the edge that ends it. The built lane takes
14 cycles for radix-4 stages and both element products, and 12 for radix-2
stages, as measured by the ``lane_latency`` check on the RTL (Own checks
document).

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - read address at the bank
   * - 1
     - macro read, bank-side register
   * - 2
     - port-side crossbar register, lane input
   * - 3 to 5
     - remaining radix-4 inputs
   * - 6
     - butterfly output 0
   * - 7
     - block scaling and rounding
   * - 8 to 10
     - complex multiply, with the twiddle read from cycle 5
   * - 11
     - accumulate, round, saturate
   * - 12
     - write crossbar register
   * - 13
     - macro write

A 1,024-point radix-4 transform is five lane-group commands. Each stage waits
for the banks of the one before, so the stages run one after the other. The
budget of a stage, from its first read to the next stage's first read, is
below. The dispatcher's part follows from the release timing in the Interface
document, section Issue and release.

.. list-table::
   :header-rows: 1

   * - interval
     - cycles
   * - first read to last read, one element per lane a cycle
     - 511
   * - last read to last write (lane latency, as planned)
     - 13
   * - last write to the next issue (completion, release, issue)
     - 3
   * - issue to first read (broadcast register, reader start)
     - 3
   * - stage
     - 530

With about 5 cycles from the first handshake to the first read and 2 from the
last completion to the event port, the budget for five stages is about 2,650
cycles, which leaves about 10 cycles of the 2,660-cycle limit. Every cycle of
lane latency costs 5 cycles over five stages, so the lane's remaining spare
cycle must not be spent either. The bench run ``test=workload`` measures the
figure (``FIGURE fft1024_cycles``). It read 2,646 cycles in the sign-off run
of ``route_j``.

Dispatcher
----------

The dispatcher holds the head of the queue, and the entry behind it for a
chained pair, in registers. In one cycle it checks the unit's busy bit and the
AND of the bank busy bits with the command's bank masks, issues, pops the
queue and sets the busy bits. This loop must close in one cycle so that
commands issue back to back, which keeps short transforms efficient. All
checks are computed from the head and next registers inside the loop, which
meets the clock in trial synthesis with about 400 ps to spare.

Releases are registered and take effect in the next cycle. The issued command
goes to the units through one broadcast register, so the units start a cycle
after issue and the wide fan-out to the units and crossbar ports lies outside
the loop. As in the reference (section III.A), unit latencies are invisible to
firmware, since a busy bit stays set until its unit releases it.

Protocol models
---------------

Ownership, release and chaining are model-checked in Murphi before the
dispatcher RTL is written, with ``make model``, outside CI. A message model
covers the dispatcher, the units, the banks and chained pairs, and treats a
message that a state does not expect as an error. A pipeline model follows the
queue head, the issue-and-mark loop, the broadcast register, the registered
release and the units' reads and writes cycle by cycle. Both run under the A0
and the B1 release rule and check ownership, data, order and deadlock. Each
model has two units, two banks of one word and three commands of one or two
elements, with a unit pipeline of two stages instead of the lane's fourteen.
Field checks, bank sets of several banks, the twiddle banks, resets, the
register port and the event queue are left out and are covered by the unit
bench of the dispatcher. The findings are in the dispatcher models document.

Floorplan
---------

The ``fakeram7_256x32`` macro is 8.36 by 42 um, with its 75 signal pins on M4
along one long side. It blocks M1 to M4 only, so wires on M5 and above can
cross it. Twenty macros take 7,022 um². The outline follows from the first
synthesis, and the floorplan script derives it from the synthesized netlist
(14,616 um² of cells and macros).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - core
     - 204.12 x 136.08 um
     - (cells + macros) / 0.53 at 3:2, with the height rounded to a step of
       2.16 um and the width to the 0.054 um site
   * - macro rows
     - two rows of ten, flush with the south and north core edges
     - 2 x 42 um of the height
   * - logic band
     - 52.08 um
     - 136.08 − 2 x 42
   * - channel
     - 24.084 um
     - (204.12 − 10 x 8.36) / 5, rounded down to the site
   * - die
     - 208.44 x 140.4 um (29,265 um²)
     - core plus a margin of 2.16 um on each side for the pins

The core edges lie on a step of 2.16 um, where the 0.27 um rows and the
0.048 um grid of the SRAM's M4 pins meet. The pins of the flush macros then lie
on the M4 tracks. With the core edges off that grid, the router found no access
point on any macro pin (run ``route_0``).

Each row is five facing pairs. The west macro of a pair is mirrored (MY) and
the east one is not (R0), so their pins face the channel between them.
Neighbouring pairs stand back to back with no gap, and the outer macros of
each row are flush with the west and east core edges. The rows are kept free
of standard-cell rows for 2 um around every macro, which leaves room at the
pins for hold buffers. Group A
and TW0, TW1 form the south row, and group B and TW2, TW3 the north row, with
the twiddle banks in the centre pair of each row. Each ping-pong stage then
reads one row and writes the other. A channel carries the pins of its two
macros, about 150 signals, into its mouth, which has about 1,400 vertical
tracks on M3, M5 and M7.

The lanes sit in the centre of the band, each beside its twiddle banks. Stream
in sits at the west end and stream out at the east end, with CORDIC,
add/subtract and the code generator between them. The queue, dispatcher,
event queue and register block sit in the north centre of the band, under the
north pins. The band alone cannot hold the routed cells at the planned
density, so the units spread into the channels, and the local density is held
to about 60%. The unit places above are the plan's, and the placer is not
held to unit regions. In ``route_j`` the command queue, dispatcher and event
queue sit at the west end of the band beside DB8 and DB0, and CORDIC at the
east end. The routed layout of ``route_j`` has a utilization of 58.1% of
the core, cells and macros together.

The crossbars are split between bank side and port side. Each bank's read data
are registered beside the macro and run to the units as one 32-bit bus, and
all read multiplexing is at the port side beside each unit. A multiplexer
level in the channels would multiply the wires leaving them. The channel
mouths keep the bank-side registers and room for the hold buffers on the macro
inputs. Horizontal crossbar buses may use M6 over the macro rows as well as
the band.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ``cmd_``, ``evt_``, ``s_axil_``, ``clk``, ``rst_n``, ``lite_rst_n``,
       ``lite_phase``
     - 257
     - M5, M7
   * - west
     - ``s_axis_``
     - 67
     - M4, M6
   * - east
     - ``m_axis_``
     - 67
     - M4, M6
   * - south
     - ``scan_``
     - 33
     - M5, M7

The north and south pins run over the macro rows on M5 and M7. The stream
pins lie within the height of the logic band, less the 2 um clearance of the
macros, 67 pins in 48 um on two layers. The pin placer placed them for the
first release. Every later layout puts each pin back on its layer and box
from ``flow/pins_a0.tcl``, which ``scripts/pins_from_def.py`` wrote from that
floorplan, so the tile's pins do not move when its netlist changes.

Clock tree and scan
-------------------

One tree is built from ``clk``. Its root gates are ``u_lite_gate``, one gate
per unit (``u_gate_lanes``, ``u_gate_addsub``, ``u_gate_cordic``,
``u_gate_codegen``, ``u_gate_sin``, ``u_gate_sout``) and ``u_gate_xbar`` for
both crossbars and the twenty SRAMs, each behind ``vdsp_clkgate``. A unit's
gate is enabled by a register in the ungated domain that is set while the unit
is busy or the core reset is active. The enable thus has most of the period
against the early clock at the root. The crossbar gate is open while any unit
is busy or the core reset is active. Every SRAM access comes from a crossbar or
a busy lane, so the macros take ``xbar_clk``, the output of ``u_gate_xbar``,
and stop with the crossbars. Synthesis adds about 790 leaf gates, and the scan
swap stage ties the test enable of each to ``scan_en``. With the queue empty,
all unit gates and the crossbar gate are closed.

The tree is built from ``BUFx4`` to ``BUFx12`` cells at a skew bound of 25 ps.
The macros' clock pins are held off their net while it is built, because the
tree builder would otherwise give them a tree of their own. After the tree,
``u_gate_xbar`` takes its clock from the net of the root buffer, one level
above the other gates, and a ``BUFx12`` between the gate and its register
branch gives those registers back the arrival of the other branches. The
SRAMs get a spine from the gate's output, ahead of that buffer: one
``BUFx16f`` for each macro row, placed at the middle of the row's clock pins,
and one ``BUFx6f`` beside each pin. The spine must stay behind the gate,
because a clock taken from the ungated tree would keep the macros running at
idle.

The macros are clocked ahead of the bank-side registers to cover the 50 ps
hold of a macro input plus the 8 ps uncertainty, while their inputs have
about 200 ps of setup slack to give. With the spine one buffer stage ahead of
the crossbar registers, the macro clocks of ``route_j`` arrive 62 to 74 ps
before the register mean at the slow corner and 31 to 43 ps before it at the
fast corner (``make clock-report``). The worst hold slack on a macro input is
then +41 ps at the fast corner, no hold buffer serves a macro input, and the
worst setup slack on one is +202 ps at the slow corner (``make
macro-timing``). Most hold buffers serve the input-port registers of the
command queue, stream in and the AXI4-Lite registers, whose inputs may change
at the mean clock arrival, and the scan inputs of the shift paths.

.. list-table::
   :header-rows: 1

   * - figure, ``route_j``
     - value
   * - mean register arrival at the slow corner, ``clk``
     - 274 ps
   * - register skew
     - 21.3 ps
   * - worst clock slew, typical corner
     - 27.9 ps
   * - port registers against the mean arrival
     - 12.2 ps
   * - SRAM clocks ahead of the register mean
     - 62 to 74 ps (SS), 31 to 43 ps (FF)
   * - worst hold slack on a macro input, fast corner
     - +41 ps
   * - hold buffers
     - 745, none on a macro input

Port registers are held within 30 ps of the mean clock arrival, since the
port budgets count from it. The sign-off bound is 5% of the period (58.8 ps).
The scan chains' first and last flops count as port registers, and some of
them lie on the crossbar branch, so that branch must stay balanced. In
``route_e``, where eighteen macro clock buffers hung directly on the gate's
output, the branch was about 35 ps late and the worst port register lay
37.5 ps from the mean at the slow corner.

Scan uses mux-D flops (SDFH) in sixteen chains, stitched by location after a
first placement. No chain may be more than 10% longer than the shortest. The
SDFH flop has only an inverted output, so data can be inverted along a chain.
Spare flops are clocked behind the crossbar gate and sit on the chains. The
built chains hold 633 to 634 flops each. The flow inserts no lockup latches,
and hold repair covers the shift paths (``shift`` hold +9.3 ps at the fast
corner in ``route_j``). ``scan_en`` gets a buffer tree, which the route stage
repairs for slew with the enable left free, because the functional constraints
hold it constant.

Timing plan
-----------

Setup and hold are timed in both modes at the slow corner (SS, 0.63 V,
100 C) and at the fast corner, with 5% on-chip variation on cells and nets and
10% on the macros. The port budgets count from the mean clock arrival at the
registers, with a ``BUFx4_ASAP7_75t_R`` driver on each input and 5 fF on each
output. The time inside the tile is the period less the budget and the setup
uncertainty, before the derate and the port register's setup.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - inside the tile
   * - ``s_axis_``, ``m_axis_``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``cmd_``, ``evt_``, ``rst_n``, ``lite_phase``, ``scan_`` in ``func``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``s_axil_``
     - ``lite_clk``
     - 1,290 ps
     - 1,028 ps
   * - ``lite_rst_n``
     - ``lite_clk``
     - 470 ps
     - 1,848 ps
   * - every port in ``shift``
     - ``clk``
     - 4 ns
     - 5,965 ps

A path between registers has 1,141 ps after the setup uncertainty, and about
1,080 ps for logic and wire once the derate and setup are taken. The macro
read takes 218 ps in the typical view and 240 ps with the derate (an
estimate), and it ends at the bank-side register beside the macro. With the
macro clock at least 62 ps early, as in ``route_j``, about 900 ps remain for
that short wire.

LVT is the base threshold voltage and RVT may be used where timing allows.
SLVT is used only by timing repair and stays under 25% of cells. The first
placed run with scan, clock gates, derates and uncertainty must come within 5%
of the period (59 ps) before the RTL is frozen. It did, at -9.8 ps in
``place_a`` and +39.0 ps in ``place_b``. Each timing exception carries a
written reason, and none is a blanket false path.

The sign-off run of ``route_j`` passed with the extracted parasitics, with no
negative slack in either mode.

.. list-table::
   :header-rows: 1

   * - worst slack, ``route_j``
     - mode
     - corner
     - slack
   * - setup
     - ``func``
     - slow
     - +81.1 ps
   * - hold
     - ``func``
     - slow
     - +22.9 ps
   * - hold
     - ``func``
     - typical
     - +14.9 ps
   * - hold
     - ``func``
     - fast
     - +9.3 ps
   * - setup
     - ``shift``
     - slow
     - +5.44 ns
   * - hold
     - ``shift``
     - fast
     - +9.3 ps

SLVT cells are 9.6% of the cells in the routed layout of ``route_j``.

Power
-----

With the queue empty, the unit gates and the crossbar gate are closed, so
idle power is the ungated trunk, the closed leaf gates of the queue,
dispatcher and event queue, the few registers on the trunk without a leaf
gate, the ``lite_clk`` tree and register block, and leakage. The SRAM clocks
and the spare flops stop with the crossbar gate, and the command queue loads
its head and next words only for a valid slot. Idle standard-cell power must stay
within 15% of that of the sustained workload. The bench runs
``test=idle`` and ``test=workload`` give the activity for the two figures,
and the ``idle_power`` check compares them (Own checks document). The root
gates sit near the tree root so that the ungated trunk stays short. Leakage
grows quickly with SLVT, which is one more reason to hold it to repair.

In ``route_j`` idle power reads 8.9% of the workload's at the typical
corner, within the limit, and 14.5% at the slow corner, which is shown only.
The ungated root tree is 5.4 points of the typical figure (0.616 mW). The
first routed layout read 26.1%, and ``route_d`` read 18.0% with the crossbar
gate, because the SRAM clock pins and their buffers still hung on the ungated
tree. Clocking the macros from ``xbar_clk`` brought the figure to 14.6% in
``route_e``, and the check's breakdown of ``route_g`` then found the command
queue reloading its empty slots and the spare flops running on the trunk
(``runs/route_h.rst``).

.. list-table::
   :header-rows: 1

   * - power at the typical corner, ``route_j``
     - value
   * - whole tile under the workload
     - 119.3 mW
   * - SRAMs under the workload (estimate, typical-only model)
     - 108.1 mW
   * - standard cells idle, against the workload
     - 8.9% (15% allowed)

The power mesh is on M8 and M9 over the M1 and M2 rails. M8 runs parallel
to the rails and crosses none of them, so thin M5 straps cross the rails and
carry the current up to the mesh (run ``pdn_rail_stack``).

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - connection
   * - M1, M2
     - rails on every row, 0.018 um
     - M1 to M2, M2 to M5
   * - M5
     - straps 0.216 um wide, a pair every 5.4 um
     - M5 to M8, at most four rows of cuts
   * - M5 over the SRAMs
     - straps 0.312 um wide, a pair every 1.8 um, over the macros' M4 supply
       pins
     - M4 to M5, M5 to M8, at most four rows of cuts
   * - M8, M9
     - straps 1.6 um wide at a pitch of 5.4 um, two of each net in every
       10.8 um
     - M8 to M9

The upper connections use a cut pitch of 0.114 um for the via spacing rules.
A via stack from M5 to M8 leaves an M6 pad as tall as the connection, and M6
may be at most 0.64 um tall, so the connection is capped at four rows of
cuts. The SRAMs have a grid of their own, because each draws
3 mW through supply pins on M4.

M9 is the top metal, so the SoC's bumps land on the tile's straps. Static
drop is therefore counted from the bump sites, which sign-off takes as its
power sources. They are pads on the M9 straps, 50 um apart for each rail, with
the VDD and VSS sites staggered by 25 um, twelve sites of each rail on the
tile. ``scripts/bump_sites.py`` writes them from the placed DEF into the
sign-off configuration. Feeding every strap as a source would leave out the
lateral drop in M8 and M9, which is most of the budget at this density.

The twenty macros at 3 mW each draw 60 mW, 2.4 W/mm² over the core. The 3%
limit is 21 mV at 0.7 V, and the mesh is sized against it from the bump
sites. In ``route_j`` the worst static drop is 1.07% (7.48 mV) on VDD and
1.00% (7.02 mV) on VSS.

Spare cells
-----------

Spare cells take at least 2% of the standard-cell area, about 180 um² of the
roughly 9,000 um² of cells. A group must lie within 25 um of any point
of the logic area. A regular grid loses its nodes to the macros, so the groups
are placed from the floorplan's geometry, which the spare-cell stage reads
back from the placed macros. One group sits in the middle of each channel,
where the farthest point is √(21² + 12²) = 24.2 um away. Two rows of groups
run along the band, each 13 um (a quarter of the band's height) from its
nearer edge. A group is given a reach of 22 um, which leaves 3 um for its own
size, so groups in a row may be up to 2 x √(22² − 13²) = 35.5 um apart, and
six groups a row cover the band. That makes 22 groups in all, ten in the
channels and twelve in the band, each of seven sets of cells.

The spare cells are sized at 2.5% of the cell area so that the later clock
tree and hold buffers leave more than 2%. In ``place_b`` they take 2.62%, and
no point of the logic area is more than 22.3 um from a group
(``scripts/check_spares.py``). In the routed layout of ``route_j`` they take
2.58%, with a group within 22.4 um of every point.

The groups hold a mix of gates and flops, so that a B1 change of up to 30
gates can be drawn from the groups nearest its logic. The spare flops are on
the scan chains and take the crossbar gate's clock, so that they stop at
idle. A change that needs a flop in another clock domain moves its clock
pin, which is a metal change too. Spare inputs are tied.

B1 stepping
-----------

A0 is delivered without the B1 changes, which follow once firmware has
validated the new release rule. Both changes are built into A0 so that each
is a few gates.

.. list-table::
   :header-rows: 1

   * - point in A0
     - use in A0
     - use in B1
   * - each unit's registered last-read pulse, from the read crossbar
     - registered in the dispatcher (``last_read_q``, kept by an attribute),
       read only by an assertion
     - source release
   * - the dispatcher's registered source-release pulse per unit
     - kept, unused for release
     - releases the command's source banks
   * - registered saturation flag of the lanes and add/subtract
     - completion event bit 14
     - also sets the sticky flag
   * - ``ERROR`` register, write-one-to-clear
     - bit 15 reserved, reads 0
     - bit 15 is the sticky saturation flag

The first change frees a command's source data banks when its last read
issues instead of when it completes, so a following writer can start earlier.
The release takes effect in the cycle after the unit's last-read pulse, as a
completion's does in A0, and the unit, the destination banks and the twiddle
banks are still released at completion. The read path never holds a word at a
macro output or in a bank-side register (microarchitecture, section Banks
and crossbars), so a writer that issues after the release cannot overwrite a
word that a stalled unit still waits for. The second adds a sticky
saturation flag in ``ERROR`` bit 15, set by either lane or by add/subtract
with its completion and cleared by writing 1 over AXI4-Lite. As for the other
bits, a set in the same cycle as a clear wins.

Each change uses at most 30 gates, all from spare cells. No cell is added,
moved or removed, and the layers through M1 are identical to A0, so the B1
layout differs from A0 only on V1 and above. The A0 RTL and scripts stay as
they are. The change to the RTL is a patch in ``eco/`` that make applies to a
copy, and the ECO is a script on the A0 database. Each change is proved
equivalent to the patched RTL, and B1 is signed off at the same limits by a
sign-off configuration of its own (``vdsp_tile-b1``). It includes the same
limits file and freezes placement, base layers, outline, pins, ports and M1
against the routed A0 design, with no cell added, removed or moved as its
goals.

Both changes were first mapped onto the spares of the A0 database
``route_h`` before its release (run ``b1_ready``). There the source release
took 25 spare gates, 17 of them delays on the scan inputs of the flops that
move to the source-only clock gates, and the sticky flag took 3. No spare flop
was needed, no touched net had a wire on M1, the changed netlist was
equivalent to the patched RTL, and the changed paths kept at least 147.8 ps of
setup at the slow corner and 14.7 ps of hold at the fast corner at the
placement estimate, and 78.6 ps of setup and 17.6 ps of hold on the routed
and extracted B1 layout (run ``b1``).

The delivered B1 (run ``b1_j``) is mapped in the same way onto ``route_j``.
The source release takes 13 spare gates and the sticky flag 3. The plan
(``eco/b1_plan.py``) follows clock buffers between a clock gate and its
registers, and where its local truth-table check of the source registers does
not decide, it proves them with the SMT solver z3 over their whole cones. The
worst slack of the routed and extracted B1 layout is that of A0, +81.1 ps of
setup at the slow corner and +9.3 ps of hold at the fast one.

The B1 changes are tested on the patched RTL with the runs below, besides
the twelve runs of the bench, which must pass unchanged.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - expected in B1
   * - a writer into a source set issues after the last read
     - dispatcher unit bench and both Murphi models under the B1 rule
     - the writer issues two cycles after the last-read pulse, and no
       ownership, data, order or deadlock error
   * - stream out stalled after its last reads, stream in to the same banks
       queued behind
     - ``test=chain``
     - stream in issues before stream out completes, and every output word
       still matches the model
   * - lane 0 chained into a stalled stream out, stream in to the twiddle
       set queued behind
     - ``test=chain``
     - stream in waits for the lane group's completion, and every product
       uses the old coefficients
   * - CORDIC square roots chained into a stream out that holds its last 16
       beats
     - ``test=chain``
     - every output word matches the model while the link and CORDIC's skid
       register are full
   * - saturation by a lane, by add/subtract, and by neither
     - ``test=units`` and ``test=regs``
     - ``ERROR`` bit 15 is set with the saturating command's completion and
       stays set until a write of 1 clears it, and a set wins over a clear
       in the same cycle

1 GHz grade
-----------

The 1 GHz grade serves a later SoC that needs a faster tile in the same slot.
It has the B1 function, built from the same patched RTL, and a layout of its
own at a 1.000 ns core clock, in the A0 outline and with the A0 pins in the
same shapes and order. Only these targets differ from the base grade.

.. list-table::
   :header-rows: 1

   * - item
     - base grade
     - 1 GHz grade
   * - core clock ``clk``
     - 1,176 ps (850 MHz)
     - 1,000 ps (1 GHz) at the slow corner
   * - register clock ``lite_clk``
     - 2,353 ps (425 MHz)
     - 2,000 ps (500 MHz), still ``clk`` divided by two
   * - budget of ``s_axis_`` and ``m_axis_``
     - 530 ps
     - 451 ps
   * - budget of ``cmd_``, ``evt_``, resets, phase and ``scan_`` in ``func``
     - 470 ps
     - 400 ps
   * - budget of ``s_axil_``
     - 1,290 ps of 2,353 ps
     - 1,290 ps of 2,000 ps
   * - SRAM power in the IR-drop analysis
     - 3 mW
     - 3.53 mW, 3 mW scaled to the clock
   * - outline and pins
     - set at RTL freeze
     - those of A0

The stream and command budgets keep the base grade's share of the period,
since the neighbour tiles and the sequencer run at the grade's clock. The
AXI4-Lite fabric is far, and its wire delay does not shrink with the clock, so
its budget stays at 1,290 ps. Inside the tile that leaves the time below,
before the derate and the port register's setup.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - inside the tile
   * - ``s_axis_``, ``m_axis_``
     - ``clk``
     - 451 ps
     - 514 ps
   * - ``cmd_``, ``evt_``, ``rst_n``, ``lite_phase``, ``scan_`` in ``func``
     - ``clk``
     - 400 ps
     - 565 ps
   * - ``s_axil_``
     - ``lite_clk``
     - 1,290 ps
     - 675 ps
   * - ``lite_rst_n``
     - ``lite_clk``
     - 400 ps
     - 1,565 ps

A path between registers has 965 ps after the setup uncertainty, and about
905 ps for logic and wire once the derate and setup are taken. The macro read
(240 ps with the derate, an estimate) leaves about 660 ps for the wire to the
bank-side register. The SRAM clocks stay ahead of the registers as in A0. A
larger advance, or a later clock on the registers that drive the macros,
would fail the macro inputs first, so the advance is not changed for the
grade, and the SRAM inputs are timed in every run.

The grade is synthesized at its own clock and laid out by the base grade's
stage scripts with the settings of ``flow/grade_1g.tcl``: its SDC, the A0
floorplan as the source of outline, rows, tracks and pins, and port buffers
that timing repair may not remove. The dispatcher's issue-and-mark loop
stays one cycle, and no RTL change was needed. The runs are recorded in
``runs/grade_1g.rst``, and the sign-off configuration is
``signoff/vdsp_tile_1g.toml``.

Compact derivative
------------------

The SoC carries twelve tiles, and the base outline leaves room: the routed
cells of ``route_h`` fill 49% of its placeable rows. The compact derivative
``vdsp_tile_compact`` recovers that area. It has the B1 function, built from
the same patched RTL, at the base grade's 850 MHz clock, laid out anew in a
smaller outline with pins planned so that a row of tiles abuts on the stream
edges with no channel between neighbours. A0, B1 and the 1 GHz grade keep
their layouts. Its settings are in ``flow/grade_compact.tcl``, its runs in
``runs/compact.rst``, and its sign-off configuration is
``signoff/vdsp_tile_compact.toml``. Every base target holds, and only these
differ.

.. list-table::
   :header-rows: 1

   * - item
     - base grade
     - compact derivative
   * - die
     - at most 29,300 um², set at RTL freeze
     - at most 25,000 um² (about 85% of A0), about 3:2, the die width a
       multiple of 1.728 um
   * - budget of ``s_axis_`` and ``m_axis_``
     - 530 ps outside, input minimum 0 ps
     - 611 ps outside, input minimum -30 ps
   * - pins
     - by interface and edge, as the pin placer gave A0's first release
     - by the pin plan below
   * - cells and macros over the core (utilization)
     - 50 to 70%
     - 60 to 75%

Outline
~~~~~~~

The floorplan stage derives the outline from the first synthesis of the
derivative: 51,432 cells and 14,607 um² of cells and macros.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - core height
     - 125.28 um (464 rows)
     - √(14,607 / 0.63 / 1.5) = 124.3 um, rounded to the 2.16 um step
   * - die width
     - 191.808 um (111 steps of 1.728 um)
     - 1.5 x 125.28 + 2 x 2.16 = 192.24 um, rounded down to the 1.728 um step
   * - core width
     - 187.488 um (3,472 sites)
     - the die width less the 2.16 um margin on each side
   * - die
     - 191.808 x 129.60 um (24,858 um², 84.9% of A0)
     - the core plus the margins
   * - channel
     - 20.736 um, 16.736 um between the halos
     - (187.488 − 10 x 8.36) / 5, rounded down to the site
   * - logic band
     - 41.28 um, 37.28 um between the halos
     - 125.28 − 2 x 42

In a row of abutted tiles the tile pitch is the die width. A width that is a
multiple of 1.728 um, the least common multiple of the site (0.054 um) and
the M3, M5 and M7 pitches (0.036, 0.048 and 0.064 um), keeps every tile's
sites, tracks and north and south pins on the grid of the first, and the edge
tracks of neighbours a full pitch apart. The core height keeps the base grade's
2.16 um step, where the rows and the SRAM pins' M4 grid meet, and the die
margin is A0's 2.16 um. The macro arrangement is A0's: two rows of ten
facing pairs, flush with the south and north core edges, with the twiddle
banks in the centre pair. The placed and routed layout gave no reason to
change it (``runs/compact.rst``).

Cell density on the placeable rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows leave out the macros and a halo of 2 um around each, 14,329 um² of
the 23,488 um² core. The synthesized cells with taps and spares take 8,670 um²
of them (60.5%), and the routed cells of ``route_h`` without fill would take
63.6%. The placement density is set from that figure at 68%, which leaves
each bin room for the port buffers, the clock tree and the hold buffers. The
band of cells and macros over the core runs from 60%, the starting
utilization of 62% rounded down, to 75%, at which the placeable rows would be
74% full.

Pin plan
~~~~~~~~

``flow/pin_plan.tcl`` finds each interface's ports by name and puts them on
their edge in this order, on the tracks of their layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer and pitch
   * - west
     - ``s_axis_tdata[0]`` to ``[63]``, then ``s_axis_tvalid``,
       ``s_axis_tlast`` and ``s_axis_tready``, south to north, centred in the
       logic band (48.972 to 80.652 um)
     - M4, every tenth track (0.48 um)
   * - east
     - each ``m_axis_`` pin at the height of its ``s_axis_`` partner
     - M4, as the partner
   * - north
     - ``s_axil_`` by channel (aw, w, b, ar, r, each bus in bit order), then
       ``lite_rst_n``, ``lite_phase``, ``clk`` and ``rst_n``, then
       ``evt_data[0]`` to ``[15]`` and ``evt_valid``, then ``cmd_data[0]`` to
       ``[127]``, ``cmd_valid`` and ``cmd_ready``, west to east (5.84 to
       186.064 um)
     - M7, every eleventh track (0.704 um)
   * - south
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for chain 0 to 15,
       centred on the edge
     - M7, every eleventh track

The north groups follow the units that they serve as ``route_h`` placed
them, from the register block in the west through the lite clock gate, the
clock root and the event queue to the command queue in the east. ``clk`` then
lies near the middle of the edge. The north and south pins are on M7, which
carries no supply strap, so no pin lies beside the SRAMs' M5 straps. Because
every tile's M4 tracks start from the same origin, tile k's ``m_axis_`` pins
meet tile k+1's ``s_axis_`` pins by abutment.

Timing at the abutted edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no wire between tiles, a joined path from tile k's stream-out register
to tile k+1's stream-in register is the two tiles' inside parts. The stream
ports therefore have 611 ps outside, so that each tile keeps its part within
the 530 ps that its neighbour assumes (1,176 − 611 − 35 = 530 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - inside the tile
   * - ``s_axis_``, ``m_axis_``
     - ``clk``
     - 611 ps, input minimum -30 ps
     - 530 ps
   * - every other port
     - as the base grade
     - as the base grade
     - as the base grade

A joined path at both tiles' limits takes 1,060 ps of the 1,141 ps that the
setup uncertainty leaves, so it meets setup with the receiving tile's clock up
to 81 ps early. The -30 ps input minimum makes it meet hold with the receiving
clock up to 38 ps late. The SoC's clock tree must keep each tile's clock
within 81 ps early and 38 ps late of its west neighbour's.

``s_axis_tready`` runs the other way, from tile k+1 into tile k's
``m_axis_tready``, so for that path tile k+1 is the sending tile. By the
budgets alone that path meets hold only up to 38 ps with tile k+1 early, not
81. The delivered layout covers the whole range by its own paths: two tiles of
``compact_b`` abutted and timed flat from the hand-off views (``make
compact-pair``) meet setup and hold at the slow and fast corners with tile
k+1 from 176.7 ps early, where the ready path's hold at the fast corner binds,
to 119.9 ps late, where the hold into tile k+1 at the fast corner binds. The
range rests on the measured paths of this layout, so a new layout of the
derivative must be timed as a pair again.

Clock tree, power and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps A0's structure, and the cts stage derives the SRAM
clock advance anew from the built tree. In ``compact_b`` the SRAM clocks come
56 to 71 ps ahead of the register mean at the slow corner (36 ps on average
at the fast corner), and the SRAM inputs keep +184.6 ps of setup at the slow
corner and +37.0 ps of hold at the fast one (``make compact-macro-timing``).
The M8 and M9 mesh of A0 is drawn again over the smaller outline by the same
rules, and ``signoff/vdsp_tile_compact.bumps.toml`` holds the bump sites of
this outline, written from its M9 straps. The spare groups are placed again
from the new geometry, one in each channel and two rows along the band.

Parity derivative
-----------------

A base station runs for years, and a flipped bit in a sample or twiddle bank
would corrupt a transform without a trace. The parity derivative
``vdsp_tile_parity`` stores a parity bit with each half of every bank word and
reports a corrupted word when a unit reads it. It has the B1 function with
parity, at the base 850 MHz clock, in the A0 outline with A0's pins and pin
order, so that it drops into the slot of A0 and B1. A0, B1, the 1 GHz grade and
the compact derivative keep their layouts. Its RTL is the B1 copy with the patch
``eco/parity_rtl.patch`` applied after the B1 patch, its settings are in
``flow/grade_parity.tcl``, and its sign-off configuration is
``signoff/vdsp_tile_parity.toml``. Every base target holds, with the base
constraints unchanged, and only these differ.

.. list-table::
   :header-rows: 1

   * - item
     - base grade
     - parity derivative
   * - SRAM macro
     - ``fakeram7_256x32``, 8.36 x 42.0 um
     - ``fakeram7_256x34``, 8.93 x 42.0 um, each taken at 3 mW
   * - cells
     - at most 100,000
     - at most 106,000 (twice the estimate of 53,000)
   * - outline, pins and pin order
     - set at RTL freeze
     - those of A0
   * - starting utilization in the core
     - 53%
     - about 55.5%

Parity bits
~~~~~~~~~~~

Bits 31:0 of a bank word keep their meaning (I in 31:16 and Q in 15:0, or two
twiddle entries). Bit 32 is the even parity of bits 31:16 and bit 33 that of
bits 15:0, so the XOR of bits 31:16 and bit 32 is 0 in a good word, and a
single flipped bit in either half is seen. Every write stores the two bits of
its data. Each writer (both lanes, add/subtract, CORDIC, code generator and the
two stream-in ports) computes them from its own registered result as the write
crossbar registers the word, so the macro inputs gain only width. Stream in
computes them once for the twiddle word that it writes to all four twiddle
banks.

The test register ``PARITY_INJECT`` inverts the stored bit 32, bit 33 or both
on every write to the banks that it selects (Interface document, section
Parity derivative). The inversion sits between the write crossbar and each
macro, two XOR gates a bank on the parity bits alone. The testbench makes its
errors this way and reaches nothing inside the tile.

Checks
~~~~~~

Every read whose data a unit uses is checked, beside the data's use and off its
path. Each reader of the read crossbar (two lane readers, add/subtract A and B,
CORDIC, code generator, stream-out even and odd) checks the word that it takes
from the bank-side read register, so the check result is registered one cycle
after that register, in the cycle in which the word can first leave the
reader's buffer. The reader also carries the bank and word address of each read
along its pipeline. The lanes take twiddle words straight from the macro, with
no bank-side register, so each twiddle bank has its own check register, loaded
in the cycle after a lane reads the bank with the result of a check on the
macro output. Angles that are decoded are not read and so not checked. Stream in
reads nothing.

A mismatch in either half of a checked word sets ``ERROR[9]`` and marks the
unit that read it, and the unit's completion event carries bit 13. The command
itself runs to its end with the data as read. ``PARITY_ADDR`` records the bank,
word address and halves of a mismatch whenever ``ERROR[9]`` is 0 or is being
cleared in that cycle, so that a clear that meets a new mismatch keeps the new
address. When several words mismatch in one cycle, the lowest bank number is
recorded, data banks (0 to 15) ahead of twiddle banks (16 to 19). No bank is
read by two readers in one cycle, so the choice is unique.

A word that has not been written since power-up holds unknown parity, so a read
of it may or may not flag. Firmware must write a bank before it reads it.
Resets keep the bank contents with their parity bits. Every bench run writes
what it reads, which the gate-level runs from random and all-ones starts
confirm.

Size
~~~~

The parity logic adds about 1,500 cells: the parity trees of seven writers and
the stream-in twiddle word, the checks of eight readers and four twiddle banks,
the address registers along the readers' pipelines, the twiddle check
registers, the selection of the recorded address and the two registers. With
the wider macros (479 um² more over twenty macros) and about 224 um² of parity
logic, the starting utilization in the A0 core is about 55.5%, against A0's
53%.

Floorplan
~~~~~~~~~

The A0 arrangement is kept: ten macros along each of the south and north core
edges in five facing pairs, the bank-side registers at the channel mouths.
Each row of macros grows from 83.6 to 89.3 um, so each of the five channels
narrows from 24.1 to about 22.9 um, and every bank bus gains two bits, about 6%
more wires in the channels and the band. The floorplan stage places the macros
by query with the channel derived from the macro width, and the cts stage
derives the SRAM clock spine and advance from the placed macros. The spare
groups are placed again from the new channels. The M8 and M9 straps and the
bump sites of A0 stay.

The synthesis of the patched RTL for ``parity_b`` gave 53,551 cells and, with the
macros, 15,394 um², 55.4% of the A0 core of 27,777 um²::

  floorplan: cells and macros 15394.1 um2, core 204.120 x 136.080 um
  floorplan: macro channel 22.950 um, logic band 52.080 um

Every SRAM pin stays on the M4 track grid, since the core edges keep A0's
2.16 um step. The placement density and the repair margins are those of A0,
and the run record of the derivative (``runs/parity.rst``) gives the
placement, global route and sign-off figures against A0's.
