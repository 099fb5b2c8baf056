Release 1.4 from a clean checkout (``release_1_4``)
===================================================

``make signoff`` ran on a fresh clone at commit ``8ff9315``, with ``build/``
empty and the default 8 layout threads. It rebuilt A0 from synthesis to GDS
and its views with the pins of release 1.0, B1 on the routed A0 database, the
1 GHz grade and the compact derivative from the B1 RTL, and the parity
derivative from the B1 RTL with ``eco/parity_rtl.patch`` in the A0 outline,
each to GDS with its views. It then ran the whole sign-off and the own checks
of each, and compared the five DEFs with ``runs/release_1_4.sha256``, which
holds those of the runs ``route_j``, ``b1_j``, ``grade_d``, ``compact_b`` and
``parity_d`` (``runs/link_mend.rst``). It ended with exit 0 after 119 minutes, with nothing else running on the machine. The commits after it
change only documents.

Each ``record`` check compared the figures that those runs recorded, and
every one matched (15 of 15 items on each level).

A0
--

::

  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=633-634,spread=0.2% chains=16,spread<=10%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK slvt_share PASS 9.6% <=25%
  CHECK utilization PASS 57.7% 50-70%
  CHECK idle_power PASS 8.9% <=15%
  CHECK lane_latency PASS 14cycles <=15cycles

B1
--

::

  OPEN  frozen       5 of 6 items passed
          fail layer/M1: 58 changes: _2520_ (VIA12 new at 23.301 117.225), ...
  SIGNOFF OPEN vdsp_tile-b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
  gates: PASS 16 spare cells used (16 counted over 2 changes), each change within 30, no cell added, removed or retyped, placements equal
  layers: PASS every layer through M1 and every cell instance match, 12 layers of V1 and above differ
  CHECK via_landings PASS nets=57,cuts=361,inside=361,outside=0 outside=0

The open item is the one of every release since 1.0, now on 58 nets. It
stays in ``signoff/pending`` with a reason that starts with ``tool:``, and the
layer comparison and the V1 landing check stand in for it.

1 GHz grade
-----------

::

  SIGNOFF PASS vdsp_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK slvt_share PASS 7.8% <=25%
  CHECK utilization PASS 58.8% 50-70%
  CHECK idle_power PASS 10.3% <=15%
  spare check: pass

Compact derivative
------------------

::

  SIGNOFF PASS vdsp_tile_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK utilization PASS 69.1% 60-75%
  CHECK idle_power PASS 13.1% <=15%
  pin plan: pass
  range: tile 1 from 176.7 ps early (fast hold of the ready path into tile 0) to 119.9 ps late (fast hold into tile 1)
  abutted pair: pass

Parity derivative
-----------------

::

  PASS  frozen       4 of 4 items passed, 244 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=659-660,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 6.4% <=25%
  CHECK utilization PASS 60.8% 50-70%
  CHECK idle_power PASS 9.2% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  floorplan check: pass
  slow setup   178.2 ps gen_db[12].u_bank.u_macro/wd_in[19]
  fast hold    56.3 ps gen_tw[2].u_bank.u_macro/wd_in[15]

Mutants
-------

A0, B1, the grade and the compact derivative caught 30 of the 30 general
mutants and 17 of the 20 control mutants, one of each proved equivalent. The
three control survivors are the same on every level: the code generator's
link spare register, the CORDIC writer's active flag for a twiddle
destination, and the reset of ``sum_valid_q`` in lane 1's multiplier.
The parity derivative caught 30 of 30 general mutants, one set aside by the
command's rule (the stream-in clock gate's test enable, which changes only
scan mode and survived in ``parity_d``), and 17 of 20 control mutants with
the same three survivors.

Digests
-------

::

  vdsp_tile/7_route.def: OK
  vdsp_tile/b1/8_b1.def: OK
  vdsp_tile_1g/7_route.def: OK
  vdsp_tile_compact/7_route.def: OK
  vdsp_tile_parity/7_route.def: OK
