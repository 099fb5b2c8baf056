B1 metal respin on ``route_h`` (``b1``)
=======================================

B1 is built from the routed A0 database ``route_h`` by the scripted stages
of ``mk/b1.mk``, with the mapping of ``runs/b1_ready.rst`` and no change to
it. The figures below come from ``make b1-layout b1-equiv own-checks-b1
BUILD_DIR=build/route_h`` at commit ``63dcd49`` and from the whole B1
sign-off run on that build folder, ``signoff run signoff/vdsp_tile_b1.toml
-D build=build/route_h``. ``make signoff`` on a clean checkout at commit
``bd74e93`` then built the same B1 DEF byte for byte and gave the same
results (``runs/release_1_0.rst``).

Result: the change takes 25 spare gates for the source release and 3 for the
sticky flag, adds, removes and moves no cell, and differs from A0 only on V1
and above. The routed netlist is equivalent to the patched RTL, and every
sign-off check passes but one item of ``frozen``, which lists new V1 cuts as
M1 changes (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - edit of the routed A0 database, placement-estimate timing of the
       changed pins in each mode and corner, removal of the touched nets'
       old wires
     - ``flow/eco_b1.tcl``
     - ``8_1_edit.def``
   * - routing of the touched nets alone
     - ``flow/eco_b1_route.tcl``
     - ``8_2_route.def``
   * - those routes put into the edited DEF
     - ``flow/eco_splice.py``
     - ``8_b1.def``
   * - database, netlists, parasitics, DRC and antenna checks
     - ``flow/eco_b1_final.tcl``
     - ``8_b1.odb``, ``8_b1.v``, ``8_b1.spef``
   * - GDS
     - ``flow/gds.py``
     - ``vdsp_tile_b1.gds``
   * - slack of the changed pins on the extracted wires
     - ``flow/eco_b1_timing.tcl``
     - ``8_b1_paths_*.txt``

The router moves neighbouring wires when it repairs a net, and wires marked
fixed do not stop it. The routing stage therefore reads the edited DEF in a
session of its own and turns the wiring of every other net (60,636 nets,
1,312,647 shapes) into special wires, which the router treats as fixed
shapes. It then routes
the 80 nets whose connections changed (52 touched and 28 new): 2,115 um of
wire, 2,494 vias, no violation, in 9 s on 8 threads. The splice refuses a
route that puts a wire on M1 or changes a net's pins, and copies nothing
else, so every other net keeps A0's wiring exactly. Sign-off counts 80
rerouted nets. The whole chain from the routed A0 folder takes about three
minutes.

.. figure:: ../doc/images/vdsp_tile_b1_change.png

   The 80 rerouted nets by layer, the 28 spares taken (black) and the
   registers and clock gates rewired (yellow), drawn from ``8_b1.def`` by
   ``make picture-b1``. The longest runs are existing nets that gained a
   spare gate as a load and were routed again whole (``net3532``, 92.5 um).

Layers
------

``make b1-layers`` (``scripts/compare_layers.py``) compares the A0 and B1
GDS layer by layer. Every layer through M1 is the same shape for shape, and
no cell instance was added, removed or moved. M1 holds 31 more shapes in B1,
as many as the V1 cuts that B1 gains over A0 (V1 landings, below), and the
merged M1 is unchanged. Lines of the report:

.. code-block:: text

   layer type  name             class          A0 shapes  B1 shapes xor polygons  status
      18    0  V0 drawing       through M1       3831999    3831999            0  same
      19    0  M1 drawing       through M1       1184363    1184394            0  same
      19  251  M1 pin           through M1        498165     498165            0  same
      20    0  M2 drawing       V1 and above      870761     870993          626  differs
      21    0  V1 drawing       V1 and above     2329203    2329234          529  differs
      25    0  V2 drawing       V1 and above      348748     348859          895  differs
      30    0  M3 drawing       V1 and above      621917     622331          610  differs
      40    0  M4 drawing       V1 and above      249231     249726          412  differs
      50    0  M5 drawing       V1 and above      144145     144522          196  differs
      60    0  M6 drawing       V1 and above       58088      58200           84  differs
      70    0  M7 drawing       V1 and above       22606      22621           33  differs
      80    0  M8 drawing       V1 and above        4289       4289            0  same
      90    0  M9 drawing       V1 and above        1950       1950            0  same
   layers: PASS every layer through M1 and every cell instance match, 12 layers of V1
   and above differ

The layers under M1 (well, fin, gate, active, the implants, LIG, LISD, V0,
the threshold layers and the cell boundaries) all read ``same``. The check
fails on a GDS with one cell moved by one site, and on one with an M1
rectangle added, and passes a copy with an M2 rectangle added, listing M2 as
differing (``make b1-compare-bad``).

V1 landings
-----------

``make b1-via-landings BUILD_DIR=build/route_h``
(``scripts/check_via_landings.py``) ran later on the same two DEFs, in 39 s.
It compares the V1 cuts of A0 and B1 net by net and finds 314 cuts on 78
nets at places where the A0 wiring of their net has none. The M1 enclosure
of every one lies inside the M1 shape of a cell pin on its own net:

.. code-block:: text

   nets with new or moved V1 cuts: 78 (28 of them new nets)
   cuts: 314, inside a pin of their net: 314, outside: 0, at a place that held a cut
   of another net in the start DEF: 34
   by place alone: 76 nets, 75 with a cut at a place that held none, 1 with only a
   cut removed from a place that holds none (u_dispatch._1702_)
   CHECK via_landings PASS nets=78,cuts=314,inside=314,outside=0 outside=0

34 of the cuts sit where A0 has a cut of another net, on pins that moved
between nets (spare inputs taken off their tie nets, register clocks and
clock-gate enables). The other 280 are at new places. With the 249 places
whose cut B1 drops they make up the 529 V1 differences and the 31 added M1
shapes of the layer comparison. Each of the 28 spare outputs that the change
uses has a new cut, because A0 leaves spare outputs unconnected.

Compared by place alone, whatever net owns a cut, 76 nets differ, which is
the count of the sign-off item below. Three of the 78 nets drop out
(``u_dispatch._0083_``, ``u_dispatch._0409_`` and ``u_dispatch._1552_``),
since they gain cuts only at spare inputs where the tie nets had theirs in
A0. One net comes in, ``u_dispatch._1702_``, which gains no cut and loses the
one on ``u_dispatch.clockgate$_7/ENA``. That pin moved to
``b1_release_enable_4`` and has its new cut at another place on the pin.

The check fails on the B1 DEF with the cut of ``_1658_`` moved 1 um off its
pin (``make b1-compare-bad``)::

  _1658_: 1 new or moved, 0 removed, 0 inside: OUTSIDE at 55.297 85.167, on no pin of the net
  CHECK via_landings FAIL nets=78,cuts=314,inside=313,outside=1 outside=0

Gates and spares
----------------

``make b1-gates`` (``eco/count_gates.py``) takes the gates of each change
from the difference of the A0 and B1 netlists, and ``make b1-spares`` gives
the spares that remain.

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - cells
     - groups
   * - source release at the last read
     - 25 (limit 30)
     - 7 BUFx2, 10 INVx1, 6 NAND2x1, 2 NOR2x1
     - 6, 7
   * - sticky saturation flag
     - 3 (limit 30)
     - 1 AND2x2, 2 AO22x1
     - 6, 17

Both netlists hold 141,637 cells, with no cell added, removed or retyped and
no placement changed. Besides the spares' own pins the change moves 49 pins
of existing cells: six clock-gate enables, thirty register clocks and twelve
scan inputs for the release, and ``error_q[15]/D`` for the flag. No other
logic is rewired. No spare flop is used, so every scan chain is as in A0.
1,974 of the 2,002 spare cells remain, 229.3 um2 or 2.55% of the cell area
in 22 groups, and every point of the logic area still has a group within
22.4 um.

Equivalence
-----------

``make b1-equiv`` proves the routed B1 netlist (fill and taps removed) equal
to the synthesized patched RTL, in 59 s::

  Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
  assuming inputs held at constants: scan_en=0; the run starts from a reset

Sign-off's ``equiv`` (against the B1 synthesis) and ``rtl`` (against the
patched RTL) pass as well.

