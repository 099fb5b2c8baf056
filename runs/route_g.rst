Last-read registers kept (``route_g``)
======================================

The dispatcher registers each unit's last-read pulse in ``last_read_q``, the
source release of the B1 stepping. A0 reads it only in an assertion, which
synthesis does not build, so synthesis removed the register and then the read
crossbar's logic behind it: the per-unit ``armed_q`` and ``last_read``
registers, the readers' ``finished_q`` flags and their gates, 26 flops and
about 50 gates in all. The B1 change would have had to rebuild all of it from
spare cells, far beyond its 30 gates. A ``keep`` attribute on
``last_read_q`` now holds the register and its cone. The logic is unchanged,
so the bench, coverage and mutant figures stay as they were.

The layout was rebuilt from synthesis by ``make signoff`` at commit
``ee0713c`` with an empty build folder. Every check passed but ``record``,
which compares the main figures with ``runs/signoff.csv``::

  FAIL  record       14 of 15 items passed, 0 s
        setup_slack_ns 0.080207, recorded as 0.044377 (within 0.0235)
  SIGNOFF FAIL vdsp_tile (not signed off): 28 passed; failed: record

Synthesis placed the logic differently, and the slow-corner setup slack grew
by 36 ps. A whole run with ``--record`` wrote the new figures, and a plain
whole run then passed every check::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below come from the first run, and the later two repeated them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_f``
     - ``route_g``
   * - synthesized cells
     - 51,570
     - 51,291
   * - placed cells
     - 59,265
     - 58,764
   * - setup slack, func, slow corner
     - +44.4 ps
     - +80.2 ps
   * - hold slack, fast corner
     - +9.9 ps
     - +9.6 ps
   * - port registers from the mean, slow / typical / fast
     - 11.5 / 6.2 / 4.6 ps
     - 13.0 / 8.0 / 6.4 ps
   * - register clock skew
     - 36.4 ps
     - 33.9 ps
   * - SRAM clocks ahead of the register mean, after the tree's repair
     - -1.5 to +15.1 ps
     - -5.1 to +13.8 ps
   * - hold buffers, counted by name
     - 893
     - 1,130
   * - SLVT share
     - 4.6%
     - 4.9%
   * - idle power at TT (SS)
     - 14.6% (18.6%)
     - 14.3% (18.1%)
   * - static IR drop, VDD / VSS
     - 1.16% / 1.00%
     - 1.06% / 1.07%
   * - scan chain lengths
     - 631 to 632 flops
     - 632 to 633 flops

The hold buffers grew with the new placement, since the tree stage repaired
716 hold paths against 202 in ``route_f``. They stay far below the 4,200 that
the plan allowed for.
