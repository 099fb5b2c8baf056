Own checks
==========

The sign-off command judges most targets of the specification. The checks
below measure the rest, on the RTL or on a netlist and its layout. Each one
prints a single result line::

  CHECK <name> PASS|FAIL <figure> <limit>

and exits with 0 on a pass, 1 when the target is missed and 2 when it cannot
run (a missing file, a failed or unfinished simulation, a report that cannot be
read). Exit 2 is a failure as well.

``make own-checks`` runs all of them and fails if one fails. By default they
take the placed design in ``build/vdsp_tile``. ``CHECK_NETLIST``, ``CHECK_DEF``
and ``CHECK_SPEF`` point them at another layout, such as the routed one with
its extracted parasitics. ``make own-checks-bad`` runs each check on its bad
input and expects exit 1. Their work files go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - check
     - target of the specification
     - limit
     - bad input
   * - ``scan_shift`` (``make check-scan``)
     - full scan in 16 chains balanced within 10%
     - every chain shifts, lengths within 10%
     - the netlist with the middle flop of chain 7 cut from its chain
       (``tests/cases/bad_netlists.py broken-chain``)
   * - ``xprop`` (``make xprop``)
     - no control output unknown after reset
     - 0 unknown control outputs
     - the RTL without the reset of the queue's fill count
       (``tests/cases/xprop_queue_reset.patch``)
   * - ``slvt_share`` and ``utilization`` (``make check-vt``)
     - SLVT in at most 25% of cells, starting utilization of 53%
     - 25%, and 50 to 70% once placed
     - ``tests/cases/vt_bad.def``
   * - ``idle_power`` (``make check-power``)
     - idle standard-cell power at most 15% of the sustained workload's
     - 15%
     - the netlist with the root clock gates of the units held open
       (``tests/cases/bad_netlists.py gates-open``)
   * - ``lane_latency`` (``make check-latency``)
     - at most 15 cycles from a lane's first operand read to its first result
       write
     - 15 cycles
     - the RTL with two more result registers in the lane
       (``tests/cases/lane_latency_late.patch``)

Skew at the port registers is not measured here, because the sign-off
command's clock check holds every register on a port path to within 5% of the
period (58.8 ps) of the mean arrival at each corner.

Scan shift
----------

The chains are read from the netlist. From each ``scan_in`` pin the check
follows the net through buffers and inverters to the ``SI`` pin of the next
flop, and from its ``QN`` on, until it reaches the matching ``scan_out``. The
ASAP7 scan flop has only an inverting output, so the check counts the
inversions of each chain as well as its flops.

The netlist is then simulated in shift mode (``scan_en`` at 1, a 10 ns
clock, the other inputs idle, the resets inactive) with the platform's cell
models, from an unknown state. A random word drives the sixteen ``scan_in``
pins each cycle. A chain passes when its ``scan_out`` repeats its input after
exactly as many cycles as it has flops, with the counted polarity, for every
cycle after the chain has filled. The check also fails on a flop that is on no
chain, and on lengths that differ by more than 10% of the longest.

Four-state reset
----------------

The bench's ``idle`` run is simulated in four states on the RTL. The bench
fails on any unknown value of ``cmd_ready``, ``evt_valid``, ``s_axis_tready``,
``m_axis_tvalid`` or the AXI4-Lite ready and valid outputs once the resets
have ended, and the check counts those failures. The idle power check runs
the same test on the gate-level netlist from an unknown state, and there the
bench must pass too.

SLVT share and utilization
--------------------------

Both figures come from the DEF. The SLVT share is the number of ``_SL`` cells
over all standard cells. Utilization is the area of the standard cells and the
macros over the core area. Taps, fill and decap cells have no function, so
they are left out of both.

Idle power
----------

