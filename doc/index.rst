Vector DSP tile
===============

The vector DSP tile ``vdsp_tile`` is one of twelve identical tiles of a 5G
small-cell baseband SoC, built in ASAP7 for 850 MHz. Its documents are listed
below.

.. list-table::
   :header-rows: 1

   * - document
     - content
   * - `Specification <specification.rst>`_
     - the design with its targets, clocks, resets, memories, units,
       floorplan, clock tree, timing, power, spare cells and B1 stepping
   * - `Interface <interface.rst>`_
     - ports, commands, events, registers and resets, as seen from outside
   * - `Microarchitecture <microarchitecture.rst>`_
     - modules, the interfaces between them and the pipeline timing
   * - `Lane arithmetic <arithmetic_lane.rst>`_
     - butterfly, twiddle table, FFT stages and the lane's products
   * - `Unit arithmetic <arithmetic_units.rst>`_
     - add/subtract, CORDIC and code generator
   * - `Dispatch models <dispatch.rst>`_
     - the Murphi models of the dispatcher, what they found and what was
       decided
   * - `Integration notes <integration.rst>`_
     - clocks, resets, budgets, pins, power, scan, hand-off views and
       steppings for the SoC
   * - `Design review <design_review.rst>`_
     - the findings of the review of the plan and what covers each
   * - `Own checks <checks.rst>`_
     - the project's checks of the targets that sign-off does not judge
       (scan shift, reset unknowns, SLVT share, utilization, idle power, lane
       latency) and their results
