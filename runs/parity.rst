Parity derivative (``parity_a``, ``parity_b``)
==============================================

The derivative is the B1 RTL with ``eco/parity_rtl.patch``, synthesized at the
base clock with the base constraints and laid out by the base grade's stage
scripts in the A0 outline, with the settings of ``flow/grade_parity.tcl`` and
twenty ``fakeram7_256x34`` macros. Both layouts were built by the stages of
``make parity-signoff`` on 8 layout threads. ``parity_a`` placed, routed and
met timing, and showed 16 registers that never change. ``parity_b`` is the
same flow on the patched RTL without them, and it stands.

Result: ``parity_b`` gives SIGNOFF PASS at the derivative's locked limits,
with +66.6 ps of setup at the slow corner and +9.6 ps of hold at the fast one
in function (+8.3 ps in shift), and every own check passes::

  PASS  slack        36 of 36 items passed, 398 s
  PASS  frozen       4 of 4 items passed, 419 s
  PASS  mutants      2 of 2 items passed, 940 s
  PASS  gatesim      24 of 24 items passed, 946 s
  PASS  drc          3 of 3 items passed, 1038 s
  PASS  power        3 of 3 items passed, 1078 s
  PASS  ir           2 of 2 items passed, 1191 s
  SIGNOFF PASS vdsp_tile_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  CHECK scan_shift PASS chains=16,flops=658-659,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 8.6% <=25%
  CHECK utilization PASS 60.9% 50-70%
  CHECK idle_power PASS 9.7% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  floorplan check: pass

The whole run of ``parity_b`` wrote the derivative's rows of
``runs/signoff.csv`` with ``--record``, so its ``record`` check had nothing to
compare; the release run compares against them.

``parity_a``
------------

The first synthesis of the patched RTL gave 54,293 cells, 15,472 um² with
the macros and 55.7% of the A0 core. Placement with ideal clocks, scan, clock
gates, OCV and uncertainty came to -10.6 ps, on the double-step flag of
writer 3's address generator into its bank register, within the 5% of the
period (59 ps) at which detailed routing may start. The trial global route
ended with no overflow. The clock tree left +29.0 ps of setup and +10.1 ps of
hold, and the route +58.9 ps and +10.1 ps in the layout script's own timing,
with no routing violation and no antenna fault.

Its sign-off run of the layout and timing checks passed every check but
``frozen``, which could not read A0's routed DEF::

  ERROR frozen       0 of 1 items passed, 221 s
          error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
          referenced (fakeram7_256x32) for instance (gen_db\[0\].u_bank.u_macro)

The configuration named only the 256x34 macro, and the start database of the
frozen table holds the 256x32 one. With both named, ``frozen`` passed (4 of 4:
ports, pins, pin order, outline), and ``macros`` still judges only the placed
macro. Setup at sign-off was +84.2 ps and hold +8.3 ps.

The idle-power breakdown of ``parity_a`` listed ``u_regs.inject_q`` with 32
registers, of which ten hold bits that ``PARITY_INJECT`` does not have. The
synthesized netlist also kept three bits of the recorded address that are
always 0 and a parity flag for stream in, which reads no bank. The patch now
holds only the used bits, so ``parity_a`` was set aside and ``parity_b``
built from synthesis.

``parity_b``
------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``route_h``)
     - ``parity_a``
     - ``parity_b``
   * - synthesized cells
     - 51,477
     - 54,293
     - 53,531
   * - cells and macros over the core at the floorplan
     - 52.6%
     - 55.7%
     - 55.4%
   * - macro channel
     - 24.084 um
     - 22.950 um
     - 22.950 um
   * - setup at placement, ideal clocks, scan, gates, OCV, uncertainty
     - +6.2 ps
     - -10.6 ps
     - -16.6 ps
   * - trial global route after placement: usage, share of the die above
       100%, tightest area
     - 17.7%, 1.4%, 119%
     - 19.0%, 0.2%, 114% at (89, 2) um
     - 18.7%, 0.2%, 107% at (116, 66) um
   * - setup and hold after the clock tree (layout script)
     - 
     - +29.0, +10.1 ps
     - +37.7, +10.1 ps
   * - setup and hold after routing (layout script)
     - 
     - +58.9, +10.1 ps
     - +55.9, +10.0 ps
   * - setup at SS and hold at FF at sign-off, both modes
     - +88.3, +9.1 ps
     - +84.2, +8.3 ps
     - +66.6, +8.3 ps

