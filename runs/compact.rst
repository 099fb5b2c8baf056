Compact derivative (``compact_a``)
==================================

The derivative is the B1 function, synthesized from the patched RTL at the
base clock with ``constraints/vdsp_tile_compact.func.sdc`` and laid out anew
by the base grade's stage scripts with the settings of
``flow/grade_compact.tcl``, in an outline of its own and with the pin plan of
``flow/pin_plan.tcl``. ``compact_a`` is its first and only layout, built by
the stages of ``make compact-signoff`` on 8 layout threads. It met the outline
goal, routed with no overflow and no violation, and needed no change to the
macro arrangement, the RTL or the margins of the base grade's stages.

Result: ``compact_a`` gives SIGNOFF PASS at the derivative's locked limits,
with +53.5 ps of setup at the slow corner and +9.3 ps of hold at the fast one,
and every own check passes::

  PASS  slack        36 of 36 items passed, 399 s
  PASS  electrical   13 of 13 items passed, 392 s
  PASS  frozen       1 of 1 items passed, 414 s
  PASS  clocks       13 of 13 items passed, 1001 s
  PASS  power        3 of 3 items passed, 1038 s
  PASS  goals        2 of 2 items passed, 0 s
  CHECK scan_shift PASS chains=16,flops=633-634,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 6.1% <=25%
  CHECK utilization PASS 68.7% 60-75%
  CHECK idle_power PASS 10.2% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  floorplan check: pass
  pin plan: pass
  abutted pair: pass

The first whole sign-off run passed every check but ``record``, since the
derivative had no recorded figures yet; a second whole run of the same
layout with ``--record`` wrote its rows of ``runs/signoff.csv``.

Outline and floorplan
---------------------

The first synthesis gave 51,432 cells (9,969 registers) and, with the
macros, 14,607 um². The floorplan stage derived the core height from that
area at 63% and 3:2 (124.3 um, rounded to 125.28 um on the 2.16 um step) and
rounded the die width down to 111 steps of 1.728 um::

  floorplan: cells and macros 14607.1 um2, core 187.488 x 125.280 um
  floorplan: macro channel 20.736 um, logic band 41.280 um
  pin_plan: west 67 pins on M4 from 48.972 to 80.652 um
  pin_plan: east 67 pins on M4 at their partners' heights
  pin_plan: north 257 pins on M7 from 5.840 to 186.064 um
  pin_plan: south 33 pins on M7 from 84.688 to 107.216 um

The die is 191.808 by 129.60 um, 24,858 um² against the goal of 25,000
(sign-off ``goals``). The placeable rows, outside the macros and their 2 um
halos, are 14,329 um², against 18,627 um² in A0.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``route_h``)
     - ``compact_a``
   * - cells at placement on the placeable rows
     - 8,676 um², 46.6%
     - 8,670 um², 60.5%
   * - placement density
     - 60%
     - 68%
   * - setup at placement, ideal clocks, scan, gates, OCV, uncertainty
     - +6.2 ps
     - +23.8 ps
   * - overflow at the end of the trial global route
     - 2 tracks
     - none
   * - tightest area of that route, share of what detailed routing can fill
     - 119% at (89, 119) um; 1.4% of the die above 100%
     - 114% at (82, 2) um, over the south macro row; 0.6% of the die above
       100%

Placed timing was within 5% of the period (59 ps) with everything in, and the
trial route had no overflow, so the first placement went on to the clock tree
and route. The early sign-off run on the placement passed (``make
compact-early``: lock, placement, exceptions, constrained, sdc).

The placed layout (``doc/images/vdsp_tile_compact_floorplan.png``) keeps
A0's arrangement of units: stream in at the west end, stream out and the
code generator at the east end, the lanes beside their twiddle banks, the
queues and dispatcher under the command pins, the register block under the
AXI4-Lite pins. The units fill the channels as in A0. The tightest area of
the final global route is 117% at (107, 58) um in the band, with 1.1% of the
die above 100% (121% and 1.6% in A0), and the detailed router ended with no violation, so the channels and the
band, 16% and 22% smaller than A0's, gave no reason to change the macro
arrangement. No hold buffer serves a macro input (below), so no room was kept
for them at the channel mouths.

Clock tree and route
--------------------

