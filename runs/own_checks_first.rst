First runs of the own checks
============================

The project's own checks ran first on ``place_b`` and on the first routed
layout. Two of them failed, and each failure led to a change before
``route_d``.

No chain shifted
----------------

::

  CHECK scan_shift FAIL chains=0,flops=631-632,spread=0.2% chains=16,spread<=10%

The chains were stitched and balanced, but the shift simulation saw only
unknown values at every ``scan_out``. Synthesis ties the test enable of every
clock gate that it infers to a constant 0, so in shift the 788 leaf gates
stayed closed and their flops got no clock. The scan-swap stage now connects
the test enable of every gate to ``scan_en``. The placed netlist was then
proved equal to the RTL again with ``scan_en`` held at 0, and all sixteen
chains shifted after exactly their length (631 to 632 flops).

Idle power
----------

::

  TT idle: standard cells 2.928 mW (sequential 0.841, combinational 0.028, clock 2.059, leakage 0.061)
  CHECK idle_power FAIL 26.1% <=15%

On the first routed layout the clock tree ahead of the leaf gates ran at idle,
above all the 288 bank-side read registers of the read crossbar and the tree
to about 400 leaf gates of both crossbars. The crossbars now sit behind a root
gate of their own, ``u_gate_xbar``, which is open while any unit is busy or
the core is in reset. All twelve bench runs still pass.

.. list-table::
   :header-rows: 1

   * - layout
     - idle / workload at TT
     - idle / workload at SS
   * - ``place_b``, no crossbar gate
     - 12.5%
     - 17.0%
   * - first routed layout, no crossbar gate
     - 26.1%
     - 29.9%
   * - placed, with the crossbar gate (scratch build)
     - 8.5%
     - 12.8%
   * - ``route_d``, with the crossbar gate
     - 18.0%
     - 22.0%

The tree roughly doubles the idle share, since its buffers ahead of the gates
keep switching. Of the 2.06 mW that remain at idle on ``route_d``, 1.47 mW is
clock power: the SRAM clock pins and their buffers, the port registers, and the
leaf gates of the queue, dispatcher and event queue, which hang on the
ungated tree.

SRAM clocks behind the crossbar gate (``route_e``)
--------------------------------------------------

Every bank access comes from a crossbar or a busy lane, so the twenty SRAMs
now take the crossbar gate's clock. The clock-tree stage used to hang each
macro pin, through its own buffer, on the ungated tree, which would have
undone the gate, so it now searches the branch that the pins were on. The
layout was rebuilt from synthesis, and ``make signoff`` gave SIGNOFF PASS with
every own check passing::

  SIGNOFF PASS vdsp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  CHECK idle_power PASS 14.6% <=15%

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_d``
     - ``route_e``
   * - idle / workload at TT (SS)
     - 18.0% (22.0%)
     - 14.6% (19.1%)
   * - setup slack, func, slow corner
     - +25.7 ps
     - +40.5 ps
   * - worst hold slack (corner, mode)
     - +1.1 ps (fast, shift)
     - +9.6 ps (fast, func)
   * - register clock skew
     - 37.2 ps
     - 72.4 ps
   * - port registers from the mean arrival, slow corner
     - 17.8 ps
     - 37.5 ps
   * - SRAM clock against the register mean
     - 16 ps late to 41 ps early
     - 62.8 ps late to 5.8 ps early
   * - hold buffers
     - 1,325
     - 1,238
   * - placed cells
     - 59,551
     - 59,778

The gated branch reaches the macros later than the registers, so the planned
60 ps advance of the SRAM clocks is further off, and hold into the macros is
met with buffers. The port registers moved to 37.5 ps from the mean arrival at
the slow corner. Sign-off's bound there is 5% of the period (58.8 ps), which
passes, but the plan's 30 ps is missed at the slow corner (24.3 ps at the
typical and 18.1 ps at the fast one pass). Balancing the port registers
against the gated branches is the next clock-tree work.
