First routed layouts and the first whole sign-off runs
======================================================

The clock tree, routing, GDS and sign-off stages were added behind the
placement. Each layout stage runs in seconds on 8 threads, and the flow from
synthesis to GDS and hand-off views takes about two minutes. A whole sign-off
run takes 15 minutes and at most 8.4 GB.

No access to the SRAM pins (``route_0``)
-----------------------------------------

The first detailed route stopped before its first iteration::

  [ERROR DRT-0073] No access point for gen_db\[15\].u_bank.u_macro/rd_out[0] (fakeram7_256x32).
  1500 pins have none ... 1500 pins of blocks lie on no track of their layer

Every signal pin of all twenty macros was off the M4 tracks. The pins lie on
a 0.048 um grid inside the macro, and the floorplan put the rows exactly at
the core edges, 1.08 um and 94.62 um, which are not multiples of 0.048 um.
Global routing does not look at pin access, so placement showed nothing.

Fix: the core edges now lie on a step of 2.16 um, where the 0.27 um rows and
the 0.048 um pin grid meet. The die margin became 2.16 um and the core
204.12 x 136.08 um, so the flush macros keep their pins on track. The route
then closed with no violation.

Hold after extraction
---------------------

On the estimated wires the tree stage met hold with 10 ps in hand, but the
extracted layout left some port registers and the twiddle banks' inputs up
to 27 ps short at the fast corner, because the routed clock wires differ from
the estimates. The route stage now extracts after the first detailed route,
repairs hold on the extracted wires and routes the change again. That round
adds 40 to 50 cells. A hold margin of 20 ps in that round was tried and
dropped: it added 1,646 cells.

First whole run (``route_a``)
-----------------------------

Slack, clocks, equivalence, the RTL match, LVS, routing, gate-level simulation
and power passed. The verdict was SIGNOFF FAIL::

  FAIL  structure    fail unread_input: 18 unread inputs not listed under [[allow]]
  FAIL  electrical   fail slew/func/SS: 17 pins over; worst u_gate_cordic.u_icg/SE 0.3798 ns (at most 0.32)
                     fail port_buffers: 55 ports meet logic with no buffer or pad between
  FAIL  drc          fail rule/M6.W.2: 216 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
  FAIL  ir           fail drop/VDD: 3.819 % (at most 3), 26.7 mV at gen_db[8].u_bank.u_macro
                     fail drop/VSS: 3.7594 % (at most 3), 26.3 mV at gen_db[7].u_bank.u_macro
  ERROR record       error run: runs/signoff.csv has no row for vdsp_tile

Causes and fixes:

* The unread inputs are the reserved command bit 39, the unused bits of
  ``param1`` and ``param2``, and the byte offset of the AXI4-Lite addresses.
  They are listed under ``[[allow]]`` with that reason.
* The slew misses are ``scan_en`` loads. Repair left the net alone because the
  functional constraints hold it constant. The tree and route stages now
  repair it with ``repair_design -case_ports``.
* The ports without a buffer went straight into port registers. The tree stage
  now starts with ``buffer_ports`` on ``BUFx2_ASAP7_75t_L``.
* The M6 markers sit at every crossing of an M5 strap with an M8 strap. The
  via stack from M5 to M8 left an M6 pad 1.54 um tall under the 1.6 um M8
  strap. The connection now takes at most four rows of cuts, which keeps the
  pad 0.40 um tall.
* The worst drop is at the SRAMs in the die corners, where each 3 mW macro
  was fed through one or two 0.12 um M5 straps. The macros now get a grid of
  their own with 0.312 um M5 straps at a pitch of 1.8 um, tied to M8, and the
  core M5 straps are 0.216 um wide.
* The record row is written by the next run with ``--record``.

Second whole run (``route_b``)
------------------------------

Every check passed but the drop on VDD::

  FAIL  ir           fail drop/VDD: 3.0803 % (at most 3), 21.6 mV at gen_db[0].u_bank.u_macro (6.34, 23.328)

Cells beside that macro read 16 mV of drop and the middle of the logic band
4 mV, so most of the drop was the sideways path through M8 and M9 to the
south-west corner, about 35 um from the nearest VDD bump. VSS, whose bumps sit
25 um further east and north, passed. Fix: two straps of each net on M8 and M9
in every 10.8 um instead of one, at 1.6 um wide with 1.1 um between them.
Two other versions were seen to fail on the way: 3.2 um straps exceed the
LEF's largest M8 width of 2 um (PDN-0107), and 2 um straps 0.7 um apart
broke the 1 um spacing of wide M8 in 123 places at the router's check.