The clock tree is built as in A0. The crossbar registers sit behind a
``BUFx8`` (5.8 ps from the register mean at placement). Setup repair after the
tree took 127 cells out, and hold repair added 1,152. The global route had no
overflow (the router stops on any); repair there took setup from +14.9 to
+36.2 ps. Detailed routing ended with no violation after five passes, and the
slew and hold round on the extracted wires added 43 cells. The layout script's
own timing on the extracted wires was +35.9 ps of setup at the slow corner and
+10.0 ps of hold at the fast one; sign-off read +53.5 and +9.3 ps. No DRC
marker and no antenna fault remain.

The AXI4-Lite inputs are not among the five worst paths of ``lite_clk`` in
the sign-off reports (the worst of those is +346.9 ps, from the command
queue's fill count into the register block). A layout session on the routed
database with the derivative's SDC and SPEF at the slow corner gave +541.1 ps
for the worst path from an ``s_axil_`` input (``report_checks -from`` those
ports), against +544 ps in A0.

The margins of the base grade's stages (15 ps of setup after the tree, 40 ps
at global route) left +53.5 ps at sign-off with 6.1% SLVT, so no margin was
raised. The worst setup path is the stream-in input ``s_axis_tvalid``, whose
outside budget is 611 ps against 530 in A0.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``route_h``)
     - ``compact_a``
   * - die
     - 29,265 um²
     - 24,858 um²
   * - synthesized cells (sign-off ``size``)
     - 51,477
     - 51,412
   * - routed cells, without fill and taps
     - 58,640
     - 60,080
   * - cells without fill on the placeable rows
     - 48.9%
     - 64.4%
   * - utilization (own check)
     - 57.6%
     - 68.7%
   * - setup, func, slow corner
     - +88.3 ps
     - +53.5 ps
   * - hold, fast corner
     - +9.1 ps
     - +9.3 ps
   * - worst SRAM-input setup at SS, hold at FF (``make compact-macro-timing``)
     - +182.8 ps, +38.1 ps
     - +193.3 ps, +51.9 ps
   * - SRAM clocks ahead of the register mean, slow corner
     - 58.4 ps (spine mean)
     - 84.9 ps (spine mean)
   * - port registers from the mean, slow corner
     - 11.2 ps
     - 10.9 ps
   * - clock slew at the registers, TT
     - 34.8 ps
     - 29.2 ps
   * - hold buffers
     - 888
     - 1,737
   * - SLVT share
     - 6.3%
     - 6.1%
   * - idle power, TT (SS)
     - 8.3% (12.8%)
     - 10.2% (14.8%)
   * - workload power, whole tile, TT
     - 119.2 mW
     - 119.3 mW
   * - static IR drop, worst rail
     - 1.08%
     - 1.67%
   * - spare cells
     - 2.58%, 22.4 um
     - 2.65%, 21.8 um
   * - routed wire (sign-off)
     - 509 mm
     - 465 mm

