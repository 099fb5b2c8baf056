Trial synthesis and the lane count
==================================

The first synthesis of the full RTL was run at one, two and four lanes with the
project's synthesis script, at the slow corner with the functional
constraints, registers kept under their RTL names and clock gates inferred.
The specification sets ``LANES`` to the count whose synthesis comes nearest
50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2, macros included)
     - estimated slack (ps)
   * - 1
     - 42,919
     - 8,479
     - 12,534
     - 1
   * - 2
     - 51,558
     - 9,943
     - 14,471
     - 11
   * - 4
     - 68,856
     - 12,867
     - 18,357
     - 20

Two lanes come nearest, 1,558 cells over the estimate, so ``LANES`` stays 2.
The slack column is the synthesis estimate of the layout, and it was met at
every count.

Cells of each unit at two lanes, against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``u_rxbar`` and ``u_wxbar``
     - 16,431
     - 12,000
   * - ``u_cordic``
     - 7,924
     - 5,000
   * - ``gen_lane[0]``, ``gen_lane[1]``
     - 6,414, 6,375
     - 9,000 each
   * - ``u_cmdq``
     - 2,761
     - 2,500
   * - ``u_addsub``
     - 2,521
     - 1,500
   * - ``u_dispatch``
     - 2,012
     - 1,500
   * - ``u_evtq``
     - 1,658
     - 500
   * - ``u_codegen``
     - 1,478
     - 2,500
   * - ``u_regs``
     - 655
     - 1,500
   * - ``u_sin``, ``u_sout``
     - 570, 637
     - 1,500
   * - top level (port registers, chain links)
     - 2,095
     - 
   * - macros and root clock gates
     - 27
     -

The crossbars and the CORDIC unit are over their estimates and the lanes
under. Synthesis inferred 790 leaf clock gates for 9,302 register bits,
counted in their units. Its latest path runs from the dispatcher's broadcast
register ``issue2_cmd_q`` into the bank computation of a crossbar address
generator.
