First placements at full size
=============================

The flow ran from the synthesized netlist (51,558 cells, two lanes) through
floorplan, power grid, scan swap, spare cells, a first global placement,
chain stitching, timing-driven global placement, electrical repair, detailed
placement and a trial global route. Clocks are ideal, with scan flops, clock
gates, 5% derates and the locked uncertainty. Synthesis took about 12 seconds
on 4 threads and the layout stages about 20 on 8.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_a``
     - ``place_b``
   * - core (um)
     - 203.3 x 135.5
     - 203.3 x 135.5
   * - setup WNS / TNS (ps)
     - -9.8 / -9.8
     - +39.0 / 0
   * - hold WNS (ps)
     - -6.4
     - -6.6
   * - global route overflow
     - 0
     - 0
   * - utilization (cells, taps, macros)
     - 57.9 %
     - 58.0 %
   * - spare area, farthest point from a group
     - 2.26 %, 22.4 um
     - 2.62 %, 22.3 um
   * - SLVT share
     - 5.0 %
     - 5.1 %
   * - scan chains
     - 16 of 629 to 630 flops
     - 16 of 631 to 632 flops

``place_a``'s worst path starts at the dispatcher's broadcast register and
runs through 30 levels of the read crossbar's bank computation::

  Startpoint: u_dispatch.issue2_cmd_q[2]$_DFFE_PP_
  Endpoint: u_rxbar.gen_reader[1].u_agen.bank[0]$_DFFE_PP_
  ...
          -9.83   slack (VIOLATED)

The path is logic, not wire: the cells are close, and synthesis named the
same path as its latest. A register between the command fields and the bank
select of ``vdsp_agen`` would remove it.

``place_b`` differs only in the spare cells, raised from 2.2% to 2.5% of the
cell area so that the clock tree and hold buffers still to come leave more than
2%. The changed placement moved the worst path into lane 1 (``u_bfly.out_data``
into ``u_cmac.real_by_real_q``) at +39 ps. The two runs show that placement
alone moves the worst slack by about 50 ps, so single runs within that band do
not rank settings.

Congestion is low: the trial global route uses 17% of the M2 to M7 resources
with no overflow. The tightest spot is a channel mouth at 110% of what
detailed routing can fill, over 0.2% of the die. The plan's concern about the
channels (design review DR-8) does not show at this stage, with the read data
multiplexed at the port side.

The hold misses are input ports with a minimum delay of 0 into port
registers, under ideal clocks. They belong to hold repair after the clock
tree.

Checks on ``place_b``: the equivalence check of the placed netlist against
the RTL passed (scan enable held at 0, 32 s). The early sign-off run gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed. The floorplan and spare-cell scripts passed. Not run yet: clock tree,
routing, extraction, the drop analysis and every check of the full sign-off.