The hold buffers doubled because of the -30 ps input minimum on the stream
inputs: 629 of them serve the stream-in registers (``u_sin``). The SRAM
clocks come further ahead of the registers than in A0, since the spine is
shorter; the SRAM inputs kept more setup and more hold than in A0, so the
advance that the cts stage derives was kept. The IR drop rose to 1.67% (the
plan's estimate was about 1.3%), with the worst point at ``gen_db[0]`` on the
west end, since the smaller outline has fewer bump sites on its straps (110
for VDD and 120 for VSS).

Clock branches
--------------

Insertion delay per branch of the routed tree (``make compact-clock-report``).

::

  corner slow, mean clk register arrival 278.8 ps over 9956 registers
  branch            sinks      min     mean      max   spread mean-all
  u_gate_addsub       455    274.2    277.0    283.8      9.6     -1.8
  u_gate_codegen      316    270.2    280.9    286.1     15.9      2.1
  u_gate_cordic      1257    274.6    279.4    287.0     12.5      0.6
  u_gate_lanes       2346    276.7    282.2    288.2     11.4      3.4
  u_gate_sin          166    278.9    283.4    287.6      8.8      4.6
  u_gate_sout         192    276.9    278.5    285.0      8.1     -0.3
  sram_spine           20    185.3    194.0    201.0     15.7    -84.9
  u_gate_xbar        2968    264.4    273.7    279.2     14.8     -5.1
  u_lite_gate         173    278.5    280.3    282.8      4.2      1.4
  root               2256    274.8    281.4    288.4     13.6      2.6

  corner fast, mean clk register arrival 158.4 ps over 9956 registers
  sram_spine           20    102.5    111.1    118.2     15.7    -47.3

Hold buffers by the endpoints they serve: 629 on the stream-in registers,
424 on the command queue, 351 on scan inputs, 101 in logic, 86 on the
register block, and fewer than 40 on each other unit. None is on an SRAM
input.

SRAM inputs
-----------

::

  slow setup   193.3 ps gen_db[0].u_bank.u_macro/ce_in
  slow hold    160.2 ps gen_tw[0].u_bank.u_macro/addr_in[1]
  fast setup   655.8 ps gen_db[3].u_bank.u_macro/addr_in[2]
  fast hold     51.9 ps gen_tw[2].u_bank.u_macro/addr_in[6]

Idle power
----------

``make own-checks-compact`` (``check_power.py`` on the routed netlist and
SPEF with the derivative's SDC)::

  TT: idle is 10.2 % of the workload's standard-cell power
  SS: idle is 14.8 % of the workload's standard-cell power
  running at idle: clock tree root, 0.6000 mW dynamic, 6.29% of the workload figure

At the slow corner leakage is 0.524 of the 1.415 mW at idle, and the ungated
root of the tree most of the rest. The limit is judged at the typical
corner, where the figure is 10.2%; at the slow corner it is 14.8%, close to
the limit.

Threshold voltage by unit
-------------------------

``scripts/vt_by_unit.py`` on the routed netlist::

  unit                       cells     LVT     RVT    SLVT  SLVT %
  u_rxbar                     9892    1469    7743     680     6.9
  u_cordic                    7421    1503    5147     771    10.4
  gen_lane[1]                 6296     837    5219     240     3.8
  gen_lane[0]                 6289     820    5208     261     4.2
  u_wxbar                     6002    1204    4311     487     8.1
  timing and slew repair      5512     291    4672     549    10.0
  hold buffers                1737       0    1737       0     0.0
  total                      60080   10292   46144    3644     6.1

Abutted pair
------------

Two tiles of ``compact_a`` abutted and timed flat from the hand-off views
(``make compact-pair``; slacks in ps at no skew)::

  fast data hold          +116.34  u0/u_sout.m_axis_tdata[51]$_DFFE_PP_/QN -> u1/u_sin.spare_data_q[51]$_DFFE_PP_/D
  fast data setup         +700.87  u0/rst_q$_DFF_P_/QN -> u1/u_sin.active_q$_SDFF_PP0_/D
  fast ready hold         +177.72  u1/u_sin.ready_q$_SDFF_PP0_/QN -> u0/u_sout.clockgate$_8/ENA
  fast ready setup        +740.93  u1/rst_q$_DFF_P_/QN -> u0/u_sout.m_axis_tdata[51]$_DFFE_PP_/D
  slow data hold          +255.26  u0/u_sout.m_axis_tdata[43]$_DFFE_PP_/QN -> u1/u_sin.spare_data_q[43]$_DFFE_PP_/D
  slow data setup         +346.91  u0/rst_q$_DFF_P_/QN -> u1/u_sin.active_q$_SDFF_PP0_/D
  slow ready hold         +353.93  u1/u_sin.ready_q$_SDFF_PP0_/QN -> u0/u_sout.clockgate$_8/ENA
  slow ready setup        +394.54  u1/rst_q$_DFF_P_/QN -> u0/u_sout.m_axis_tdata[24]$_DFFE_PP_/D
  range: tile 1 from 177.7 ps early (fast hold of the ready path into tile 0) to 116.3 ps late (fast hold into tile 1)
  confirm: tile 1 -177.2 ps meets, as the range says
  confirm: tile 1 -178.7 ps misses, as the range says
  confirm: tile 1 +115.8 ps meets, as the range says
  confirm: tile 1 +117.3 ps misses, as the range says

``make compact-pair-bad`` times the pair 1 ps beyond each end, and both runs
miss, as they must. The worst joined setup paths start at the reset register,
which holds the stream outputs low in reset.

Worst paths
-----------

The three worst setup and hold paths of each mode and corner, from the
reports of the first sign-off run of ``compact_a``
(``scripts/timing_paths.py``). Shift mode holds ``scan_en`` high and has a
10 ns period.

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
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 53.5
   * - func
     - SS
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 59.2
   * - func
     - SS
     - setup
     - ``u_rxbar.gen_reader[5].u_agen.index_q[0]$_DFFE_PP_`` (read crossbar)
     - ``u_rxbar.gen_reader[5].u_agen.bank[0]$_DFFE_PP_`` (read crossbar)
     - 83.5
   * - func
     - SS
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - 27.2
   * - func
     - SS
     - hold
     - ``u_cordic.y_stage[13][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[13][2]$_DFFE_PP_`` (CORDIC)
     - 28.3
   * - func
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[8]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.full_re_q[7]$_DFFE_PP_`` (lane 1)
     - 28.3
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 195.2
   * - func
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 195.9
   * - func
     - TT
     - setup
     - ``m_axis_tready`` (port)
     - ``u_sout.m_axis_tdata[58]$_DFFE_PP_`` (stream out)
     - 246.5
   * - func
     - TT
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - 15.6
   * - func
     - TT
     - hold
     - ``spare_19_7_0_SDFHx1`` (spare flop)
     - ``spare_19_2_0_SDFHx1`` (spare flop)
     - 16.0
   * - func
     - TT
     - hold
     - ``u_codegen.term_real1[1]$_DFFE_PP_`` (code generator)
     - ``u_codegen.term_real1[2]$_DFFE_PP_`` (code generator)
     - 16.1
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 270.9
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 271.8
   * - func
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.taken_q[10]$_SDFF_PP0_`` (stream in)
     - 317.2
   * - func
     - FF
     - hold
     - ``spare_19_7_0_SDFHx1`` (spare flop)
     - ``spare_19_2_0_SDFHx1`` (spare flop)
     - 9.3
   * - func
     - FF
     - hold
     - ``u_cordic.y_stage[13][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[13][2]$_DFFE_PP_`` (CORDIC)
     - 9.9
   * - func
     - FF
     - hold
     - ``u_cordic.z_stage[2][3]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.x_stage[2][4]$_DFFE_PP_`` (CORDIC)
     - 10.2
   * - shift
     - SS
     - setup
     - ``s_axil_araddr[9]`` (port)
     - ``u_regs.ar_value_q[0]$_DFFE_PP_`` (registers)
     - 5488.0
   * - shift
     - SS
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 5489.0
   * - shift
     - SS
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 5494.7
   * - shift
     - SS
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - 27.2
   * - shift
     - SS
     - hold
     - ``u_cordic.y_stage[13][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[13][2]$_DFFE_PP_`` (CORDIC)
     - 28.3
   * - shift
     - SS
     - hold
     - ``gen_lane[1].u_lane.u_bfly.out_data[8]$_DFFE_PP_`` (lane 1)
     - ``gen_lane[1].u_lane.u_bfly.full_re_q[7]$_DFFE_PP_`` (lane 1)
     - 28.3
   * - shift
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 5629.9
   * - shift
     - TT
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 5630.6
   * - shift
     - TT
     - setup
     - ``s_axil_araddr[9]`` (port)
     - ``u_regs.ar_value_q[0]$_DFFE_PP_`` (registers)
     - 5635.5
   * - shift
     - TT
     - hold
     - ``u_cordic.z_stage[9][0]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.z_stage[9][2]$_DFFE_PP_`` (CORDIC)
     - 15.6
   * - shift
     - TT
     - hold
     - ``spare_19_7_0_SDFHx1`` (spare flop)
     - ``spare_19_2_0_SDFHx1`` (spare flop)
     - 16.0
   * - shift
     - TT
     - hold
     - ``u_codegen.term_real1[1]$_DFFE_PP_`` (code generator)
     - ``u_codegen.term_real1[2]$_DFFE_PP_`` (code generator)
     - 16.1
   * - shift
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q$_SDFF_PP0_`` (stream in)
     - 5705.3
   * - shift
     - FF
     - setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q$_SDFF_PP0_`` (stream in)
     - 5706.2
   * - shift
     - FF
     - setup
     - ``s_axil_araddr[9]`` (port)
     - ``u_regs.ar_value_q[0]$_DFFE_PP_`` (registers)
     - 5720.6
   * - shift
     - FF
     - hold
     - ``spare_19_7_0_SDFHx1`` (spare flop)
     - ``spare_19_2_0_SDFHx1`` (spare flop)
     - 9.3
   * - shift
     - FF
     - hold
     - ``u_cordic.y_stage[13][1]$_DFFE_PP_`` (CORDIC)
     - ``u_cordic.y_stage[13][2]$_DFFE_PP_`` (CORDIC)
     - 9.9
   * - shift
     - FF
     - hold
     - ``s_axil_awaddr[2]`` (port)
     - ``u_regs.aw_addr_q[0]$_DFFE_PP_`` (registers)
     - 10.1