Third whole run (``route_c``)
-----------------------------

The wider mesh took the worst drop from 3.08% to 1.16% (8.1 mV) and kept the
deck clean. One check failed, by 2%::

  FAIL  electrical   fail slew/func/SS: 10 pins over; worst rebuffer476/A 0.3275 ns (at most 0.32)

The pins are loads of an ``INVx1`` in the ``scan_en`` tree. Repair passes over
every net that the functional constraints hold constant, and
``-case_ports`` reaches only the port's own net. The route stage now frees the
enable while it runs ``repair_design`` with a 10% slew margin, on the global
routes and again on the extracted wires, which resized 13 cells and added 7
buffers.

Fourth whole run (``route_d``)
------------------------------

Every check passed: SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable (the run wrote
``runs/signoff.csv`` with ``--record``). The layout is rebuilt exactly by
``make views``: a second build from the same sources gave the same DEF and
netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - setup, slow
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``func``
     - +25.7
     - +27.1
     - +15.5
     - +9.9
   * - ``shift``
     - +5,379
     - +15.9
     - +5.0
     - +1.1

The hold margin is thin in ``shift`` at the fast corner, where the flow's own
timing read 10 ps. A later layout change can turn it negative, so the next
layout work should carry a few picoseconds more margin into the hold round on
the extracted wires, for the shift paths alone if the cell count grows.

Clock tree of the final layout
------------------------------

The SRAM clock pins are taken off ``clk`` before the tree is built and
connected afterwards, each through its own buffer beside the pin, to the tree
net that brings the clock closest to 60 ps ahead of the registers. The tree is
built with M5 wire values and ``BUFx4`` to ``BUFx12`` cells at a skew bound of
25 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tree latency at the slow corner (tree builder)
     - 280 to 294 ps, 14.4 ps of skew
   * - mean register arrival, slow and fast
     - 283 ps, 161 ps
   * - SRAM clock ahead of the register mean, after repair
     - -16 to +41 ps, 14 of 20 macros ahead
   * - hold buffers in the final netlist
     - 1,325
   * - port buffers
     - 404

The 60 ps advance was not reached. A tree net near a macro arrives late at its
far end, and the early nets lie far from the macro rows, so the best nearby
choice gave -16 to +41 ps. Hold into the SRAMs is repaired with buffers
instead. The 1,325 hold buffers stay well below the 4,200 that design review
DR-12 allowed for (840 macro inputs with five each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``route_a``
     - ``route_b``
     - ``route_c``
     - ``route_d``
   * - setup slack, all modes and corners
     - +39.1 ps
     - +75.0 ps
     - +27.7 ps
     - +25.7 ps
   * - hold slack
     - +10.0 ps
     - +3.6 ps
     - +3.2 ps (shift, fast)
     - +1.1 ps (shift, fast)
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC markers outside the stock rules
     - 216 (M6.W.2, in 63 of 315 windows)
     - 0
     - 0
     - 0
   * - worst drop
     - 3.82 %
     - 3.08 %
     - 1.16 %
     - 1.16 %
   * - power (workload)
     - 119.8 mW
     - 119.9 mW
     - 120.1 mW
     - 120.1 mW
   * - cell area
     - 9,096 um2
     - 9,085 um2
     - 9,043 um2
     - 9,044 um2
   * - ``fft1024_cycles``
     - 2,646
     - 2,646
     - 2,646
     - 2,646

In ``route_d`` the register clock skew was 37.2 ps, the port registers lay
within 17.8 ps of the mean arrival (30 ps allowed), the worst clock slew was
28 ps and the utilisation 58.3% with 59,551 placed cells. Of the 120.1 mW of
workload power, 108.7 mW is the SRAMs' estimate. The deck ran on 63 of 315
windows and counted 38,777 markers in rules that stock blocks break too.
Sign-off took 14 minutes and at most 9.0 GB.

Not judged by sign-off: the idle power, which the project's own check puts at
18.0% of the workload's standard-cell power at TT against 15%, and which stands
in the pending list.
