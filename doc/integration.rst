Integration notes
=================

The SoC places twelve copies of the tile ``vdsp_tile``, each a hard macro with
its own power mesh on M8 and M9. A tile takes the core clock and the phase of
the register clock, and exchanges samples with its west and east neighbours
over AXI4-Stream. Its command and event ports face the modem's sequencer on the
north side, and its register port joins the AXI4-Lite fabric there. The
behaviour at the ports is specified in the Interface document, and the design
in the Specification.

Clocks
------

The tile has one clock input, ``clk``, at 850 MHz in function and 100 MHz in
scan shift. The AXI4-Lite port runs on ``lite_clk``, which the tile makes from
``clk`` with a clock gate. The SoC does not supply the 425 MHz clock itself.
It supplies its phase on ``lite_phase``, a registered input on ``clk``, and
``lite_clk`` then rises on the core edges at which the SoC's 425 MHz fabric
clock rises. The fabric clock must be divided synchronously from the core
clock and aligned with it at the tile.

``lite_phase`` must be 1 at the core edge before each fabric edge and 0 at the
fabric edge itself.

.. list-table::
   :header-rows: 1

   * - core edge
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``lite_phase`` sampled
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``lite_clk`` and fabric clock rise
     -
     - yes
     -
     - yes
     -
     - yes

``lite_clk`` is high only during the high phase of ``clk`` that follows
those edges. The AXI4-Lite port samples its inputs and launches its outputs on
the rising edges of ``lite_clk``. In scan shift the gate passes each ``clk``
pulse.

Resets
------

``rst_n`` resets the core domain and ``lite_rst_n`` the register port. Both
are synchronous and active low, and the tile registers each at its port, so
the SoC may drive them from ordinary registers on ``clk`` and on the fabric
clock. They may be asserted and released independently and in either order.
The minimum widths, the outputs during reset, what the other domain sees and
the first cycle in which a transfer is taken again are given in the Interface
document, section Resets. Bank contents survive a core reset, while the queue
and any commands in it do not, so firmware must send those commands again.

Port budgets
------------

The SoC must deliver each input and take each output within the budgets in
the Specification, section Timing plan. A budget counts from the mean
clock arrival at the tile's registers and assumes a ``BUFx4_ASAP7_75t_R``
driver on each input and 5 fF on each output. Each port is registered inside
the tile behind a port buffer, and the port registers must lie within 5% of
the period (58.8 ps) of the mean arrival. In ``route_j`` the ``clk`` port
registers lie within 12.2 ps at the slow corner, 9.3 ps at the typical and
6.8 ps at the fast one, and the ``lite_clk`` port registers within 6.9 ps.
The mean register arrival at the slow corner is 274 ps.
The Liberty views give the clock insertion delay, so the SoC's tree can
balance the tile against its neighbours and the sequencer.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``s_axis_`` (stream in)
     - M4, M6
   * - east
     - ``m_axis_`` (stream out)
     - M4, M6
   * - north
     - ``cmd_``, ``evt_``, ``s_axil_``, ``clk``, ``rst_n``, ``lite_rst_n``,
       ``lite_phase``
     - M5, M7
   * - south
     - ``scan_``
     - M5, M7

The stream pins lie within the height of the logic band, away from the macro
rows. Signals inside the tile use M2 to M7, and the SoC routes no signal over
the tile. M8 and M9 carry the tile's power mesh.

Within each edge, the pins of A0, B1, the 1 GHz grade and the parity
derivative are in the order that the pin placer gave A0's first release, not
in a planned one. Every later layout of A0 puts each pin back on that layer
and box (``flow/pins_a0.tcl``), so the pins of the LEF have not moved since
release 1.0. The stream bits are in no order, the stream-in pins lie 64 to
87 um above the die's south edge and the stream-out pins 47 to 58 um,
``s_axis_tlast`` sits 15 um from its bus, and the AXI4-Lite address bits
spread over 100 um among the command bits. Two tiles of these layouts cannot
abut on their stream edges: the SoC needs a routing channel between
neighbours to join each ``m_axis_`` pin to its partner. The compact
derivative (section Compact derivative below) is the layout whose pins are
planned for abutment.

Power
-----