Sign-off
--------

The whole run passed 28 checks, with ``antenna``, ``rebuilt``, ``levels``
and ``faults`` not applicable, and failed two. ``record`` had no row for
``vdsp_tile-b1`` yet, and a ``--record`` run of the checks that give its
figures added them to ``runs/signoff.csv``. ``frozen`` passed placement,
base layers, outline, pins and ports, and failed its M1 item:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 336 s
           fail layer/M1: 76 changes: _1658_ (VIA12 new at 54.297 85.167), _1660_ (VIA12 new
           at 54.189 85.275), b1_release_enable_0 (VIA12 new at 102.033 119.259), ...

Each listed change is a V1 cut (``VIA12``) at a place where A0 has none.
The item counts 76 changes, as many as the nets whose V1 cuts differ by
place alone (V1 landings, above), and the five that the report names are
among them. For ``b1_release_enable_0`` it names the cut at 102.033 119.259
and not the one at 70.173 120.339, where A0 has a cut of
``u_dispatch._1684_``.
The sign-off report names only five changes and the check's work files list
none, so the other 71 were not matched one by one.

Every new cut lands inside an M1 pin of its own net, and the merged M1 is
unchanged. A change that uses a spare gate needs a V1 cut on its output at a
place where A0 has none, and the item lists such cuts as M1 changes, so no
metal-only B1 can pass the item as the check reads it. It stays open in
``signoff/pending`` with a reason that starts with ``tool:``, and the layer
comparison and the landing check stand in for it. B1 is therefore not
signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 ``route_h``
     - B1
   * - setup, slow corner
     - +88.3 ps
     - +88.3 ps
   * - hold, fast corner
     - +9.1 ps
     - +9.1 ps
   * - shift setup, slow corner
     - +5.44 ns
     - +5.44 ns
   * - register skew, port registers (SS)
     - 26.0 ps, 11.2 ps
     - 26.0 ps, 11.4 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 34.8 ps
     - 45.1 ps, at the six source-only clock gates that now drive sixteen
       flops each
   * - synthesized cells
     - 51,477
     - 51,467 (the patched RTL)
   * - placed cells, utilization
     - 58,640, 58.1%
     - 58,640, 58.1%
   * - routed wire
     - 509,393 um
     - 510,483 um
   * - power, workload at TT
     - 119.2 mW
     - 119.2 mW
   * - static IR drop
     - 1.06% VDD, 1.08% VSS
     - 1.08% worst net
   * - DRC
     - 0
     - 0
   * - coverage
     - 99.5% lines, 99.3% branches
     - 99.5% lines, 99.3% branches
   * - mutants, general and control
     - 29 of 30, 18 of 20
     - 30 of 30, 17 of 20

