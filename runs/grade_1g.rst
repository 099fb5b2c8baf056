1 GHz grade (``grade_a``, ``grade_b``)
======================================

The grade is the B1 function, synthesized from the patched RTL at a 1.000 ns
clock and laid out anew by the base grade's stage scripts with the settings
of ``flow/grade_1g.tcl``, in the A0 outline and with the A0 pins. Both runs
were built by the stages of ``make grade-signoff`` on 8 layout threads, with
the A0 floorplan of ``route_h`` as outline. The grade needed no RTL change and
no change to the clock advance of the SRAMs.

Result: ``grade_b`` gives SIGNOFF PASS at the grade's locked limits, with
+93.1 ps of setup at the slow corner and +9.9 ps of hold at the fast one, and
every own check passes::

  PASS  slack        36 of 36 items passed, 388 s
  PASS  electrical   13 of 13 items passed, 379 s
  PASS  frozen       4 of 4 items passed, 402 s
  PASS  power        3 of 3 items passed, 1118 s
  PASS  ir           2 of 2 items passed, 1232 s
  SIGNOFF PASS vdsp_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 14.8% <=25%
  CHECK utilization PASS 58.8% 50-70%
  CHECK idle_power PASS 9.1% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass

That run wrote the grade's rows of ``runs/signoff.csv`` (``--record``), so
its ``record`` check compared nothing.

First placement (``grade_a``)
-----------------------------

At 1,000 ps the routed A0 layout fails setup at 619 endpoints, worst by
100.8 ps, by ``flow/endpoint_classes.tcl`` on ``route_h`` with the grade's SDC
at the slow corner. That session's figures differ from sign-off's, which
counted 507 endpoints and 88 ps, but the classes are the same: CORDIC stage
to stage, the lanes, the command queue, add/subtract and the crossbars.

.. list-table::
   :header-rows: 1

   * - endpoints by unit
     - A0 routed, at 1,000 ps: failing
     - grade, first placement: within 50 ps (failing)
   * - CORDIC
     - 221
     - 3 (0)
   * - lanes 0 and 1
     - 178
     - 28 (0)
   * - command queue
     - 62
     - 3 (0)
   * - add/subtract
     - 52
     - 0
   * - read crossbar
     - 52
     - 15 (0)
   * - write crossbar
     - 34
     - 15 (1)
   * - dispatcher, code generator
     - 20
     - 0
   * - stream in
     - 0
     - 2 (0)
   * - worst
     - -100.8 ps
     - -0.1 ps

Synthesis at the grade's clock rebuilt those paths: its own estimate put the
design 13 ps short of 1,000 ps, where the same estimate had given A0 19 ps to
spare at 1,176 ps. The first placement of the grade, with scan, clock gates,
derates and uncertainty in and ideal clocks, came to -0.1 ps, well within 5%
of the period, on a path from the dispatcher's broadcast register
``issue2_cmd_q`` to a write crossbar's bank register::

  u_dispatch.issue2_cmd_q[3]$_DFFE_PP_ u_wxbar.gen_writer[3].u_agen.bank[0]$_DFFE_PP_ -0.12
  u_dispatch.issue2_cmd_q[3]$_DFFE_PP_ u_rxbar.gen_reader[4].u_agen.bank[0]$_DFFE_PP_ 5.90
  u_dispatch.issue2_cmd_q[1]$_DFFE_PP_ u_rxbar.gen_reader[1].u_agen.bank[0]$_DFFE_PP_ 7.08

That path starts one cycle after issue, so the dispatcher's issue-and-mark
loop, which ends on the busy bits, is not on it and stays one cycle. The
trial global route of the placement left one gcell edge short of a track, and
the cells stood at 58.5% of the core. With placed timing within the bar, the
layout went on to routing with no change.

Route and first sign-off (``grade_a``)
--------------------------------------