The bench's ``workload`` and ``idle`` runs are simulated on the gate-level
netlist with the platform's cell models and the project's SRAM model, and the
simulator writes the toggle counts of every net from 200 ns on, after both
resets. The idle run holds the queue empty for about 3,000 cycles, with a
register read every 500. The timer reads the layout, the functional
constraints, the extracted parasitics (or, before routing, wires estimated
from the placement) and the activity, and reports power. The timer takes
activity by pin, so the check first moves each net's counts onto every pin of
that net.

Standard-cell power is the total without the macros, which are left out as
the target asks. The buffers on the macro clock pins are standard cells and
count. The ratio is judged at the typical corner
(TT, 0.7 V, 25 C), where the sign-off command reports the workload's power,
and shown at the slow one as well.

Lane latency
------------

A separate bench, ``tests/unit/latency/lane_latency_tb.sv``, wraps the
top-level bench and watches the enable and write pins of the sixteen data-bank
macros. For each lane-group command that runs while no other unit is busy, it
counts the clock edges from the first read that a data bank samples to the
first write. The ``fft`` and ``units`` runs give radix-2 and radix-4 stages
and both products. A dot product writes its one result after its last
operand, so its first write measures the vector length rather than the
pipeline, and it is left out.

Results
-------

The figures below come from the layout ``route_j``, checked with its
extracted parasitics (``runs/link_mend.rst``), except where a row names
``route_h``, whose figures come from ``make signoff`` with an empty build
folder at commit ``cefff54``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift``
     - pass: 16 chains of 633 to 634 flops (spread 0.2%), each shifts after
       exactly its length
   * - ``xprop`` (RTL)
     - pass: 0 unknown control outputs
   * - ``slvt_share``
     - pass: 9.6%
   * - ``utilization``
     - pass: 57.7%
   * - ``idle_power`` at TT
     - pass: 8.9%
   * - ``idle_power`` at SS, shown only
     - 14.5%
   * - ``lane_latency`` (RTL)
     - pass: 14 cycles for radix-4 stages and both element products (12 for
       radix-2 stages in ``route_h``)

On the netlist and DEF of ``route_h`` every bad input failed its check with
exit 1 (``make own-checks-bad``): a cut chain (15 chains, one stopping after
316 flops), 20 unknown control outputs, 50% SLVT, 75% utilization, idle power
with the unit gates held open (31.5%), and 16 cycles of lane latency.

The first runs found two faults, recorded in the run record of the first own
checks. No chain shifted, because synthesis ties the test enable of the clock
gates that it infers low, and the scan-swap stage now ties it to ``scan_en``. The
simulation has no delays, so it shows the connections of the chains, and hold
in shift mode is left to timing.

Idle power read 26.1% on the first routed layout. The crossbar root gate
brought it to 18.0% in ``route_d``, still over the limit, because the SRAM
clock pins and their buffers hung on the ungated tree. Since ``route_e`` the
macros take the crossbar gate's clock, and the clock-tree stage hangs the
macro clock buffers on that gated branch, which brought the figure to 14.6%.
It stayed at 14.6% in ``route_f``, where the buffers hang on a spine of
their own behind the same gate, and read 14.3% in ``route_g``.

The check also breaks both figures down, at each corner, from the power of
every instance: the clock tree by branch (the ungated root, each unit gate,
the ``lite_clk`` gate and the SRAM spine), leaf gates and registers by
branch, logic by unit, repair buffers, spare cells and leakage. The table is
printed and written to ``idle_breakdown.csv`` in the work folder, and every
group that keeps more than half of its workload power at idle, and more than
0.1% of the workload figure, is named with its largest register buses. The
check cannot run when the instance table is missing, names an instance that
the netlist lacks, or does not add up to the report's total within 0.2%.