The worst placed path of ``parity_b`` (-16.6 ps) runs from lane 0's block
scaling shift into its butterfly's saturation flag, a base path of the lane
that the parity logic does not touch. It is within the 59 ps at which
detailed routing may start, and the clock tree's setup repair closed it. The
bank buses are two bits wider, yet the channels stay routable: the tightest
area of the trial route is in the band, not at a channel mouth, and the share
of the die above 100% fell from A0's 1.4% to 0.2%. The final global route
before detailed routing has 19.1% usage and its tightest area at 108%.
Detailed routing ended with no violation and no antenna fault.

The margins of the base grade's stages (15 ps of setup after the tree, 40 ps
at global route) left +66.6 ps at sign-off with 8.6% SLVT, so no margin was
changed. Setup repair after the tree removed 519 cells net and hold repair
added 629; the router's hold round added 339 more.

SRAM inputs
-----------

The wider macros move every channel, so the cts stage derives the SRAM clock
advance again from the built tree: the spine reaches the macros 86.3 ps
ahead of the register mean at the slow corner (48.3 ps at the fast one),
against 49 to 70 ps in A0. ``make parity-macro-timing`` times the 880 macro
inputs one corner a session::

  slow setup   177.3 ps gen_db[10].u_bank.u_macro/ce_in
  slow hold   172.2 ps gen_tw[0].u_bank.u_macro/wd_in[22]
  fast setup   625.6 ps gen_db[0].u_bank.u_macro/addr_in[6]
  fast hold    58.1 ps gen_tw[2].u_bank.u_macro/wd_in[1]

The parity bits reach the macros through two XOR gates a bank, and none of
them is among the worst inputs.

Clock branches
--------------

Insertion delay per branch of the routed tree at the slow corner (``make
parity-clock-report``), mean register arrival 274.4 ps::

  branch            sinks      min     mean      max   spread mean-all
  u_gate_lanes       2346    266.4    271.4    277.7     11.3     -3.1
  u_gate_xbar        3326    271.3    278.5    286.0     14.7      4.1
  u_gate_cordic      1257    263.4    266.5    273.8     10.3     -7.9
  sram_spine           20    180.8    188.1    193.8     13.0    -86.3
  root               2276    272.3    276.5    283.8     11.5      2.1

There are 1,190 hold buffers: 379 on the command queue's inputs, 369 on the
scan inputs, 133 on stream in and the rest spread, five of them in
``u_parity``.

Idle power
----------

``make own-checks-parity`` (idle and workload runs of the bench with
``+stepping=b1 +parity`` on the routed netlist and SPEF)::

  TT idle: standard cells 1.203 mW (sequential 0.234, combinational 0.045, clock 0.925, leakage 0.081)
  TT: idle is 9.7 % of the workload's standard-cell power
  SS idle: standard cells 1.525 mW (sequential 0.276, combinational 0.314, clock 0.936, leakage 0.602)
  SS: idle is 14.6 % of the workload's standard-cell power

The root clock tree carries most of the idle figure (0.76 mW at TT). The
parity logic adds one ungated register group at idle, ``u_evtq.parity_addr_q``
(15 registers, 0.016 mW). Leakage at SS is 0.60 mW of the 1.53 mW at idle, so
the SS figure is close to the limit, as for the grade and the compact
derivative. The specification judges idle power at TT.

Threshold voltage by unit
-------------------------

``scripts/vt_by_unit.py`` on the routed netlist, the largest units::

  unit                       cells     LVT     RVT    SLVT  SLVT %
  u_rxbar                    10775    1099    8522    1154    10.7
  u_cordic                    7593    1309    5193    1091    14.4
  u_wxbar                     6300     738    4632     930    14.8
  gen_lane[0]                 6251     747    5151     353     5.6
  timing and slew repair      5745     453    4578     714    12.4
  u_parity                      76       0      76       0     0.0
  total                      61751    9434   47010    5307     8.6

Worst paths
-----------

