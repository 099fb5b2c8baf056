Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had only the requirements and the plan. Each finding below was
shown by a failing case, and the plan was corrected before the RTL was
written. A later change to the architecture is reviewed the same way and added
here.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - With sample n in bank n mod 8, a bit-reversed stream out of a
       1,024-point result reads both samples of every beat from one bank, and
       a lane-group command with a stride of 8 puts both lanes in one bank in
       every cycle.
     - serious
     - Bank of an element by an XOR fold of its address bit groups. A
       two-operand command with overlapping operand sets is rejected.
     - ``python3 -m model.banks`` (sweep of all patterns, strides, sizes and
       sets for each unit that makes two accesses a cycle, which fails with
       ``--bad-map``), the crossbars' one-access-per-bank assertions in all
       twelve bench runs, and the full-rate bit-reversed stream out of a
       1,024-point result in ``test=streams`` and ``test=workload``
     - met
   * - DR-2
     - A chained consumer issues first and holds its banks while its producer
       waits behind it for those banks, so ``cmd_ready`` stays low until
       reset.
     - serious
     - The producer must be the next queue entry, and the pair is checked and
       marked in one cycle. A consumer without its producer, or a pair with
       overlapping banks, is rejected. Vectors take bank sets of two, four or
       eight banks so that chains can be placed.
     - ``make model`` (deadlock in both Murphi models) and ``test=chain``
       with both cases (codes 5 and 6)
     - met
   * - DR-3
     - A radix-4 transform ends in digit-reversed order. A 16-point result
       read bit-reversed gives X[0, 2, 1, 3, 8, ...].
     - serious
     - The radix-4 butterfly writes outputs 1 and 2 in swapped slots, so each
       transform ends in bit-reversed order.
     - ``python3 -m model.fft`` at 16, 64 and 1,024 points, and ``test=fft``
       at 16, 64, 1,024 and 2,048 points, forward and inverse, read out in
       natural order
     - met
   * - DR-4
     - With four twiddle banks shared by four lanes, the two reads of each
       output take two cycles, and four lanes run no faster than two.
     - serious
     - Two twiddle banks per lane, 2 x ``LANES`` in all.
     - the cycle count at ``LANES`` = 1, 2 and 4 from
       ``python3 -m model.banks``, the trial synthesis at 1, 2 and 4 lanes
       (``runs/synth_lanes.rst``), and 2,646 cycles for a 1,024-point
       transform in ``test=workload`` (limit 2,660)
     - met
   * - DR-5
     - sin 0 read as cos(π/2) indexes entry 512 of a 512-entry table, which
       wraps to entry 0, so W^0 becomes about 1 − j. 1.0 has no 16-bit value.
     - serious
     - Angles that are multiples of π/2 are decoded, and the multiply by ±1
       or ±j becomes a swap and negate.
     - ``python3 -m model.fft`` (the model's lookup of all four decoded
       angles) and ``test=fft`` (exponents 0 and N/4). No accepted command
       reaches the decoded exponents N/2 and 3N/4. A stage's butterfly index
       stays below N/4 and its output number below 4 (N/2 and 2 at radix 2),
       and ``param0[11:8]`` only clears low bits of the index, so the exponent
       stays below 3N/4 and is a multiple of N/4 only at 0 and N/4.
       Element and dot products bypass the decode. N/2 and 3N/4 share every
       gate of the decode with 0 and N/4, so no decode gate is left without
       a function, and those two angles are checked on the model's lookup
       alone.
     - met
   * - DR-6
     - Root gates enabled from registers that reset to 0 give gated units no
       reset edge, so they start with unknown state and can report a stale
       completion.
     - serious
     - Each root gate is open while its domain's registered reset is active,
       leaf-gate enables include the reset, and the Interface document states
       a minimum reset width.
     - the ``xprop`` check of ``make own-checks`` (four-state simulation, no
       control output unknown after reset), ``test=reset_core`` and
       ``test=reset_lite``
     - met
   * - DR-7
     - ``rst_n`` sampled low at edge k leaves the registered ``cmd_ready`` at
       1, so a command is taken at edge k+1 as the queue resets and is lost
       with no event. ``s_axis_tready`` and ``s_axil_arready`` fail the same
       way.
     - serious
     - Each ready and valid output is gated by its domain's registered reset.
     - ``test=reset_core`` and ``test=reset_lite``, with a transfer offered
       on every port of the domain on the edge at which the reset takes effect
     - met
   * - DR-8
     - With a first multiplexer level in each channel, about 615 signals pass
       each 20 um channel mouth and about 1,500 wires cross the band's centre,
       in a band that would be 70 to 80% full.
     - serious
     - One 32-bit bus per bank with all read multiplexing at the port side.
       Bank-side registers and hold buffers in the channel mouths, units
       spread into the channels under a density cap of about 60%, and M6 over
       the macro rows for horizontal buses.
     - global-route overflow of 0 in ``place_a`` and ``place_b``
       (``runs/place_first.rst``), no router violation in ``route_a`` to
       ``route_h``, and ``scripts/check_floorplan.py``
     - met
   * - DR-9
     - The twenty SRAMs alone draw 2.4 W/mm². With every strap taken as a
       source, the lateral drop in M8 and M9, most of the 3%, is not counted.
     - serious
     - Sign-off's power sources are the bump sites, pads on the M9 straps at
       50 um pitch for each rail, VDD and VSS staggered, and the mesh is sized
       against 3% from them.
     - sign-off's ``ir`` check in the whole run of ``route_j``, with the bump
       sites as sources (1.07% on VDD, 1.00% on VSS)
     - met
   * - DR-10
     - Registered at the port, ``lite_phase`` moved ``lite_clk`` one cycle off
       the fabric's edge. Unregistered, it has about 340 ps to the early root
       gate.
     - serious
     - It stays registered, and the SoC drives it one cycle earlier (sampled
       high at core edge k+1, it makes ``lite_clk`` rise on edge k+2).
     - check in each of the twelve bench runs that the AXI4-Lite outputs
       change only after the expected ``lite_clk`` edges, and the port
       budgets in the whole sign-off run of ``route_j``
     - met
   * - DR-11
     - A 35 um grid of spare groups loses its nodes to the macros. The far end
       of a channel is 43 um from a group with the grid at the origin, 55 um
       with it centred.
     - serious
     - Groups placed from the floorplan's geometry, in each channel and in
       two rows along the band, 22 in all as built.
     - ``scripts/check_spares.py`` on the placed design (22.3 um to the
       farthest point in ``place_b``)
     - met
   * - DR-12
     - The unit estimates add to 46,500 cells. Taps, about five hold buffers on
       each of 840 macro inputs, shift hold buffers and spares add about
       10,000 later.
     - minor
     - The 50,000 is the synthesized count that sets ``LANES``, the
       specification states the later growth and routed utilization near 60%,
       and the macros are clocked about 60 ps ahead of the bank-side
       registers to meet their hold with few buffers.
     - per-unit counts of the first synthesis (``runs/synth_lanes.rst``), and
       the routed layout of ``route_h``. Its macro clocks arrive 49 to 68 ps
       ahead of the register mean at the slow corner, no hold buffer serves a
       macro input, and the worst hold slack on one is +38 ps at the fast
       corner. Its 888 hold buffers serve input-port registers, scan inputs
       and a few register paths (``make clock-report``).
     - met

