Layouts of the mended RTL (``route_i``, ``route_j`` and the levels built on them)
=================================================================================

Three faults were found in the RTL that every level shares, each by a bench
case that now stands in the base runs:

* A chained consumer took a producer's results whenever its link was set
  and its source named that producer, and the link was dropped only at the
  consumer's own completion. A stream out held by ``m_axis_tready`` after its
  producer had completed therefore also took the results of the next pair
  that used the producer's unit, and sent them after ``tlast``
  (``held_consumer``).
* A stream in that fed a chained consumer took its beat count and twiddle
  mode from its unused ``dst``. With ``dst`` naming the twiddle set it
  counted ``length`` beats, took the next command's beats and never
  completed (``linked_stream_in``).
* The lane's ``first_result_in_time`` assertion looked back seven edges of
  the lane's gated clock with ``$past``, a history that a core reset did not
  clear, so it fired on the first command after a reset that met a lane
  command (``reset_lanes``).

Commit ``e0cc96e`` mends all three in ``rtl/``. Each producer records the
unit of the consumer that issued with it, and only that consumer's link takes
its results and drives its ready. A linked stream in never enters the twiddle
mode. The look-back is a shift register that reset clears, and synthesis
removes it. ``make review`` runs each case on the design and on a copy with
its fault put back, where it fails (``tests/cases/link_any_consumer.patch``,
``stream_in_linked_twiddle.patch``, ``lane_check_past.patch``). Before the
mend the held stream out sent an unexpected beat and the second pair never
completed, the linked stream in hung with one beat left over, and the
assertion fired in both lanes.

The netlist of every level changes, so every level was laid out anew by its
stage scripts on 8 layout threads, and B1 was planned and routed again on the
new A0 database. Each whole sign-off run wrote its figures to
``runs/signoff.csv`` with ``--record``.

``route_i``: pins moved
-----------------------

The first round (``route_i``, ``b1_i``, ``grade_c``, ``compact_b``,
``parity_c``) kept every verdict, but the pin placer placed A0's pins for the
new netlist: 389 of the 424 pins moved along their edges against releases
1.0 to 1.3, and the grade and the parity derivative, which take A0's
floorplan, moved with it. The SoC would have had to take a new LEF for a
change of logic alone. A0's floorplan now puts each pin back on its released
layer and box (``flow/pins_a0.tcl``, written by ``scripts/pins_from_def.py``
from the A0 floorplan of commit ``e750991``). A floorplan built this way has
the die, rows, tracks, macros and all 424 pins of that floorplan. The round
was set aside, except ``compact_b``, whose pins come from its own plan and
whose DEF the second round gave again byte for byte.

``route_i`` also showed the idle figure at risk. Its tree builder made 660
clock buffers in 9 levels, and the ungated root alone (184 cells in the
breakdown of ``make check-power``) drew 0.917 mW at idle at TT, 7.3 points
of the workload's standard-cell power, against 0.577 mW (5.2 points) in
``route_h``. Idle power read 10.5% at TT and 15.3% at SS. ``route_j`` has 348
clock buffers in 8 levels and 80 cells on the root (0.616 mW, 5.4 points).
``compact_b`` keeps a root of 271 cells (1.19 mW, 10.0 points): 13.1% at TT
and 17.2% at SS.

B1 plan
-------

The B1 plan refused the new A0 netlist of ``route_i`` twice. The source
registers of unit 5 are clocked through a tree buffer behind their clock
gate, where the plan looked for the gate itself, and for three source
registers (``source_q[0][7]``, ``source_q[0][11]``, ``source_q[3][9]``) its
local check that D is 0 wherever the enable's side term is off did not
decide: at depth 3 the property stayed unshown with 14 free variables, and
depth 4 needed 35 to 38, beyond the 22 that its truth tables hold.
``eco/b1_plan.py`` now follows clock buffers, and hands a check that its
tables do not decide to the SMT solver z3 over the whole cones down to
registers and ports. z3 proved all three, and gave ``sat`` when also asked
the false claim that D is always 0. On ``route_j`` the plan maps the source
release onto 13 spare gates and the sticky flag onto 3::

  release      13  AND2x2 1, BUFx2 3, NAND2x1 6, NOR2x1 3       10, 11, 16       30  PASS
  sticky        3  AND2x2 1, AO22x1 2                           5                30  PASS
  gates: PASS 16 spare cells used (16 counted over 2 changes), each change within 30, no cell added, removed or retyped, placements equal
  layers: PASS every layer through M1 and every cell instance match, 12 layers of V1 and above differ
  CHECK via_landings PASS nets=57,cuts=361,inside=361,outside=0 outside=0

