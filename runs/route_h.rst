Final A0 layout (``route_h``)
=============================

``route_h`` is the A0 layout handed to integration. It differs from
``route_g`` in four changes, each taken from a report of that layout:

* the crossbar gate takes its clock one level up the tree, and the SRAM
  spine hangs on its output ahead of a buffer that restores the crossbar
  registers' arrival, so the macros are clocked about 60 ps early as planned;
* the clock-tree stage sizes that buffer by the branch's measured arrival;
* the command queue holds ``head_q`` and ``next_q`` while their slots are
  empty, and the spare flops take the crossbar gate's clock, both found by
  the idle-power breakdown;
* the route stage's setup repair aims at 40 ps instead of 10.

It was built by ``make signoff BUILD_DIR=build/route_h`` at commit
``cefff54`` from an empty build folder, in about 3 minutes to GDS and views.
Every check passed but ``record``, since the wires grew by 3.4%::

  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       14 of 15 items passed, 0 s
          fail wire_length_um: 5.0939e+05, recorded as 4.9287e+05 (within 9.86e+03)
  SIGNOFF FAIL vdsp_tile (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A whole run with ``--record`` then wrote ``runs/signoff.csv`` (SIGNOFF PASS,
28 checks), and a plain whole run passed every check::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed in the first run::

  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK slvt_share PASS 6.3% <=25%
  CHECK utilization PASS 57.6% 50-70%
  CHECK idle_power PASS 8.3% <=15%
  CHECK lane_latency PASS 14cycles <=15cycles

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_g``
     - ``route_h``
   * - synthesized cells
     - 51,291
     - 51,477
   * - placed cells
     - 58,764
     - 58,640
   * - setup slack, func, slow corner
     - +80.2 ps
     - +88.3 ps
   * - hold slack, fast corner
     - +9.6 ps
     - +9.1 ps
   * - register clock skew
     - 33.9 ps
     - 26.0 ps
   * - port registers from the mean (sign-off)
     - 13.0 ps
     - 11.2 ps
   * - worst clock slew, typical corner
     - 31.0 ps
     - 34.8 ps
   * - SRAM clocks ahead of the register mean, slow corner
     - -5.1 to +13.8 ps
     - +49.2 to +68.5 ps
   * - worst hold slack on a macro input, fast corner
     - +26.2 ps
     - +38.1 ps
   * - hold buffers
     - 1,130
     - 888
   * - SLVT share
     - 4.9%
     - 6.3%
   * - idle power at TT (SS)
     - 14.3% (18.1%)
     - 8.3% (12.8%)
   * - workload power, whole tile
     - 119.4 mW
     - 119.2 mW
   * - static IR drop, worst net
     - 1.07%
     - 1.08%
   * - routed wire
     - 493 mm
     - 509 mm

Worst paths
-----------

The three worst setup and hold paths of each mode at each corner, from the
reports of the first sign-off run (``scripts/timing_paths.py``). Shift mode
holds ``scan_en`` high and has a 10 ns period, so its hold paths are the
functional ones and its setup paths run from the AXI4-Lite inputs. The
port-to-register paths lead at the typical and fast corners because their
budgets do not scale with the corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - start (unit)
     - end (unit)
     - slack (ps)
   * - func
     - SS
     - setup
     - ``u_cordic.z_stage[12][15]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[13][17]$_DFFE_PP_`` (CORDIC)
     - 88.3
   * - func
     - SS
     - setup
     - ``u_cordic.z_stage[2][14]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[3][6]$_DFFE_PP_`` (CORDIC)
     - 89.2
   * - func
     - SS
     - setup
     - ``u_addsub.diff_imag1[1]$_DFFE_PP_`` (add/subtract)
     - ``u_addsub.low_imag2[25]$_DFFE_PP_`` (add/subtract)
     - 91.0
   * - func
     - SS
     - hold
     - ``u_cordic.x_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][6]$_DFFE_PP_`` (CORDIC)
     - 18.8
   * - func
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 23.8
   * - func
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[5]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[12]$_DFFE_PP_`` (lane 1)
     - 26.9
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 303.5
   * - func
     - TT
     - setup
     - ``rst_q$_DFF_P_`` (top)
     - ``s_axis_tready`` (port)
     - 310.3
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 317.2
   * - func
     - TT
     - hold
     - ``u_cordic.x_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][6]$_DFFE_PP_`` (CORDIC)
     - 13.3
   * - func
     - TT
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 15.0
   * - func
     - TT
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][3]$_DFFE_PP_`` (CORDIC)
     - 16.0
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 374.9
   * - func
     - FF
     - setup
     - ``rst_q$_DFF_P_`` (top)
     - ``s_axis_tready`` (port)
     - 384.8
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 385.6
   * - func
     - FF
     - hold
     - ``u_cordic.x_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[9][9]$_DFFE_PP_`` (CORDIC)
     - 9.1
   * - func
     - FF
     - hold
     - ``u_cordic.y_stage[8][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - 10.0
   * - func
     - FF
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 10.1
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[4]$_DFFE_PP_`` (registers)
     - 5443.8
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[6]$_DFFE_PP_`` (registers)
     - 5444.7
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[30]$_DFFE_PP_`` (registers)
     - 5453.1
   * - shift
     - SS
     - hold
     - ``u_cordic.x_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][6]$_DFFE_PP_`` (CORDIC)
     - 18.8
   * - shift
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 23.8
   * - shift
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[5]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[12]$_DFFE_PP_`` (lane 1)
     - 26.9
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[6]$_DFFE_PP_`` (registers)
     - 5605.1
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[4]$_DFFE_PP_`` (registers)
     - 5605.7
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[30]$_DFFE_PP_`` (registers)
     - 5612.2
   * - shift
     - TT
     - hold
     - ``u_cordic.x_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][6]$_DFFE_PP_`` (CORDIC)
     - 13.3
   * - shift
     - TT
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 15.0
   * - shift
     - TT
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][3]$_DFFE_PP_`` (CORDIC)
     - 16.0
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[6]$_DFFE_PP_`` (registers)
     - 5693.8
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[4]$_DFFE_PP_`` (registers)
     - 5695.2
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[3]`` (port)
     - ``u_regs.ar_value_q[14]$_DFFE_PP_`` (registers)
     - 5699.5
   * - shift
     - FF
     - hold
     - ``u_cordic.x_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[9][9]$_DFFE_PP_`` (CORDIC)
     - 9.1
   * - shift
     - FF
     - hold
     - ``u_cordic.y_stage[8][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[8][0]$_DFFE_PP_`` (CORDIC)
     - 10.0
   * - shift
     - FF
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[10]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.out_data[11]$_DFFE_PP_`` (lane 1)
     - 10.1

Clock tree
----------

Insertion delay and spread of each branch, by ``make clock-report`` on the
routed database with the extracted parasitics, one corner a session. The mean
is that of the ``clk`` registers (9,950), and the last column is the branch's
mean against it. The SRAM spine ends on the macros' clock pins. The spare
flops count in the crossbar branch.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - slow: min / mean / max (ps)
     - slow: mean against all
     - fast: min / mean / max (ps)
     - fast: mean against all
   * - root (ungated)
     - 2,256
     - 241.2 / 251.0 / 263.2
     - -2.0
     - 138.8 / 143.6 / 150.1
     - 0.0
   * - ``u_gate_lanes``
     - 2,346
     - 241.5 / 248.3 / 252.8
     - -4.6
     - 135.0 / 140.1 / 143.8
     - -3.4
   * - ``u_gate_addsub``
     - 455
     - 247.1 / 250.8 / 256.9
     - -2.2
     - 141.2 / 143.9 / 147.6
     - +0.3
   * - ``u_gate_cordic``
     - 1,257
     - 245.5 / 248.4 / 256.9
     - -4.6
     - 138.2 / 141.9 / 144.9
     - -1.7
   * - ``u_gate_codegen``
     - 316
     - 249.1 / 252.6 / 258.6
     - -0.4
     - 140.1 / 143.0 / 147.2
     - -0.6
   * - ``u_gate_sin``
     - 166
     - 250.1 / 254.4 / 255.9
     - +1.5
     - 140.9 / 145.3 / 146.8
     - +1.7
   * - ``u_gate_sout``
     - 192
     - 248.8 / 250.7 / 256.6
     - -2.3
     - 141.5 / 142.9 / 146.3
     - -0.7
   * - ``u_gate_xbar``
     - 2,962
     - 249.3 / 260.5 / 268.5
     - +7.5
     - 135.9 / 147.0 / 152.9
     - +3.4
   * - SRAM spine
     - 20
     - 184.4 / 194.5 / 203.7
     - -58.4
     - 101.3 / 111.1 / 120.0
     - -32.4
   * - ``u_lite_gate``
     - 173
     - 246.0 / 248.9 / 255.4
     - -4.1
     - 138.8 / 141.6 / 145.1
     - -1.9

Sign-off measures a register skew of 26.0 ps over all branches, and the port
registers lie within 11.2 ps of the mean. The crossbar branch's buffer came
out as a ``BUFx16f``, 2.6 ps from the mean at the placement estimate, and
+7.5 ps once routed.

Hold buffers
------------

The 888 hold buffers, each followed through chains of buffers to the
endpoints that it serves (``make clock-report``). None serves a macro input.

.. list-table::
   :header-rows: 1

   * - endpoints served
     - buffers
   * - scan inputs (shift paths)
     - 263
   * - command queue registers (``cmd_data`` port)
     - 183
   * - stream-in registers (``s_axis`` port)
     - 164
   * - logic ahead of several registers
     - 107
   * - write crossbar registers
     - 106
   * - dispatcher, event queue, AXI4-Lite registers
     - 44
   * - read crossbar, stream out, reset and phase registers
     - 18
   * - shared by several units
     - 3

The port registers take most of them because their inputs may change at the
mean clock arrival, and the scan paths because a chain runs between
neighbouring flops with no logic.

Idle power
----------

The breakdown of the own check at the typical corner (``idle_breakdown.csv``
of ``make check-power``), as a share of the workload's 11.20 mW of standard
cells. Rows under 0.05% are left out.

.. list-table::
   :header-rows: 1

   * - group
     - idle (mW)
     - workload (mW)
     - share
   * - clock tree, ungated root
     - 0.577
     - 0.577
     - 5.15%
   * - registers on the root without a leaf gate (``error_q``, ``done_q``,
       ``last_read_q`` and others)
     - 0.095
     - 0.093
     - 0.85%
   * - leaf gates on the root (queue, dispatcher, event queue)
     - 0.076
     - 0.077
     - 0.68%
   * - AXI4-Lite registers without a leaf gate
     - 0.060
     - 0.057
     - 0.54%
   * - ``lite_clk`` tree
     - 0.047
     - 0.047
     - 0.42%
   * - leakage, all standard cells
     - 0.065
     - 0.067
     - 0.58%
   * - crossbar logic, leakage
     - 0.012
     - 0.748
     - 0.11%
   * - every unit branch, the SRAM spine and the spare flops
     - 0.02
     - 7.4
     - 0.2%
   * - all standard cells
     - 0.925
     - 11.200
     - 8.3%

Every unit gate, the crossbar gate and the SRAM spine are closed at idle, so
their branches cost only leakage. What runs is the ungated root tree, the
registers on it without a leaf gate, the closed leaf gates' clock pins and
the ``lite_clk`` branch, which the AXI4-Lite port needs. The idle run polls
the registers about once every 500 cycles, which costs too little to show.

In ``route_g`` the same breakdown read 14.3%. The command queue's ``head_q``
and ``next_q`` (228 flops behind 16 leaf gates) were reloaded in every cycle
of an empty queue, 0.295 mW, and the 154 spare flops with 23 root buffers
that fed only them took 0.28 mW. With the queue change alone the figure was
12.6% in a trial build, whose tree came out deeper, and 8.3% with both.

Spare cells
-----------

``scripts/check_spares.py`` on the routed DEF::

  spares: 22 groups, 232.2 um2 of 8984.5 um2 of cells (2.58 %)
  spares: largest distance from the logic area to a group 22.4 um, at (94.2, 2.2)

Each of the 22 groups holds seven rows of the same thirteen LVT cells, 91
cells in all, with one tie cell that holds every input low. The flops are on
the scan chains and take the crossbar gate's clock.

.. list-table::
   :header-rows: 1

   * - cell
     - a group
     - in all
   * - ``SDFHx1`` (scan flop)
     - 7
     - 154
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 14 each
     - 308 each
   * - ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO22x1``, ``OA22x2``, ``BUFx2``
     - 7 each
     - 154 each
   * - ``TIELOx1``
     - 1
     - 22

The B1 respin takes 28 of them from groups 6, 7 and 17 (``runs/b1.rst``).

Not checked
-----------

The macros' timing rests on the typical-only SRAM model with a derate, as in
every earlier run. The figures of the clock tree and hold-buffer tables come
from the project's own report, not from sign-off.