On ``route_g`` the breakdown named two groups that ran at idle with nothing
to do: the command queue's ``head_q`` and ``next_q``, reloaded in every
cycle while the queue was empty (0.295 mW, 2.6 points), and the spare flops
on the root clock with the 23 root buffers that fed only them (0.28 mW). The
queue now loads a word only for a valid slot, and the spare flops take the
crossbar gate's clock, which brought the figure to 8.3% at TT (12.8% at SS)
in ``route_h``. The largest idle consumer is the root clock tree, which feeds
the ungated queue, dispatcher, event queue and port registers. At TT it draws
0.616 mW (5.4 points) of a workload of 11.31 mW of standard cells in
``route_j``, against 0.577 mW (5.2 points) of 11.20 mW in ``route_h``. The
tree builder made 348 clock buffers in 8 levels for ``route_j``, and the
breakdown counts 80 cells of the tree on the ungated root.

Bench cases with their faults
-----------------------------

``make review`` runs chosen bench cases on the RTL and again on a copy of the
RTL with the fault of each case put back. It passes only when every case
passes on the RTL and fails on its copy. Besides the cases of the Design
review document, section Second review, it takes three cases of the base
runs, which every level runs.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what the case checks
     - fault put back
   * - ``held_consumer`` (``chain``)
     - a stream out chained from add/subtract is held after two of its four
       beats while a CORDIC square root chained from add/subtract runs on the
       same producer unit. The stream out must send exactly its own beats,
       and CORDIC must write all eight roots
     - the link hands a producer's results to any consumer chained to that
       unit (``tests/cases/link_any_consumer.patch``)
   * - ``linked_stream_in`` (``chain``)
     - a stream in whose ``dst`` names the twiddle set feeds a stream out,
       and the stream in behind it takes its own two beats
     - a linked stream in with a twiddle ``dst`` counts its beats as a
       twiddle load (``tests/cases/stream_in_linked_twiddle.patch``)
   * - ``reset_lanes`` (``reset_core``)
     - a core reset meets a lane-group element product at each of ten points
       after it is taken, and an element product follows each reset
     - the lane's first-result assertion looks back across the reset with
       ``$past`` (``tests/cases/lane_check_past.patch``)

Surviving mutants
-----------------

In the sign-off run of ``route_j`` the mutant check passes with all 30 general
mutants and 17 of the 20 control mutants caught, one of each proved
equivalent. The draw follows each expression's text, so a change to the RTL
can draw a new set. The three survivors change logic that no bench run can
reach, and are listed here as weaknesses.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run reaches it
   * - the chain link into the code generator loads its spare register on
       the inverted condition (``vdsp_tile``, ``gen_consumer[3]``)
     - the correlator takes an operand in every cycle of its command, and a
       pair's element counts must match, so its link never fills the spare
       register
   * - the CORDIC writer keeps its active flag for a twiddle destination
       (``vdsp_wxbar``, ``gen_writer[3].active_q``)
     - the dispatcher rejects with code 2 every command that writes the
       twiddle set unless it comes from stream in, so the CORDIC writer never
       starts on one and the flag never differs. The sign-off command proved
       this mutant equivalent on A0 in release 1.3, while on the patched RTL
       its proof did not finish in time. It is not proved in ``route_j`` and
       is counted as a survivor
   * - the reset of ``sum_valid_q`` in lane 1's multiplier removed
       (``vdsp_cmac``)
     - the register copies the product's valid bit, which is reset, so it is
       0 from the second reset cycle on, and every reset lasts at least four
       cycles

One general mutant inverts the test enable of ``u_gate_sin``
(``vdsp_clkgate``). The stream-in clock then runs at idle, where every
register on it already holds the value that its next-state logic gives, so no
register and no port changes. The bench cannot probe an internal clock, and
the idle-power check would see only about 0.01 mW. The sign-off command sets
such a mutant aside when its analysis finishes, so the general figure of a
level can be 29 or 30 of 30 from run to run. In the release 1.3 build
(``runs/release_1_3.rst``) it survived on A0, B1 and the compact and parity
derivatives and was set aside on the grade. It survived again in
``parity_d`` and was set aside on the same layout in the release 1.4 build
(``runs/release_1_4.rst``), while in ``route_j``, ``b1_j``, ``grade_d`` and
``compact_b`` and in that build's runs of them it is not among the survivors.
The figures below name the run that gave them.

