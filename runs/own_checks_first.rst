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
ungated tree. The next fix is to clock the SRAMs from the crossbar gate, which
needs the clock-tree stage to hang the macro pins on that branch, and to give
the port input registers load enables so that synthesis gates them. The miss
stands in ``signoff/pending`` until then.
