Release 1.3 from a clean checkout (``release_1_3``)
===================================================

``make signoff`` ran on a fresh clone at commit ``52a63fb``, with ``build/``
empty and the default 8 layout threads. It rebuilt A0 from synthesis to GDS
and its views, B1 on the routed A0 database, the 1 GHz grade and the compact
derivative from the B1 RTL, and the parity derivative from the B1 RTL with
``eco/parity_rtl.patch`` in the A0 outline, each to GDS with its views. It
then ran the whole sign-off and the own checks of each, and compared the A0,
B1, grade, compact and parity DEFs with those of releases 1.0 to 1.3. It
ended with exit 0 after 204 minutes, with nothing else running on the machine
but the release run of the parity derivative below in its last minutes.

An earlier build of commit ``0adc559`` ended with exit 0 after 162 minutes,
with the same verdicts and the same five DEFs; the parity derivative's digest
went into ``runs/release_1_3.sha256`` from it. The commits after it add
documents, that digest and a fix of the floorplan check's chain tracer, which
the first CI run of ``0adc559`` failed on (a clock inverter in scan chain 0).

The five DEFs are equal byte for byte to the release records, so the records
of ``route_h``, ``b1``, ``grade_1g``, ``compact`` and ``parity`` stand for this
build::

  7_route.def: OK
  b1/8_b1.def: OK
  7_route.def: OK
  7_route.def: OK
  7_route.def: OK
  3b44d564f05f61d2e2003a80f78fd56b5932d2794f3639282e0c47eaf68de9a7  vdsp_tile/7_route.def
  da271e01363d87d43f70847b35d3a911879f50ddcb30adf2b556c3bcfa300968  vdsp_tile/b1/8_b1.def
  71236941c3a388c1dd42d9398193e17b7a2627426a66214bd1abfcca771169fb  vdsp_tile_1g/7_route.def
  aebb03133a0f8bf4fd753fcc11fd0701db1c756dda3b936b742827568230eaac  vdsp_tile_compact/7_route.def
  dfe1955a17986f624f0c119841fbd0a41f46162f8da83376f339f83efa25ced4  vdsp_tile_parity/7_route.def

On the build of ``0adc559``, ``make release-digests`` was also run with the
compact derivative's DEF in place of the parity derivative's, and it failed.

A0
--

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK slvt_share PASS 6.3% <=25%
  CHECK utilization PASS 57.6% 50-70%
  CHECK idle_power PASS 8.3% <=15%
  CHECK lane_latency PASS 14cycles <=15cycles

B1
--

::

  OPEN  frozen       5 of 6 items passed, 550 s
          fail layer/M1: 76 changes: _1658_ (VIA12 new at 54.297 85.167), ... [open: tool: ...]
  SIGNOFF OPEN vdsp_tile-b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK idle_power PASS 8.3% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  gates: PASS 28 spare cells used (28 counted over 2 changes), each change within 30, no cell added, removed or retyped, placements equal
  layers: PASS every layer through M1 and every cell instance match, 12 layers of V1 and above differ
  CHECK via_landings PASS nets=78,cuts=314,inside=314,outside=0 outside=0

The open item is the one of release 1.0, with the same 76 items under signoff
1.6d. It stays in ``signoff/pending`` with a reason that starts with
``tool:``, and the layer comparison and the V1 landing check stand in for it
(``runs/b1.rst``).

1 GHz grade
-----------

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK slvt_share PASS 14.8% <=25%
  CHECK idle_power PASS 9.1% <=15%
  spare check: pass

Compact derivative
------------------

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK utilization PASS 68.7% 60-75%
  CHECK idle_power PASS 10.2% <=15%
  pin plan: pass
  range: tile 1 from 177.7 ps early (fast hold of the ready path into tile 0) to 116.3 ps late (fast hold into tile 1)
  abutted pair: pass

Every other own check of the grade and the compact derivative passed as in
release 1.2.

Parity derivative
-----------------

::

  PASS  frozen       4 of 4 items passed, 488 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=658-659,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 8.6% <=25%
  CHECK utilization PASS 60.9% 50-70%
  CHECK idle_power PASS 9.7% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  floorplan check: pass
  PASS  mutants      2 of 2 items passed, 983 s
          note: survivor 18 (all): ...vdsp_clkgate.sv:8: u_gate_addsub.test_enable inverted at pin SE of u_gate_sin.u_icg
          note: control: set aside by rule, without proof, and redrawn: 95. ...
          note: survivor 91 (control): ...vdsp_tile.sv:397: '!load && accept' inverted ...
          note: survivor 106 (control): ...vdsp_cmac.sv:96: gen_lane[0].u_lane.u_bfly.rst_n stuck at 1 ...
  slow setup   177.3 ps gen_db[10].u_bank.u_macro/ce_in
  fast hold    58.1 ps gen_tw[2].u_bank.u_macro/wd_in[1]

The derivative's ``record`` check compared the figures that ``parity_b``
recorded, and every one matched. Its mutant check caught 29 of the 30
general mutants and 18 of the 20 control mutants (``parity_b``: 30 of 30).
The clock gate's test-enable mutant survived here and was set aside in
``parity_b``; whether the command sets it aside depends on whether its
analysis finishes, and on this build it also survived on A0, B1 and the
compact derivative and was set aside on the grade (``doc/checks.rst``).

``signoff run --release`` then ran on the same build folder for the parity
derivative, with its own output folder, and the derivative passes the
release bars (32 minutes, exit 0)::

  PASS  frozen       4 of 4 items passed, 680 s
  PASS  mutants      2 of 2 items passed, 965 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults

It did not run again for A0, B1, the grade and the compact derivative, whose
DEFs equal those of releases 1.0 to 1.2, where A0, the grade and the compact
derivative passed the release bars and B1 failed them on its open item
alone.

Not run
-------

The project's checks on bad inputs did not run on this build. ``make
own-checks-bad`` and ``make b1-compare-bad`` ran on the working builds of the
same A0 and B1 DEFs in earlier sessions, and ``make compact-pair-bad`` on the
working build of the same compact DEF, where every bad input failed its
check. ``make compact-check-bad`` and ``make parity-check-bad`` run in every
CI run, on CI's A0 placement.