B1 stepping
-----------

``make own-checks-b1`` runs the same checks on the B1 layout and the patched
RTL, and adds three that compare B1 with A0. The scan, SLVT and idle-power
checks take ``8_b1.v``, ``8_b1.def`` and ``8_b1.spef`` of the B1 folder, and
the idle-power benches run with ``+stepping=b1``. The four-state reset and
the lane latency run on the patched copy of the sources (``make b1-xprop
b1-latency``).

.. list-table::
   :header-rows: 1

   * - check
     - target
     - limit
     - bad input
   * - ``layers`` (``make b1-layers``)
     - B1 differs from A0 only on V1 and above
     - every layer through M1 and every cell instance equal, by flattened
       XOR of each layer and datatype
     - the A0 GDS with one cell moved by a site, and with an M1 rectangle
       added; a copy with an M2 rectangle added must pass with M2 listed
       (``tests/cases/gds_moved_cell.py``)
   * - ``gates`` (``make b1-gates``)
     - each change within 30 spare gates, no cell added, moved or removed
     - 30 gates a change, by the registers and clock gates each spare feeds
     - the B1 netlist with a buffer added, and with a spare renamed
       (``tests/cases/bad_eco_netlist.py``)
   * - spares left (``make b1-spares``)
     - the unused spares still meet 2% and 25 um
     - 2%, 25 um
     - the B1 netlist with every spare taken off its tie net
   * - ``via_landings`` (``make b1-via-landings``)
     - every V1 cut that B1 adds lands on a cell pin of its own net
     - the M1 enclosure of each new or moved cut wholly inside the M1 shapes
       of one pin on the net
     - the B1 DEF with one new cut moved 1 um off its pin
       (``tests/cases/via_off_pin.py``)

A V1 cut counts as new or moved when the A0 wiring of its net has no V1 cut
at the same place. Its M1 enclosure comes from the via definition, and the
pin shapes from the cell LEFs, placed and oriented as in the B1 DEF.

``make b1-compare-bad`` runs these on their bad inputs and expects exit 1.
The layer comparison and the landing check stand in for the M1 item of the
sign-off command's frozen check. That item names its changes by V1 cut,
while every V1 cut that B1 adds lies inside an M1 pin of its own net and the
merged M1 is unchanged (``runs/b1.rst``).

On the B1 layout built from ``route_j`` (``b1_j``) the checks give 16 chains
of 633 to 634 flops, 9.6% SLVT, 57.7% utilization (the cells and macros of
A0), idle power 8.9% at TT (14.5% at SS, shown only), 13 and 3 gates, 2.55%
of spares left with a group within 22.4 um, differences on V1 to M7 only,
and 361 new or moved V1 cuts on 57 nets, each inside a pin of its net
(``runs/link_mend.rst``). The four-state reset finds no unknown control
output and the lane latency is 14 cycles.

In the sign-off run of ``b1_j``, on the patched RTL, the mutant check caught
30 of the 30 general mutants and 17 of the 20 control mutants, as on A0, and
the three survivors are those of A0 above.

The mutant that loads CORDIC's skid register while it is full survived on
the patched RTL at first, because under the B1 release the chain run's
random stalls no longer fill that register with distinct values. A B1 case
now streams 64 square roots from CORDIC into a stream out that holds its last
16 beats for 300 cycles, and catches it.

1 GHz grade
-----------