Tried again under signoff 1.6d, the ``frozen`` item ``layer/M1`` fails as
before, now on 58 nets named by their new V1 cuts. B1's setup and hold equal
A0's (+81.1 and +9.3 ps)::

  OPEN  frozen       5 of 6 items passed, 206 s
          fail layer/M1: 58 changes: _2520_ (VIA12 new at 23.301 117.225), _3819_ (VIA12 new at 23.409 117.261), ...

Result
------

Every level keeps its verdict: A0, the grade and the compact and parity
derivatives give SIGNOFF PASS at their locked limits, and B1 stays OPEN on the
``frozen`` item ``layer/M1`` alone (``signoff/pending``). Every own check
passes on every level::

  SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN vdsp_tile-b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vdsp_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vdsp_tile_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vdsp_tile_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A0 ``route_h``
     - A0 ``route_j``
     - grade ``grade_d``
     - compact ``compact_b``
     - parity ``parity_d``
   * - synthesized cells
     - 51,477
     - 51,354
     - 54,451
     - 52,339
     - 53,545
   * - placed setup, ideal clocks
     - +6.2 ps
     - -16.6 ps
     - -17.3 ps
     - +18.8 ps
     - +34.4 ps
   * - trial global route, usage and overflow
     - 17.7%, 1.4% over 100%
     - 17.7%, none
     - 18.2%, none
     - 19.9%, none
     - 18.8%, none
   * - setup SS and hold FF after routing (layout script)
     - 
     - +69.6, +10.0 ps
     - +48.7, +10.0 ps
     - +59.9, +10.1 ps
     - +44.2, +10.0 ps
   * - setup SS and hold FF at sign-off, both modes
     - +88.3, +9.1 ps
     - +81.1, +9.3 ps
     - +57.5, +7.6 ps
     - +74.7, +8.9 ps
     - +60.9, +9.2 ps
   * - placed cells
     - 58,640
     - 58,826
     - 62,040
     - 60,600
     - 61,567
   * - SLVT share
     - 6.3%
     - 9.6%
     - 7.8%
     - 5.0%
     - 6.4%
   * - idle power at TT (SS)
     - 8.3% (12.8%)
     - 8.9% (14.5%)
     - 10.3% (14.6%)
     - 13.1% (17.2%)
     - 9.2% (13.5%)
   * - clock buffers, tree levels
     - 
     - 348, 8
     - 500, 9
     - 535, 8
     - 455, 8

The placed setup of A0 (-16.6 ps, from the dispatcher's producer broadcast
into a write crossbar's bank register) and of the grade (-17.3 ps, a
multiplier path of lane 1) lies within the 5% of the period (59 and 50 ps)
at which detailed routing may start, and the clock tree's repair closed both.
No level had routing violations or antenna faults. The placer is not held to
unit regions, and in ``route_j`` the command queue, dispatcher and event queue
sit at the west end of the band beside DB8 and DB0, where ``route_h`` had them
in the north channels under their pins, with CORDIC at the east end. Their
port paths meet the budgets (port registers within 12.2 ps of the mean
arrival at SS).

The parity derivative's mutant check counted the inverted test enable of
``u_gate_sin`` as a survivor in ``parity_d`` (29 of 30 general mutants),
while it is not among the survivors of the other four runs. The release 1.4
build of the same layout set it aside (``runs/release_1_4.rst``).
``doc/checks.rst`` gives the reason for each survivor.

The idle limit is met at TT on every level. At SS the compact derivative reads
17.2%, over the 15% that the specification judges at TT, and the other levels
read 13.5% to 14.6%. The tree settings were not changed.

Not run
-------

The own checks' scripts were not run again on their bad inputs for these
layouts, apart from those in CI. The four-lane derivative's limits are in
``signoff/`` but no layout of that level exists.
