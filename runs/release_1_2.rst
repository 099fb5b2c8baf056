Release 1.2 from a clean checkout (``release_1_2``)
===================================================

``make signoff`` ran on a fresh clone at commit ``c7fa28a``, with ``build/``
empty and the default 8 layout threads. It rebuilt A0 from synthesis to GDS
and its views, B1 on the routed A0 database, the 1 GHz grade from the patched
RTL to GDS in the A0 outline, and the compact derivative from the patched RTL
to GDS in its own outline, with the views of each. It then ran the whole
sign-off and the own checks of each, and compared the A0, B1 and grade DEFs
with those of releases 1.0 and 1.1. It ended with exit 0 after 114 minutes.

The A0, B1 and grade DEFs equal those of releases 1.0 and 1.1, and the
derivative's DEF equals that of the working build ``compact_a``, so the
records of ``route_h``, ``b1``, ``grade_1g`` and ``compact`` stand for this
build::

  7_route.def: OK
  b1/8_b1.def: OK
  7_route.def: OK
  3b44d564f05f61d2e2003a80f78fd56b5932d2794f3639282e0c47eaf68de9a7  vdsp_tile/7_route.def
  da271e01363d87d43f70847b35d3a911879f50ddcb30adf2b556c3bcfa300968  vdsp_tile/b1/8_b1.def
  71236941c3a388c1dd42d9398193e17b7a2627426a66214bd1abfcca771169fb  vdsp_tile_1g/7_route.def
  aebb03133a0f8bf4fd753fcc11fd0701db1c756dda3b936b742827568230eaac  vdsp_tile_compact/7_route.def

The derivative's digest went into ``runs/release_1_2.sha256`` after this run,
from this build, and ``make release-digests`` now compares it too; on this
build the comparison passes, and with the grade's DEF in the derivative's
place it fails.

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

  OPEN  frozen       5 of 6 items passed, 341 s
          fail layer/M1: 76 changes: _1658_ (VIA12 new at 54.297 85.167), ... [open: tool: ...]
  SIGNOFF OPEN vdsp_tile-b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 6.3% <=25%
  CHECK utilization PASS 57.6% 50-70%
  CHECK idle_power PASS 8.3% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spare check: pass
  gates: PASS 28 spare cells used (28 counted over 2 changes), each change within 30, no cell added, removed or retyped, placements equal
  layers: PASS every layer through M1 and every cell instance match, 12 layers of V1 and above differ
  CHECK via_landings PASS nets=78,cuts=314,inside=314,outside=0 outside=0

The open item is the one of release 1.0, retried with signoff 1.6d in this
run with the same 76 items. It stays in ``signoff/pending`` with a reason
that starts with ``tool:``, and the layer comparison and the V1 landing check
stand in for it (``runs/b1.rst``).

1 GHz grade
-----------

::

  PASS  frozen       4 of 4 items passed, 476 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 14.8% <=25%
  CHECK utilization PASS 58.8% 50-70%
  CHECK idle_power PASS 9.1% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spares: 22 groups, 232.2 um2 of 9306.2 um2 of cells (2.50 %)
  spare check: pass

Compact derivative
------------------

::

  PASS  frozen       1 of 1 items passed, 349 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=633-634,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 6.1% <=25%
  CHECK utilization PASS 68.7% 60-75%
  CHECK idle_power PASS 10.2% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spares: 20 groups, 241.2 um2 of 9113.7 um2 of cells (2.65 %)
  spare check: pass
  floorplan check: pass
  pin plan: pass
  range: tile 1 from 177.7 ps early (fast hold of the ready path into tile 0) to 116.3 ps late (fast hold into tile 1)
  abutted pair: pass
  slow setup   193.3 ps gen_db[0].u_bank.u_macro/ce_in
  fast hold    51.9 ps gen_tw[2].u_bank.u_macro/addr_in[6]

The derivative's ``record`` check compared the figures that ``compact_a``
recorded, and every one matched.

``signoff run --release`` then ran on the same build folder for the
derivative, with its own output folder, and the derivative passes the release
bars::

  SIGNOFF PASS vdsp_tile_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

It did not run again for A0, B1 and the grade, whose DEFs equal those of
releases 1.0 and 1.1, where A0 and the grade passed the release bars and B1
failed them on its open item alone.

Not run
-------

The project's checks on bad inputs did not run on this build. ``make
own-checks-bad`` and ``make b1-compare-bad`` ran on the working builds of the
same A0 and B1 DEFs in earlier sessions, and ``make compact-pair-bad`` on the
working build of the same derivative DEF, where every bad input failed its
check. ``make compact-check-bad`` runs in every CI run, on CI's A0
placement.