``make own-checks-grade`` runs the same scripts on the grade's routed layout
in ``build/vdsp_tile_1g``. The scan, SLVT, utilization and idle-power checks
take its ``7_route.v``, ``7_route.def`` and ``7_route.spef``, and the
idle-power check times them with the grade's SDC and runs the benches with
``+stepping=b1 +period_ns=1.0``, so that idle and workload power are those at
1 GHz. The four-state reset and the lane latency run on the patched copy of
the sources with the same arguments, and the spare check on the routed DEF.
The scripts are those of A0, whose bad inputs they fail (``make
own-checks-bad``). They were not run again on bad inputs of the grade.

On ``grade_d`` the checks give 16 chains of 633 to 634 flops, 7.8% SLVT,
58.8% utilization, idle power 10.3% at TT (14.6% at SS), and 2.49% of spares
with a group within 22.4 um, all within their limits, no unknown control
output after reset and 14 cycles of lane latency (``runs/link_mend.rst``).

The grade's sign-off runs the twelve bench runs at a 1 ns clock with
``+stepping=b1``. In the run of ``grade_d`` its mutant check caught 30 of the
30 general mutants and 17 of the 20 control mutants, one of each proved
equivalent. The survivors are the three of A0 above.

Compact derivative
------------------

``make own-checks-compact`` runs the same scripts on the derivative's routed
layout in ``build/vdsp_tile_compact``, and three checks of its own. The scan,
SLVT, utilization and idle-power checks take its ``7_route.v``,
``7_route.def`` and ``7_route.spef``, and the idle-power check times them with
the derivative's SDC and runs the benches with ``+stepping=b1`` at the base
clock. The utilization check takes the derivative's band of 60 to 75%
(``--level compact``), and the floorplan check its starting utilization, die
goal and 1.728 um die step; the base band of 50 to 70% is unchanged. The
four-state reset and the lane latency run on the patched copy of the sources,
as for B1, and the spare check on the routed DEF.

.. list-table::
   :header-rows: 1

   * - check
     - target of the specification
     - limit
     - bad input
   * - pin plan (``make compact-pins``, ``scripts/check_pin_plan.py``)
     - each interface on its edge in one contiguous group, each bus in bit
       order, the AXI4-Lite channels in the order aw, w, b, ar, r, the scan
       pins in chain order, the stream pins within the logic band, each
       ``m_axis_`` pin at the height and on the layer of its ``s_axis_``
       partner, the die width a multiple of 1.728 um
     - no fault
     - A0's placed and routed DEF, whose pins are in the pin placer's order
       (92 faults, ``make compact-check-bad``)
   * - floorplan at the derivative's level (``make compact-floorplan-check``)
     - starting utilization 63%, die at most 25,000 um² on the 1.728 um step,
       2.16 um margins and core-height step, utilization of 60 to 75%
     - no fault
     - A0's placement: die of 29,265 um², off the step, 57.5% utilization
       (``make compact-check-bad``)
   * - abutted pair (``make compact-pair``, ``scripts/abut_pair.py``)
     - two tiles abutted, tile 0's stream out into tile 1's stream in and
       tile 1's ``s_axis_tready`` into tile 0, meet setup and hold at the slow
       and fast corners over a range of clock skew that holds tile 1 from
       81 ps early to 38 ps late
     - the range holds 81 ps early to 38 ps late, and timing just inside each
       end meets and 1 ps outside fails
     - the pair timed 1 ps beyond either end of the range that it reports
       (``make compact-pair-bad``)

The pair is two instances of the view netlist joined at the stream ports,
with one clock port each. Both read the view's SPEF, the corner's Liberty and
the functional SDC's uncertainty and on-chip variation, with scan held off;
its other ports have no budget, so only paths between the tiles and inside
each tile are timed, and only those through the joined nets are read. Tile 1's
clock comes a source latency after tile 0's, which no derate scales, so one
run at no skew gives each joined path's slack, and a skew moves it by
itself. The script then times the pair again just inside and 1 ps outside
each end of the range that it found. It exits with 0 when the range holds
81 ps early to 38 ps late and both confirmations agree, with 1 when the range
is narrower or a confirmation disagrees, and with 2 when the pair could not be
timed. With ``--skew`` it times the pair at that skew alone and exits with 0
only if both corners meet setup and hold, and ``--beyond`` times it 1 ps
outside the end that it names, which ``make compact-pair-bad`` expects to
fail.