The three worst setup and hold paths of each mode and corner, from the
sign-off run (``scripts/timing_paths.py``). At the slow corner the worst
setup paths are lane 1's butterfly output into its multiplier and the
dispatcher's second issue register into writer 1's bank register; none runs
through the parity logic.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start (unit)
     - end (unit)
     - slack (ps)
   * - func SS setup
     - ``gen_lane[1].u_lane.u_bfly.out_data[17]`` (lane 1)
     - ``gen_lane[1].u_lane.u_cmac.real_by_real_q[29]`` (lane 1)
     - 66.6
   * - func SS setup
     - ``u_dispatch.issue2_cmd_q[3]`` (dispatcher)
     - ``u_wxbar.gen_writer[1].u_agen.bank[0]`` (write crossbar)
     - 67.6
   * - func SS setup
     - ``gen_lane[1].u_lane.u_bfly.out_data[17]`` (lane 1)
     - ``gen_lane[1].u_lane.u_cmac.real_by_imag_q[27]`` (lane 1)
     - 67.8
   * - func SS hold
     - ``u_cordic.prepared_z[14]`` (CORDIC)
     - ``u_cordic.prepared_z[9]`` (CORDIC)
     - 26.4
   * - func SS hold
     - ``u_cordic.x_stage[10][0]`` (CORDIC)
     - ``u_cordic.x_stage[10][1]`` (CORDIC)
     - 28.0
   * - func SS hold
     - ``u_addsub.high_imag2[3]`` (add/subtract)
     - ``u_addsub.low_imag2[11]`` (add/subtract)
     - 28.0
   * - func FF hold
     - ``u_cordic.x_stage[11][2]`` (CORDIC)
     - ``u_cordic.y_stage[11][4]`` (CORDIC)
     - 9.6
   * - func FF hold
     - ``u_cordic.z_stage[5][0]`` (CORDIC)
     - ``u_cordic.z_stage[5][9]`` (CORDIC)
     - 9.7
   * - func FF hold
     - ``u_cordic.x_stage[10][0]`` (CORDIC)
     - ``u_cordic.x_stage[10][1]`` (CORDIC)
     - 9.8
   * - shift SS setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.ready_q`` (stream in)
     - 5456.6
   * - shift SS setup
     - ``s_axis_tvalid`` (port)
     - ``u_sin.active_q`` (stream in)
     - 5474.9
   * - shift SS setup
     - ``s_axil_araddr[6]`` (port)
     - ``u_regs.ar_value_q[1]`` (registers)
     - 5493.5
   * - shift FF hold
     - ``s_axil_wstrb[3]`` (port)
     - ``u_regs.w_strb_q[3]`` (registers)
     - 8.3
   * - shift FF hold
     - ``s_axil_wdata[30]`` (port)
     - ``u_regs.w_data_q[30]`` (registers)
     - 8.7
   * - shift FF hold
     - ``u_cordic.x_stage[11][2]`` (CORDIC)
     - ``u_cordic.y_stage[11][4]`` (CORDIC)
     - 9.6

The AXI4-Lite inputs keep +608 ps at the slow corner: the worst endpoint of
the sign-off timing table whose worst path starts at an ``s_axil_`` input is
``u_regs.ar_value_q[16]``, from ``s_axil_araddr[6]``.

Floorplan check on the placed DEF
---------------------------------

The first CI run with the level (at ``0adc559``) failed its floorplan check
on the placed DEF of ``parity_b``, which is byte for byte the one of the
working build::

  FAIL chain 0: does not reach scan_out[0] from scan_in[0] (355 flops traced)
  FAIL chains: 303 scan flops are on no chain, such as ['gen_consumer[2].gen_link.chained_q$_SDFFE_PP0P_', ...]

The scan-shift simulation of the routed netlist had passed, and so had the
same check on the routed DEF. Placement repair had buffered chain 0 after
``gen_consumer[5].gen_link.chained_q`` with a ``CKINVDCx20``, a clock
inverter, and the check followed a chain only through cells named ``BUF``,
``INV`` or ``HB``. It now passes through ``CKINV`` cells as well, finds 16
chains of 658 to 659 flops on the placed DEF, and still fails on its bad
input.

Not checked
-----------

The SRAM timing and power rest on the typical-only macro model and are
estimates. The order of a ``PARITY_INJECT`` write against a bank write in one
cycle is left free by the interface and is not tested.