The worst paths of each mode and corner are those of A0, since none runs
through the change. On the extracted B1 wires (``make b1-timing``) the
changed pins give, in ps:

.. list-table::
   :header-rows: 1

   * - pins
     - func SS setup / hold
     - func FF setup / hold
     - shift FF hold
   * - clock-gate enables
     - 78.6 / 216.8
     - 584.3 / 94.1
     - 94.1
   * - delayed scan inputs
     - 937.1 / 59.2
     - 1,044.7 / 17.6
     - 17.8
   * - flag register
     - 478.1 / 127.5
     - 828.2 / 51.0
     - 51.0
   * - moved registers, in / out
     - 165.0 / 174.5, 78.6 / 60.1
     - 629.3 / 87.6, 583.0 / 22.3
     - 87.6, 22.3

The delayed scan hops keep 17.6 ps of hold at the fast corner, so the delays
placed for them hold after extraction. The worst changed setup path, 78.6 ps
in this session, runs from a moved ``source_q[1]`` register through the two
spare gates of the stream-in enable to its clock gate, which had 204 ps in A0.
Sign-off's worst setup of the design is 88.3 ps, so its own timing of that
path is at least that.

Clock tree and idle power
-------------------------

The clock tree's cells and wires are A0's. Thirty ``source_q`` flops moved
from one leaf gate of the dispatcher to another on the same branch, so the
arrivals moved by fractions of a picosecond (``make b1-clock-report``, slow
corner, ps)::

  corner slow, mean clk register arrival 253.1 ps over 9950 registers   (A0 252.9)
  branch            sinks      min     mean      max   spread mean-all
  root               2256    241.3    251.6    263.2     22.0     -1.5   (A0 251.0, -2.0)
  u_gate_xbar        2962    249.3    260.5    268.5     19.2      7.4
  sram_spine           20    184.4    194.6    203.7     19.3    -58.5

The 888 hold buffers are A0's and serve the same endpoints. The idle-power
breakdown (``idle_breakdown.csv`` of ``check-power``) equals A0's within its
rounding: the ungated root tree takes 0.58 mW at TT (5.16 points of the
8.3%), the ``lite_clk`` branch 0.05 mW and the registers on the root 0.09 mW,
and every unit branch, the crossbar branch and the SRAM spine stay closed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``check-scan`` on ``8_b1.v``)
     - 16 chains of 632 to 633 flops, all shift
   * - four-state reset (``b1-xprop``, patched RTL)
     - no unknown control output
   * - SLVT share (``check-vt``)
     - 6.3%
   * - idle power (``check-power``, benches with ``+stepping=b1``)
     - 8.3% at TT, 12.8% at SS
   * - lane latency (``b1-latency``, patched RTL)
     - 14 cycles
   * - spares left (``b1-spares``)
     - 2.55%, a group within 22.4 um
   * - gates per change (``b1-gates``)
     - 25 and 3, within 30
   * - layers (``b1-layers``)
     - differ only on V1 and above
   * - V1 landings (``b1-via-landings``, run by itself)
     - 314 new or moved cuts on 78 nets, each inside a pin of its net

Not checked or open
-------------------

* The frozen check's M1 item, as above.
* The layout sessions of the B1 stages leave whole-design timing to sign-off.
  A session that reads the routed DEF takes a reference pin far from the
  mean clock arrival for the port budgets, and read -21 ps of hold on
  scan-input ports in A0 as in B1, where sign-off reads +9.1 ps. The changed
  paths run between registers and clock gates, so their figures above do not
  depend on the budgets.
* The SRAM paths rest on the typical-only macro model, as in A0.