On ``compact_b`` the checks give 16 chains of 634 to 635 flops, 5.0% SLVT,
69.1% utilization, idle power 13.1% at TT, 2.62% of spares with a group
within 21.8 um, and the abutted pair from 176.7 ps early to 119.9 ps late
(``runs/link_mend.rst``). At the slow corner idle power reads 17.2%, which is
over 15%. It is shown only, because the specification judges the idle limit
at the typical corner. The root clock tree of ``compact_b`` has 271 cells
and draws 1.19 mW at idle at TT, 10.0 points of the TT figure. The four-state
reset finds no unknown control output, the lane latency is 14 cycles and the
pin plan passes. In ``compact_a`` each of the three new checks failed on its
bad input (``make compact-check-bad``, ``make compact-pair-bad``,
``runs/compact.rst``).

The derivative's sign-off runs the twelve bench runs at 1.176 ns with
``+stepping=b1``. In the run of ``compact_b`` its mutant check caught 30 of
the 30 general mutants and 17 of the 20 control mutants, one of each proved
equivalent. The survivors are the three of A0 above.

Parity derivative
-----------------

``make own-checks-parity`` runs the scripts of A0 on the derivative's routed
layout in ``build/vdsp_tile_parity``. The scan, SLVT, utilization and
idle-power checks take its ``7_route.v``, ``7_route.def`` and
``7_route.spef`` with the 256x34 macro's model and Liberty, and the idle-power
check runs the benches with ``+stepping=b1 +parity`` at the base clock. The
utilization check and the floorplan check take A0's band of 50 to 70% and the
level's macro (``--level parity``). The four-state reset, whose idle run
covers ``ERROR[9]``, ``PARITY_ADDR`` and ``PARITY_INJECT``, and the lane
latency run on the level's patched copy of the sources, the spare check on the
routed DEF, and ``make parity-macro-timing`` times the SRAM inputs one corner
a session. The scripts are those of A0, whose bad inputs they fail (``make
own-checks-bad``). They were not run again on bad inputs of this level,
except the floorplan check at the level's settings, which fails on A0's
placement because its macros are the 256x32 SRAM (``make parity-check-bad``,
in CI).

On ``parity_d`` the checks give 16 chains of 659 to 660 flops, 6.4% SLVT,
60.8% utilization, idle power 9.2% at TT (13.5% at SS), 2.47% of spares with
a group within 22.2 um, and the SRAM inputs at +178.2 ps of setup at the slow
corner and +56.3 ps of hold at the fast one, no unknown control output after
reset and 14 cycles of lane latency (``runs/link_mend.rst``).

The derivative's sign-off runs the twelve bench runs with ``+stepping=b1
+parity``, which add 24 parity cases to the regs, errors, chain, reset_core
and reset_lite runs. In the run of ``parity_d`` its mutant check caught 29 of
the 30 general mutants and 17 of the 20 control mutants, one of them proved
equivalent. The general survivor is the inverted test enable of
``u_gate_sin`` above, and the control survivors are the three of A0. The
release 1.4 build of the same layout set that mutant aside by the command's
rule and caught 30 of 30.
Coverage is 99.5% of lines and 99.4% of branches. In ``parity_b`` the
command's rule set aside the CORDIC writer's active flag, because it changes
only the SRAMs' idle pins, and no parity line was uncovered. An earlier run,
on the patch before its constant registers were removed, left two survivors
in the lowest-bank selection of ``vdsp_parity``, which need mismatches from
two units in one cycle. The cases ``two_units_lanes_addsub`` and
``two_units_fft_stream_out``, which move the second unit's command one cycle a
run across the first one's mismatch, were written for them and catch both.