The tile has one supply pair, VDD and VSS. M9 is the top metal, so the SoC's
bumps land on the tile's own M9 straps, which are 1.6 um wide at a pitch of
5.4 um, alternating between the rails. Each rail's bump sites are 50 um apart
in both directions, and the VDD and VSS sites are staggered by 25 um, twelve
sites of each rail on the tile. The SoC's bump map must place a bump of the
right rail on each site that ``signoff/vdsp_tile.bumps.toml`` lists, because
the tile's static drop is signed off from those sites.

The tile's limit is 3% of the supply, counted from the bumps, with each SRAM at
3 mW. The drop in the package and bumps comes on top and must be budgeted at
the SoC level. The tile's own worst drop in ``route_j`` is 1.07% (7.48 mV) on
VDD and 1.00% (7.02 mV) on VSS.

.. list-table::
   :header-rows: 1

   * - power at the typical corner, ``route_j``
     - value
   * - whole tile under the sustained workload
     - 119.3 mW
   * - of which the SRAMs (estimate, typical-only model)
     - 108.1 mW
   * - standard cells idle, against the workload
     - 8.9% (15% required)

With its clocks running and its queue empty, the tile's standard-cell power
must not exceed 15% of its figure under that workload, as the modem's idle
budget assumes. The delivered tile meets this at 8.9% (14.5% at the slow
corner, shown only). With the queue empty, the crossbar gate also stops the
SRAM clocks and the spare flops, so an idle tile clocks only the trunk of its
tree, the leaf gates of its queue, dispatcher and event queue, and its
register block.

Scan
----