The clock-tree stage ended at +30.9 ps of setup and +10.0 ps of hold. The
global route read +27.1 ps before repair and +43.0 ps after, with no
overflow, and the routed layout came to +43.0 ps at the slow corner and
+10.2 ps of hold at the fast corner on the extracted wires, with no DRC.
The whole sign-off run met every timing check (setup +54.2 ps, from
``u_rxbar.gen_reader[2].u_agen.index_q[0]`` to its bank register, and hold
+9.6 ps), but failed three others::

  FAIL  electrical   12 of 13 items passed, 379 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_valid
  FAIL  power        2 of 3 items passed, 1059 s
          fail period/clk: the workload test=workload,stepping=b1,period_ns=1.0 runs clk at 1 ns, and the mode shift signs it off at 10 ns; pass the bench that period in power.workload
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vdsp_tile_1g: run once with --record, and commit it

The ``ir`` check failed with ``power``, since it takes the workload's power.

* Power: sign-off takes the first mode as the main one. Moving ``func`` out of
  the file shared with A0 had left that file's ``shift`` first. Each
  configuration now lists ``func`` and then ``shift`` itself.
* ``cmd_valid``: placement had buffered the port (``rebuffer3982``), so the
  clock-tree stage's ``buffer_ports`` added no buffer there, and setup repair
  at 1,000 ps then took that buffer out. A first fix held only the buffers
  that ``buffer_ports`` names, and left the port bare at the clock tree again.
  The stage now marks the single buffer that each port drives as
  untouchable, for the grade only (``keep_port_buffers``).
* Record: ``grade_b`` ran with ``--record``.

Final layout (``grade_b``)
--------------------------

The placement is that of ``grade_a``, and the run restarted from the clock
tree. With the port buffers held, the clock-tree stage ended at +22.0 ps, and
route's repair took the global routes from +24.2 ps to +72.7 ps, with more
cells moved to SLVT on the way (14.8% of cells against 7.8%).

.. list-table::
   :header-rows: 1

   * - figure
     - ``grade_a``
     - ``grade_b``
   * - setup, func, slow corner (sign-off)
     - +54.2 ps
     - +93.1 ps
   * - hold, fast corner (sign-off)
     - +9.6 ps
     - +9.9 ps
   * - AXI4-Lite inputs, setup at the slow corner
     - +199.5 ps
     - +198.1 ps
   * - ports without a buffer
     - 1 (``cmd_valid``)
     - 0
   * - SLVT share
     - 7.8%
     - 14.8%
   * - cells, placed and routed (without fill and taps)
     - 60,440 and 61,293
     - 60,440 and 61,564
   * - sign-off verdict
     - FAIL (electrical, power, ir, record)
     - PASS

The grade's figures against A0 (``route_h``), from the sign-off runs and the
own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - A0, 1,176 ps
     - grade, 1,000 ps
   * - synthesized cells (sign-off ``size``)
     - 51,477
     - 54,395
   * - routed cells, without fill and taps
     - 58,640
     - 61,564
   * - utilization (own check)
     - 57.6%
     - 58.8%
   * - setup, slow corner
     - +88.3 ps
     - +93.1 ps
   * - hold, fast corner
     - +9.1 ps
     - +9.9 ps
   * - worst SRAM-input setup at SS, hold at FF (``make macro-timing``)
     - +182.8 ps, +38.1 ps
     - +171.9 ps, +32.5 ps
   * - SRAM clocks ahead of the register mean, slow corner
     - 58.4 ps (spine mean)
     - 63.4 ps (spine mean)
   * - port registers from the mean, slow corner
     - 11.2 ps
     - 8.9 ps
   * - clock slew at the registers, TT
     - 34.8 ps
     - 27.2 ps
   * - hold buffers
     - 888
     - 634
   * - SLVT share
     - 6.3%
     - 14.8%
   * - idle power, TT (SS)
     - 8.3% (12.8%)
     - 9.1% (14.8%)
   * - workload power, whole tile, TT
     - 119.2 mW
     - 140.4 mW
   * - static IR drop, worst rail
     - 1.08% (SRAMs at 3 mW)
     - 1.25% (SRAMs at 3.53 mW)
   * - spare cells
     - 2.58%, 22.4 um
     - 2.50%, 22.4 um
   * - routed wire (sign-off)
     - 509 mm
     - 522 mm

The SRAM inputs lost 11 ps of setup and 6 ps of hold against A0 and keep
both with room, so the advance needed no change. The SLVT cells raise the
leakage, which is about half the idle power at the slow corner (0.86 of
1.80 mW), so the idle figure at SS comes close to 15%. The limit is judged at
the typical corner, where it is 9.1%.