Second review
-------------

A second review of the plan, again by reading the plan and the requirements
alone, gave the cases below after the A0 layout. Each was tried on the design
as it stood, with the test named in the table. All five held for the plan as
written, and the design already avoided each of them, so no RTL changed. Each
new test was also run on a copy of the RTL with the fault of the case put
back, and failed there (``make review``, patches in ``tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-13
     - With every root gate open during reset, the ``lite_clk`` gate passes
       every core pulse while ``lite_rst_n`` is low. The register port's
       reset fan-out then has 1.176 ns in silicon but is timed over 2.353 ns,
       so some registers can leave reset one ``lite_clk`` edge after others.
     - serious
     - The ``lite_clk`` gate is enabled by ``lite_phase_q`` alone, which has
       no reset, and the SoC keeps ``lite_phase`` toggling through both
       resets (Interface document, section Clocks).
     - ``tests/unit/clocks/lite_clock_tb.sv`` on ``test=reset_lite`` and
       ``test=reset_core``: no ``lite_clk`` pulse that ``lite_phase`` did not
       ask for, in or out of reset. It fails on the plan's gate
       (``lite_gate_reset.patch``).
     - met
   * - DR-14
     - A lane that takes its block scaling shift from its own latest maximum
       gives the second stage of transform X the maximum of transform Y when
       their stages are queued as X1, Y1, X2, Y2, and two lanes of one stage
       can choose different shifts.
     - serious
     - The shift is a field of each stage command (``param0[1:0]``), chosen
       by firmware and sent to every lane. The lanes keep no exponent between
       commands, and an overflow is reported by the saturation flag of the
       stage's event.
     - ``test=fft``: two 1,024-point transforms queued stage by stage, one
       full-scale with shifts 2, 2, 2, 2, 2 and one small with 0, 1, 0, 1, 0,
       against the model. It fails on a lane that carries the shift over
       from its previous command (``lane_shift_carried.patch``).
     - met
   * - DR-15
     - CORDIC fed by add/subtract, add/subtract fed by lane 0, and lane 0
       reading the CORDIC's destination. The first pair passes the overlap
       check and issues, lane 0 then waits for banks that the CORDIC holds,
       and the three wait on each other until reset.
     - serious
     - A pair whose producer is itself chained is rejected with code 6. The
       producer behind is then checked as an ordinary head, so its own pair
       runs.
     - ``test=chain`` with exactly this queue: error 6, then the add/subtract
       pair runs and its results match. It fails without the rule
       (``chain_producer_chained.patch``). The Murphi models have two units
       and do not reach this case.
     - met
   * - DR-16
     - In B1 a bank is free once the last read issues. If a stalled unit
       left words at the macro output or in the bank-side register, a writer
       issued after the release could overwrite them.
     - serious
     - A reader issues a read only with room in its return buffer for every
       read in flight, and the request, macro and bank-side stages never
       stall. In B1 the twiddle banks are still released at completion,
       because a lane reads its twiddles at least five cycles after its
       operands.
     - the return-buffer assertion of every reader in all twelve bench runs,
       and ``test=chain`` with stream out stalled after its last reads while
       stream in to the same banks, and to the twiddle set, waits behind it.
       The assertion fires when a reader ignores the room
       (``read_without_room.patch``). Under ``+stepping=b1`` the chain run
       adds the B1 cases (a writer issued after the last read, the twiddle
       set held to completion), in ``make b1-bench`` and in the B1
       sign-off's bench. A B1 copy that frees the twiddle set with the
       source banks fails them (``make b1-fault-bench``).
     - met in A0 and B1
   * - DR-17
     - The plan's claim that strides that are multiples of eight fall in
       different banks is false. With eight banks, elements 0 and 72 both lie
       in bank 0, and no fixed map avoids every stride.
     - serious
     - The strided pattern is a rotation of the index bits, so only strides
       that are powers of two can be named, and the two elements of a cycle
       always differ in one address bit. The crossbars have no means to
       serialize two accesses to one bank, so no other stride is offered.
     - ``python3 -m model.banks`` (every pattern that the command format
       allows, no clash) and ``python3 -m model.banks --any-stride``, which
       lists the clashes of the other strides (stride 72 at 0 and 72, eight
       banks) and exits with 1
     - met by the command format

Review of the A0 layout
-----------------------

A reading of the delivered ``route_g`` layout and its records, with nothing
run, gave the findings below. Each was worked on the layout and recorded in
``runs/route_h.rst`` and ``runs/b1_ready.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-18
     - The run record gives slack figures but no path, no clock branch and
       no account of the hold buffers, so integration has no timing report.
     - minor
     - The record of the final layout lists the worst paths of each mode and
       corner, each branch's insertion delay and spread, and the hold
       buffers by the endpoints that they serve.
     - ``scripts/timing_paths.py`` on the sign-off run, ``make
       clock-report``
     - met
   * - DR-19
     - The SRAM clocks were not ahead of the registers as planned, and the
       record said that buffers covered the hold into the macros.
     - minor
     - The crossbar gate moves one level up the tree and the SRAM spine
       hangs on it ahead of the register branch's buffer: 49 to 68 ps ahead
       at the slow corner. The hold buffers in fact served port registers
       and scan, and now none serves a macro input.
     - ``make clock-report``, worst hold on a macro input +38 ps at the
       fast corner
     - met
   * - DR-20
     - Idle power stood 0.7 points under its limit with no account of what
       ran at idle.
     - serious
     - The idle-power check breaks the figure down by branch and unit. The
       command queue no longer reloads empty slots, and the spare flops run
       behind the crossbar gate: 8.3% at TT in ``route_h``.
     - ``make check-power`` with ``idle_breakdown.csv``
     - met
   * - DR-21
     - The bench reaches only the twiddle angles 0 and N/4 of the four that
       are decoded.
     - minor
     - No accepted command reaches N/2 or 3N/4 (see DR-5), and no decode
       gate serves those angles alone.
     - a probe of every accepted stage command, and ``python3 -m model.fft``
     - met by reasoning
   * - DR-22
     - The README's picture shows only wiring at its size.
     - minor
     - A floorplan picture with macros by name, cells by unit, spare groups
       and pins, drawn by a committed script.
     - ``make picture-floorplan``
     - met
   * - DR-23
     - The B1 changes were not shown to fit A0's spares before A0 was
       final.
     - serious
     - The changes are mapped onto the routed A0 database, checked for M1,
       timed and proved equivalent to the patched RTL: 13 and 3 spare gates
       on ``route_j`` (run ``b1_j``).
     - ``make b1-eco b1-equiv``, ``make b1-bench``
     - met

Every fix is in the design, and each test or run named above passes. The
bench runs are the twelve of the top-level testbench, and the own checks are
run by ``make own-checks``. The whole sign-off run of ``route_j`` gave
SIGNOFF PASS, and the own checks give the figures in the Own checks document,
section Results.

The root gates of DR-6, together with the crossbar gate added later, stop the
units, the crossbars, the SRAM clocks and the spare flops at idle. The idle
standard-cell power of ``route_j`` is 8.9% of the workload's at the typical
corner against 15% (the ``idle_power`` check). It read 18.0% in ``route_d``,
while the SRAM clock pins still hung on the ungated tree, 14.3% in
``route_g`` and 8.3% in ``route_h``.

Review of release 1.0
---------------------

A reading of release 1.0 and of one clean ``make signoff`` of it gave one
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The B1 pending row and the documents said that the frozen check files
       each V1 via under M1 because its DEF statement starts on that layer.
       No run showed that mechanism.
     - minor
     - The row and the documents give what was seen. Compared by place, the
       V1 cuts of 76 nets differ in ``b1``, the count of the item. Each of
       the 314 V1 cuts that B1 adds on 78 nets has its M1 enclosure inside
       an M1 pin of a cell on its own net, and the merged M1 equals A0's.
     - ``make b1-via-landings``, which fails on the B1 DEF with one cut
       moved 1 um off its pin (``make b1-compare-bad``), and ``make
       b1-layers``
     - met

Review of the 1 GHz grade's plan
--------------------------------

The plan of the 1 GHz grade (the B1 function laid out anew at a 1.000 ns
clock in the A0 outline) was reviewed against the requirements, the base and
grade limits before the grade's limits were locked, and corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - GR-1
     - The configuration that A0 and B1 share declares ``func`` with A0's
       SDC (a 1,176 ps clock, ``lite_clk`` at 2,352 ps), and included files
       cannot override one another. A grade configuration that included it
       would be timed at 1,176 ps and fail the locked 1.000 ns clock.
     - serious
     - Each configuration names its own modes, and the grade's ``func``
       reads ``constraints/vdsp_tile_1g.func.sdc``. Synthesis and layout of
       the grade take that SDC and ``flow/grade_1g.tcl`` from make, and no
       input of the A0 build changes.
     - the grade's early run in CI (``make grade-early``), which fails its
       ``sdc`` check with A0's SDC in ``func`` and passes with the grade's,
       and ``make release-digests``, by which A0 and B1 rebuild to the DEFs
       of release 1.0
     - met
   * - GR-2
     - The lock was said to hold ``tb/`` but did not, so a bench edit would
       pass the lock check.
     - serious
     - ``tb/`` as at release 1.0 is in the lock, with a pending list that
       allows rows, and a bench fault found during the grade's work goes
       into ``signoff/pending`` as a listed miss.
     - the ``lock`` check of every sign-off run (4 locked files, none
       changed)
     - met
   * - GR-3
     - Scaled by the period, the AXI4-Lite budget would fall from 1,290 to
       1,096 ps, but the fabric is far and its wires do not shrink with the
       clock. A path that uses 869 ps inside the tile would miss by up to
       194 ps in the SoC.
     - serious
     - The AXI4-Lite ports keep 1,290 ps of the 2,000 ps period. The stream
       and command budgets scale to 451 and 400 ps, since the neighbour
       tiles and the sequencer run at the grade's clock.
     - the grade's ``slack`` check, where the AXI4-Lite input paths keep
       +229 ps of setup at the slow corner in ``grade_d``
     - met
   * - GR-4
     - The worst SRAM-input setup is +183 ps at the slow corner in A0, about
       +7 ps at 1,000 ps, and the worst SRAM-input hold is +38 ps at the fast
       corner. A larger clock advance on the macros, or a later clock on the
       registers that drive them, fails those inputs first.
     - serious
     - The advance is not a lever of the grade. The SRAM inputs are timed in
       every run of the grade (``make macro-timing``).
     - the grade's run records (``runs/grade_1g.rst``)
     - met
   * - GR-5
     - Byte-equal A0 and B1 builds could not be shown from a clean checkout,
       because no DEF digest was recorded.
     - minor
     - The digests of a clean release 1.0 build are recorded in
       ``runs/release_1_0.sha256`` and compared by ``make
       release-digests`` in every ``make signoff``.
     - the release 1.1 run (``runs/release_1_1.rst``)
     - met

Review of release 1.1
---------------------

A reading of release 1.1 and of one clean ``make signoff`` of it, which
matched the README, gave two findings.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F2
     - ``make release-digests`` compared only the A0 and B1 DEFs of release
       1.0. The grade's DEF of release 1.1 was printed in its record and
       checked by nothing, so a changed grade layout would pass the release
       run.
     - minor
     - ``runs/release_1_1.sha256`` holds the grade's DEF digest, and ``make
       release-digests`` compares it in the grade's build folder beside the
       two of release 1.0, reporting all three before it fails.
     - ``make release-digests``, which passes on the release 1.1 build and
       fails on the derivative's DEF in the grade's place; the release 1.2
       run (``runs/release_1_2.rst``)
     - met
   * - F3
     - The integration notes did not say that the pins of A0, B1 and the
       grade are in the pin placer's order: the stream bits in no order,
       stream in at 64 to 87 um and stream out at 47 to 58 um, and the
       AXI4-Lite address bits among the command bits. Tiles of those layouts
       need a routing channel between them.
     - minor
     - The Integration notes, section Pins and layers, say so and point to the compact
       derivative as the layout that abuts.
     - the Integration notes; ``make compact-check-bad``, whose pin-plan check
       fails on A0's pins
     - met

Review of the compact derivative's plan
---------------------------------------

The plan of the compact derivative (the B1 function at the base clock in an
outline of at most 25,000 um², with pins planned for abutment) was read
against the requirements, the kit's pitches and the base layout's measured
area before its limits were locked, and corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CR-1
     - In a row of abutted tiles the tile pitch is the die width. The first
       fit, 192.888 um, is 3,572 sites but 4,018.5 M5 pitches and 3,013.875
       M7 pitches, so from the second tile on the north and south pins fall
       off the top level's tracks, and snapping each tile to the grid opens
       a gap at the stream edge that leaves all 67 stream connections open.
     - serious
     - The die width is a multiple of 1.728 um, the least common multiple of
       the site and the M3, M5 and M7 pitches. The floorplan stage rounds the
       width down to that step (``die_width_step`` in
       ``flow/grade_compact.tcl``): 111 steps, 191.808 um.
     - ``make compact-check`` (the floorplan check at the derivative's level
       and the pin-plan check, both of which fail on A0's 208.44 um die), and
       the pin plan, which puts each ``m_axis_`` pin on its partner's M4
       track
     - met
   * - CR-2
     - With 530 ps outside on both sides, each tile may use 611 ps inside, so
       a joined path at the limits needs 1,222 ps of a 1,141 ps cycle, and
       with both minimums at 0 ps hold fails once the receiving clock is more
       than 8 ps late. No skew meets both.
     - serious
     - The derivative's limits put 611 ps outside on the stream ports, so
       each side keeps its part within 530 ps, and the input minimum is
       -30 ps. The joined path then meets setup with the receiving clock up
       to 81 ps early and hold up to 38 ps late.
     - the derivative's ``slack`` check (+74.7 ps setup at the slow corner
       and +8.9 ps hold at the fast one in ``compact_b``), and ``make
       compact-pair``, which times two abutted tiles flat from the hand-off
       views: they meet setup and hold with tile k+1 from 176.7 ps early to
       119.9 ps late, and fail 1 ps beyond either end
     - met; see the note below
   * - CR-3
     - The 2 um halos take about 2,100 um² of rows, so A0's routed cells
       would fill 62.5% of the placeable rows, not 54% of the area outside
       the macros, and a 60% cap on the band and channels cannot hold once
       the tree and hold buffers are in.
     - minor
     - The specification states the density on the placeable rows (14,329
       um², 60.5% at placement), and the placement density is set from it at
       68%. No hold buffer serves a macro input, so the channel mouths needed
       no reservation.
     - the derivative's placement and global-route record
       (``runs/compact.rst``): no overflow at global route, +23.8 ps at
       placement with ideal clocks
     - met
   * - CR-4
     - The outline goal was given both as 85% of A0 (24,875 um²) and as
       25,000 um².
     - minor
     - One goal, 25,000 um², which the locked limits hold.
     - the derivative's ``goals`` check: 24,858 um² against at most 25,000
     - met

The ready path of CR-2 runs the other way, from tile k+1's
``s_axis_tready`` into tile k's ``m_axis_tready``. For that path tile k+1
is the sending tile, so by the budgets alone it meets hold only up to 38 ps
with tile k+1 early, and the range that the budgets guarantee in both
directions is 38 ps either way. Timed as a pair, the delivered layout
(``compact_b``) meets setup and hold with tile k+1 from 176.7 ps early to
119.9 ps late, so it meets the whole range of 81 ps early to 38 ps late, but
that rests on this layout's paths, not on the limits. A new layout of the
derivative must be timed as a pair again, as ``make signoff`` does.

Review of release 1.2
---------------------

A reading of what release 1.2 landed, and one clean ``make signoff``, gave one
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F5
     - ``scripts/abut_pair.py`` opened with a 20-line summary of its method,
       exit codes and options, where the project's files begin with their
       code.
     - minor, style
     - The script keeps a one-line usage, and the own-checks document gives
       its method, exit codes and the ``--skew`` and ``--beyond`` options.
     - the own-checks document, section on the compact derivative
     - met

Review of the parity derivative's plan
--------------------------------------

The plan of the parity derivative (the B1 function with a parity bit on each
half of every bank word, in 256x34 macros, at the base clock in the A0 outline
and pins) was read before its limits were locked, and corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - PR-1
     - With the new registers at the next free addresses, the ``regs`` run's
       read of 0x01C would answer OKAY and its write of 0x020 would set
       injection bits that nothing clears, so the stream run after it would
       store 16 words of DB0 with bad parity, its events would carry bit 13,
       and ``ERROR[9]`` would fail the run's B1 part.
     - serious
     - ``PARITY_ADDR`` at 0x024 and ``PARITY_INJECT`` at 0x028, which no run
       probes. 0x01C, 0x020 and 0x02C still answer SLVERR.
     - the twelve runs with ``+parity`` on the level's RTL, the ``regs`` run
       with all its base checks, and the case ``unmapped_neighbours``
     - met
   * - PR-2
     - With injection on the I parity alone, no run could make a Q mismatch,
       so the twelve Q checks and their paths into ``ERROR[9]``, event bit 13
       and ``PARITY_ADDR`` stayed unexercised.
     - serious
     - ``PARITY_INJECT`` selects banks in bits 19:0 and inverts the I parity
       (bit 30) or the Q parity (bit 31).
     - the cases ``data_q`` (add/subtract B in a data bank) and
       ``twiddle_q`` (lane 1 in TW2), with ``data_i`` and ``twiddle_i``;
       mutants 29 of 30 and 17 of 20 in ``parity_d``, with no survivor in the
       parity logic
     - met
   * - PR-3
     - With ``ERROR[9]`` set and ``PARITY_ADDR`` holding one mismatch, a clear
       in the cycle of a new mismatch left the bit set (a set wins over a
       clear) and kept the old address, so the new one was never reported.
     - serious
     - ``PARITY_ADDR`` loads on a mismatch when ``ERROR[9]`` is 0 or is being
       cleared in that cycle, and the interface's table of requests that meet
       has the case.
     - the case ``clear_sweep``: a clear moved one core cycle a run over 20
       runs across two mismatches in consecutive cycles, with every allowed
       outcome seen, one of them only by the rule
     - met
   * - PR-4
     - "Or expect the flag" could not be written: an unwritten word from a
       random start has correct parity in both halves one time in four, and
       from all ones it always mismatches.
     - minor
     - The specification tells firmware to write a bank before reading it,
       and every run writes what it reads.
     - the level's ``gatesim`` check: every run on the synthesized and final
       netlists from three random starts and from all ones
     - met
   * - PR-5
     - The lanes take twiddle words straight from the macro, with no
       bank-side register, so a check one cycle after that register had
       nothing to start from.
     - minor
     - Each twiddle bank has a check register of its own, loaded in the
       cycle after a lane's read with the check of the macro output.
     - the cases ``twiddle_i``, ``twiddle_q``, ``twiddle_sine`` and
       ``two_banks_lanes``
     - met
   * - PR-6
     - The starting utilization in the A0 core rises from 53% to about 55.5%
       (479 um² of wider macros and about 224 um² of parity logic).
     - minor
     - The specification states it.
     - the level's floorplan and placement record (``runs/parity.rst``):
       55.4% at the floorplan of ``parity_b`` with 53,531 synthesized cells
       (55.7% in ``parity_a``), and placement and global route within the
       plan's limits
     - met