The tile has sixteen scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` at 1. Their budgets are
4 ns of the 10 ns period on all ports. Each chain holds 633 or 634 flops. The
scan flops have only an inverted output, so a chain can invert its data, and
the test patterns must be made from the delivered netlist. ``scan_en`` must be
0 in function. It is also the test enable of every clock gate, so in shift
every gate passes the clock. The hold margin in shift at the fast corner is
+9.3 ps in ``route_j``.

Hand-off views
--------------

``make views`` builds the views of both steppings, of the 1 GHz grade and
of the compact and parity derivatives from a clean checkout, through routing
and the B1 change. Those of A0 are in ``build/vdsp_tile/views/``, those of B1
in ``build/vdsp_tile/b1/views/``, those of the grade in
``build/vdsp_tile_1g/views/``, those of the compact derivative in
``build/vdsp_tile_compact/views/`` and those of the parity derivative in
``build/vdsp_tile_parity/views/``, with the same file names except the GDS
of B1 (``vdsp_tile_b1.gds``). The SDC files of the grade and of the
derivative are their own, with their clock and budgets. A second build from the same sources gave the same A0
DEF and netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the layout, with the macros merged in
   * - LEF
     - the abstract, with pins and blockages; the outline and pins of B1 equal
       A0's
   * - Liberty
     - timing models at the slow and the fast corner, each written in a
       session of its own, from constraints without the outside drivers
   * - netlist
     - the routed Verilog netlist, with scan
   * - SPEF
     - parasitics extracted from the routed layout, one file for both
       corners, since the platform has one set of extraction rules
   * - SDC
     - the constraints of ``func`` and ``shift``, with the port groups that
       both read

Steppings
---------

Two steppings are delivered. B1 is a metal-only respin of A0 that takes effect
once firmware has validated its release rule.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B1
   * - source banks of a command
     - released when the command completes
     - released when its last read issues
   * - ``ERROR`` bit 15
     - reserved, reads 0
     - sticky saturation flag of the lanes and add/subtract, write 1 to clear
   * - layout
     - ``route_j``
     - ``route_j`` with 16 spare gates rewired (``b1_j``), the same cells in
       the same places, and only V1 to M7 changed
   * - outline, pins and LEF
     - as specified
     - as A0
   * - worst slack, setup at SS and hold at FF
     - +81.1 ps, +9.3 ps
     - +81.1 ps, +9.3 ps
   * - clock insertion at SS, port registers
     - 274 ps, within 12.2 ps
     - the clock-tree cells of A0, port registers within 12.1 ps
   * - sign-off at the same limits
     - SIGNOFF PASS
     - every check but one frozen item, a fault of the sign-off command
       (see the README)

In B1 a command that writes into another command's source banks can issue as
soon as that command's last read has issued. The results are the same, but a
later command can then complete first, so completion events may arrive in a
different order than in A0.

Both steppings have the same ports, pin shapes, clock-tree cells and supply,
so a tile of either stepping drops into the same place in the SoC. Their
Liberty views differ only by the B1 change's wires, and the SoC's timing must
be closed with the views of the stepping it builds.

1 GHz grade
-----------

The 1 GHz grade is a second tile for an SoC that runs the core clock at
1 GHz. It has the B1 function and its own layout, in the A0 outline with the
A0 pins in the same shapes, layers and order, so it drops into the same slot
of the SoC floorplan. Its views are built by ``make views`` in
``build/vdsp_tile_1g/views/``, with the same file names as those of A0, and
its sign-off configuration is ``signoff/vdsp_tile_1g.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B1
     - 1 GHz grade
   * - ``clk`` in function
     - 1,176 ps (850 MHz)
     - 1,000 ps (1 GHz)
   * - ``lite_clk`` and the fabric clock
     - 2,353 ps (425 MHz)
     - 2,000 ps (500 MHz), ``lite_phase`` as in the table above
   * - budget of the stream ports
     - 530 ps
     - 451 ps
   * - budget of the command, event, reset and phase ports
     - 470 ps
     - 400 ps
   * - budget of the AXI4-Lite ports
     - 1,290 ps
     - 1,290 ps, of a shorter period
   * - function
     - A0 or B1 release rule
     - B1 (source banks freed at the last read, ``ERROR`` bit 15)
   * - outline, pins, LEF abstract's pins
     - as specified
     - as A0
   * - mean register clock arrival at SS, port registers
     - 274 ps, within 12.2 ps (B1 12.1 ps)
     - 268 ps, within 7.5 ps
   * - workload power at TT, whole tile
     - 119.3 mW (SRAMs 108.1 mW, estimate)
     - 140.4 mW (SRAMs 126.6 mW, estimate)
   * - idle standard-cell power against the workload, TT
     - 8.9%
     - 10.3%
   * - static IR drop, worst rail
     - 1.07%, with each SRAM at 3 mW
     - 1.25%, with each SRAM at 3.53 mW
   * - hold margin in shift at FF
     - +9.3 ps
     - +7.6 ps

The AXI4-Lite fabric clock becomes 500 MHz with the grade, because it stays
the core clock divided by two. The fabric keeps its 1,290 ps of the period,
since its wires do not shrink with the clock, and the tile's side of those
paths has 675 ps. The neighbour tiles and the sequencer run at the grade's
clock, so their budgets keep the base grade's share of the period. The
SoC's bump map and power grid serve both grades unchanged, since the grade
keeps the power mesh and the bump sites, but the SoC's supply budget must
allow for the grade's higher power.

Compact derivative
------------------

The compact derivative ``vdsp_tile_compact`` is a smaller tile for a row of
tiles that abut on their stream edges. It has the B1 function at the base
grade's clock, a die of 191.808 by 129.60 um (24,858 um², 85% of A0) and pins
planned for abutment. Its views are built by ``make views`` in
``build/vdsp_tile_compact/views/``, with the same file names as those of A0,
and its sign-off configuration is ``signoff/vdsp_tile_compact.toml``. It has
the A0 ports, by name and direction.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B1
     - compact derivative
   * - die
     - 208.44 x 140.40 um
     - 191.808 x 129.60 um, a multiple of 1.728 um wide
   * - stream pins
     - in the pin placer's order, M4 and M6
     - ``s_axis_tdata[0]`` to ``[63]``, ``tvalid``, ``tlast``, ``tready``
       from south to north on M4, every 0.48 um from 48.972 um; each
       ``m_axis_`` pin at its partner's height
   * - north and south pins
     - in the pin placer's order, M5 and M7
     - by interface and channel in bit order on M7, every 0.704 um
       (Specification, section Compact derivative)
   * - budget of the stream ports
     - 530 ps, input minimum 0 ps
     - 611 ps, input minimum -30 ps
   * - other budgets, clocks, modes
     - as specified
     - as A0
   * - function
     - A0 or B1 release rule
     - B1
   * - mean register clock arrival at SS, port registers
     - 274 ps, within 12.2 ps (B1 12.1 ps)
     - 264 ps, within 7.9 ps
   * - workload power at TT, whole tile
     - 119.3 mW (SRAMs 108.1 mW, estimate)
     - 119.9 mW (SRAMs 108.0 mW, estimate)
   * - static IR drop, worst rail
     - 1.07%, with each SRAM at 3 mW
     - 1.66%, with each SRAM at 3 mW
   * - hold margin in shift at FF
     - +9.3 ps
     - at least +8.9 ps, the worst hold of either mode

Tiles of the derivative placed side by side at a pitch of their die width
join tile k's ``m_axis_`` pins to tile k+1's ``s_axis_`` pins with no wire,
and tile k+1's ``s_axis_tready`` to tile k's ``m_axis_tready``. The north and
south pins of every tile then lie on the top level's M7 tracks. The SoC's
clock tree must keep each tile's clock within 81 ps early and 38 ps late of
its west neighbour's, measured at the mean register arrival, which the
Liberty views give. Two abutted tiles timed flat from these views meet setup
and hold over a wider range, tile k+1 from 176.7 ps early to 119.9 ps late
(``make compact-pair``). A tile at either end of the row has an open stream
edge, whose ports take the budgets above from whatever the SoC joins to them.

The derivative has its own bump sites, in
``signoff/vdsp_tile_compact.bumps.toml``, written from its own M9 straps, and
the SoC's bump map must place a bump of the right rail on each of them.

Parity derivative
-----------------

The parity derivative ``vdsp_tile_parity`` stores a parity bit with each half
of every bank word and reports a corrupted word when a unit reads it. It has
the B1 function at the base clock, in the A0 outline with the A0 pins in the
same shapes, layers and order, so it drops into the slot of A0 and B1. Its
views are built by ``make views`` in ``build/vdsp_tile_parity/views/``, with
the same file names as those of A0, and its sign-off configuration is
``signoff/vdsp_tile_parity.toml``. Its clocks, budgets, modes and SDC are
those of A0.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B1
     - parity derivative
   * - SRAM macros
     - twenty ``fakeram7_256x32``
     - twenty ``fakeram7_256x34`` (8.93 x 42.0 um), bits 33:32 the parity
   * - outline, pins, LEF abstract's pins
     - as specified
     - as A0
   * - function
     - A0 or B1 release rule
     - B1, with parity
   * - registers
     - as specified
     - ``CONFIG`` bit 24 set (0x0104_1002), ``ERROR[9]``, ``PARITY_ADDR``
       (0x024) and ``PARITY_INJECT`` (0x028)
   * - completion events
     - bits 13:12 are 0
     - bit 13 marks a parity mismatch in a word that the command read
   * - mean register clock arrival at SS, port registers
     - 274 ps, within 12.2 ps (B1 12.1 ps)
     - 262 ps, within 7.5 ps
   * - workload power at TT, whole tile
     - 119.3 mW (SRAMs 108.1 mW, estimate)
     - 120.2 mW (SRAMs 108.1 mW, estimate)
   * - static IR drop, worst rail
     - 1.07%, with each SRAM at 3 mW
     - 1.12%, with each SRAM at 3 mW
   * - hold margin in shift at FF
     - +9.3 ps
     - +9.2 ps

Firmware identifies the level by ``CONFIG`` bit 24. After power-up it must
write every word of a bank before reading it, since an unwritten word holds
unknown parity. A mismatch does not stop the command. Firmware that sees bit
13 in a completion event reads ``PARITY_ADDR`` for the bank, word and halves
of the first mismatch since ``ERROR[9]`` was last clear, and then clears
``ERROR[9]`` by writing 1. ``PARITY_INJECT`` is for test only and must be 0
in operation. Its value survives a core reset and is cleared by
``lite_rst_n`` (Interface document, section Parity derivative).

The SoC's bump map, power grid and floorplan serve the derivative unchanged,
since it keeps A0's outline, pins, M8 and M9 straps and bump sites
(``signoff/vdsp_tile.bumps.toml``).