Worst paths
-----------

The three worst setup and hold paths of each mode and corner, from the
reports of the sign-off run of ``grade_b`` (``scripts/timing_paths.py``).
As for A0, shift mode holds ``scan_en`` high and has a 10 ns period.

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
     - ``gen_lane[0].u_lane.hold_q[80]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.near_re_q[15]$_DFFE_PP_`` (lane 0)
     - 93.1
   * - func
     - SS
     - setup
     - ``u_cordic.z_stage[1][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[2][19]$_DFFE_PP_`` (CORDIC)
     - 96.3
   * - func
     - SS
     - setup
     - ``u_addsub.sum_imag1[6]$_DFFE_PP_`` (add/subtract)
     - ``u_addsub.high_imag2[17]$_DFFE_PP_`` (add/subtract)
     - 97.1
   * - func
     - SS
     - hold
     - ``spare_19_3_0_SDFHx1`` (spare flop)
     - ``u_rxbar.bank_data_q[424]$_DFFE_PP_`` (read crossbar)
     - 26.0
   * - func
     - SS
     - hold
     - ``gen_lane[0].u_lane.hold_q[114]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[5]$_DFFE_PP_`` (lane 0)
     - 26.6
   * - func
     - SS
     - hold
     - ``gen_lane[0].u_lane.hold_q[50]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[2]$_DFFE_PP_`` (lane 0)
     - 26.6
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 222.5
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 225.8
   * - func
     - TT
     - setup
     - ``m_axis_tready`` (port)
     - ``u_sout.m_axis_tlast$_SDFFE_PP0P_`` (stream out)
     - 268.7
   * - func
     - TT
     - hold
     - ``spare_19_3_0_SDFHx1`` (spare flop)
     - ``u_rxbar.bank_data_q[424]$_DFFE_PP_`` (read crossbar)
     - 16.7
   * - func
     - TT
     - hold
     - ``spare_17_2_0_SDFHx1`` (spare flop)
     - ``spare_17_3_0_SDFHx1`` (spare flop)
     - 16.9
   * - func
     - TT
     - hold
     - ``u_cordic.z_stage[4][2]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[4][1]$_DFFE_PP_`` (CORDIC)
     - 16.9
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 286.7
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 290.8
   * - func
     - FF
     - setup
     - ``m_axis_tready`` (port)
     - ``u_sout.m_axis_tlast$_SDFFE_PP0P_`` (stream out)
     - 324.6
   * - func
     - FF
     - hold
     - ``gen_lane[0].u_lane.hold_q[114]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[5]$_DFFE_PP_`` (lane 0)
     - 9.9
   * - func
     - FF
     - hold
     - ``u_cordic.z_stage[6][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[6][11]$_DFFE_PP_`` (CORDIC)
     - 10.1
   * - func
     - FF
     - hold
     - ``u_cordic.x_stage[3][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.x_stage[3][1]$_DFFE_PP_`` (CORDIC)
     - 10.2
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[9]$_DFFE_PP_`` (registers)
     - 5460.3
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[3]$_DFFE_PP_`` (registers)
     - 5460.8
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[18]$_DFFE_PP_`` (registers)
     - 5461.2
   * - shift
     - SS
     - hold
     - ``spare_19_3_0_SDFHx1`` (spare flop)
     - ``u_rxbar.bank_data_q[424]$_DFFE_PP_`` (read crossbar)
     - 26.0
   * - shift
     - SS
     - hold
     - ``gen_lane[0].u_lane.hold_q[114]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[5]$_DFFE_PP_`` (lane 0)
     - 26.6
   * - shift
     - SS
     - hold
     - ``gen_lane[0].u_lane.hold_q[50]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[2]$_DFFE_PP_`` (lane 0)
     - 26.6
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[18]$_DFFE_PP_`` (registers)
     - 5608.6
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[4]$_DFFE_PP_`` (registers)
     - 5609.0
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[6]$_DFFE_PP_`` (registers)
     - 5609.1
   * - shift
     - TT
     - hold
     - ``spare_19_3_0_SDFHx1`` (spare flop)
     - ``u_rxbar.bank_data_q[424]$_DFFE_PP_`` (read crossbar)
     - 16.7
   * - shift
     - TT
     - hold
     - ``spare_17_2_0_SDFHx1`` (spare flop)
     - ``spare_17_3_0_SDFHx1`` (spare flop)
     - 16.9
   * - shift
     - TT
     - hold
     - ``u_cordic.z_stage[4][2]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[4][1]$_DFFE_PP_`` (CORDIC)
     - 16.9
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[18]$_DFFE_PP_`` (registers)
     - 5695.6
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[1]$_DFFE_PP_`` (registers)
     - 5695.7
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[4]$_DFFE_PP_`` (registers)
     - 5695.7
   * - shift
     - FF
     - hold
     - ``gen_lane[0].u_lane.hold_q[114]$_DFFE_PP_`` (lane 0)
     - ``gen_lane[0].u_lane.u_bfly.far_re_q[5]$_DFFE_PP_`` (lane 0)
     - 9.9
   * - shift
     - FF
     - hold
     - ``u_cordic.z_stage[6][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[6][11]$_DFFE_PP_`` (CORDIC)
     - 10.1
   * - shift
     - FF
     - hold
     - ``u_cordic.x_stage[3][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.x_stage[3][1]$_DFFE_PP_`` (CORDIC)
     - 10.2

Clock tree
----------

Insertion delay and spread of each branch, by ``make clock-report`` in the
grade's build folder, one corner a session. The mean is that of the ``clk``
registers (9,950), and the last column of each corner is the branch's mean
against it.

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
     - 249.2 / 253.6 / 257.9
     - +1.0
     - 138.4 / 144.8 / 150.0
     - +1.0
   * - ``u_gate_lanes``
     - 2,346
     - 245.0 / 250.5 / 256.9
     - -2.0
     - 136.3 / 142.2 / 148.2
     - -1.6
   * - ``u_gate_addsub``
     - 455
     - 244.2 / 248.3 / 254.6
     - -4.3
     - 140.0 / 142.1 / 144.6
     - -1.8
   * - ``u_gate_cordic``
     - 1,257
     - 244.6 / 248.4 / 259.6
     - -4.1
     - 138.0 / 141.6 / 150.2
     - -2.2
   * - ``u_gate_codegen``
     - 316
     - 249.4 / 252.6 / 258.7
     - +0.1
     - 141.4 / 144.1 / 148.1
     - +0.3
   * - ``u_gate_sin``
     - 166
     - 247.4 / 249.8 / 258.2
     - -2.7
     - 139.5 / 142.4 / 147.6
     - -1.4
   * - ``u_gate_sout``
     - 192
     - 246.4 / 248.5 / 250.4
     - -4.1
     - 141.1 / 142.3 / 143.7
     - -1.5
   * - ``u_gate_xbar``
     - 2,962
     - 248.9 / 256.2 / 264.6
     - +3.6
     - 141.2 / 145.7 / 151.3
     - +1.9
   * - SRAM spine
     - 20
     - 178.6 / 189.2 / 198.2
     - -63.4
     - 99.5 / 109.3 / 117.4
     - -34.5
   * - ``u_lite_gate``
     - 173
     - 249.2 / 253.1 / 262.1
     - +0.5
     - 138.7 / 141.9 / 146.3
     - -1.9

Sign-off finds the port registers within 8.9 ps of the mean at the slow
corner and the clock slew at most 27.2 ps at the typical one. The 634 hold
buffers serve the scan inputs (300), the write crossbar (126) and stream-in
(103) registers, logic ahead of several registers (50) and the rest in
small numbers. None serves a macro input.

Idle power
----------

The breakdown of the own check at the typical corner (``idle_breakdown.csv``
of ``make own-checks-grade``), as a share of the workload's 13.86 mW of
standard cells at 1 GHz. Rows under 0.05% are left out.

.. list-table::
   :header-rows: 1

   * - group
     - idle (mW)
     - workload (mW)
     - share
   * - clock tree, ungated root
     - 0.745
     - 0.745
     - 5.38%
   * - registers on the root without a leaf gate
     - 0.154
     - 0.152
     - 1.11%
   * - leaf gates on the root (queue, dispatcher, event queue)
     - 0.091
     - 0.092
     - 0.66%
   * - registers behind ``u_lite_gate`` without a leaf gate
     - 0.071
     - 0.067
     - 0.51%
   * - clock tree of ``u_lite_gate``
     - 0.069
     - 0.069
     - 0.50%
   * - logic of the read crossbar
     - 0.018
     - 0.445
     - 0.13%
   * - logic of the write crossbar
     - 0.017
     - 0.475
     - 0.12%
   * - repair buffers
     - 0.008
     - 1.064
     - 0.06%
   * - leaf gates of ``u_gate_xbar``
     - 0.008
     - 0.284
     - 0.06%
   * - registers behind the lanes' leaf gates
     - 0.007
     - 2.931
     - 0.05%
   * - all, with the rows left out
     - 1.26
     - 13.86
     - 9.1%

As in A0, the ungated root of the tree is most of the idle power. At the slow
corner leakage takes 0.86 mW of the 1.80 mW idle, against 12.15 mW under the
workload (14.8%).

Spare cells
-----------

The spare stage places the same 22 groups as in A0, since the floorplan is
the same. ``scripts/check_spares.py`` on the routed DEF::

  spares: 22 groups, 232.2 um2 of 9306.2 um2 of cells (2.50 %)
  spares: largest distance from the logic area to a group 22.4 um, at (94.2, 2.2)
  spare check: pass

Each group holds the same 91 LVT cells and tie cell as in A0 (``runs/route_h.rst``).
The share falls from 2.58% to 2.50% because the grade has 4% more cell area.

Threshold mix by unit
---------------------

``scripts/vt_by_unit.py`` on the routed netlist. The synthesized units keep
their names. Cells that layout added are counted by kind.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - read crossbar
     - 10,647
     - 843
     - 7,703
     - 2,101
     - 19.7%
   * - CORDIC
     - 8,502
     - 1,512
     - 5,723
     - 1,267
     - 14.9%
   * - write crossbar
     - 6,593
     - 637
     - 4,127
     - 1,829
     - 27.7%
   * - lane 1
     - 6,454
     - 1,177
     - 4,304
     - 973
     - 15.1%
   * - lane 0
     - 6,434
     - 1,249
     - 4,192
     - 993
     - 15.4%
   * - timing and slew repair
     - 5,284
     - 511
     - 3,960
     - 813
     - 15.4%
   * - command queue
     - 2,738
     - 348
     - 2,235
     - 155
     - 5.7%
   * - add/subtract
     - 2,505
     - 539
     - 1,609
     - 357
     - 14.3%
   * - spare cells
     - 2,024
     - 2,024
     - 0
     - 0
     - 0.0%
   * - dispatcher
     - 2,017
     - 431
     - 1,309
     - 277
     - 13.7%
   * - top level and links
     - 1,961
     - 118
     - 1,758
     - 85
     - 4.3%
   * - event queue
     - 1,723
     - 181
     - 1,490
     - 52
     - 3.0%
   * - code generator
     - 1,412
     - 212
     - 1,079
     - 121
     - 8.6%
   * - registers (AXI4-Lite)
     - 648
     - 6
     - 629
     - 13
     - 2.0%
   * - stream out
     - 638
     - 40
     - 564
     - 34
     - 5.3%
   * - hold buffers
     - 634
     - 0
     - 634
     - 0
     - 0.0%
   * - stream in
     - 554
     - 19
     - 492
     - 43
     - 7.8%
   * - clock tree
     - 397
     - 397
     - 0
     - 0
     - 0.0%
   * - port buffers
     - 391
     - 380
     - 10
     - 1
     - 0.3%
   * - root clock gates
     - 8
     - 0
     - 0
     - 8
     - 100.0%
   * - all
     - 61,564
     - 10,624
     - 41,818
     - 9,122
     - 14.8%

SLVT comes from timing repair alone, since synthesis maps to LVT and RVT. It
sits most in the crossbars, whose bank-select paths from the dispatcher's
broadcast register lead the placed timing.

Not checked
-----------

The macros' timing and power rest on the typical-only SRAM model with a
derate, as in A0, and are estimates. The clock-tree, hold-buffer, SRAM-input
and endpoint figures come from the project's own reports in layout sessions,
not from sign-off. ``grade_a``'s sign-off ran before the mode order was
fixed, so its power and IR drop were not judged.
