Release 1.0 from a clean checkout (``release_1_0``)
===================================================

``make signoff`` ran on a fresh clone at commit ``bd74e93``, with ``build/``
empty and the default 8 layout threads. It rebuilt A0 from synthesis to GDS
and its views, built B1 on the routed A0 database with its views, ran the
whole sign-off of each stepping and then the own checks of each, and ended
with exit 0 after 68 minutes. The A0 DEF and the B1 DEF equal those of the
working builds ``route_h`` and ``b1`` byte for byte, so the run records of
those layouts stand for this build.

A0
--

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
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

  FAIL  frozen       5 of 6 items passed
          fail layer/M1: 76 changes: _1658_ (VIA12 new at 54.297 85.167), ... [open: tool: ...]
  SIGNOFF OPEN vdsp_tile-b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=632-633,spread=0.2% chains=16,spread<=10%
  CHECK slvt_share PASS 6.3% <=25%
  CHECK utilization PASS 57.6% 50-70%
  CHECK idle_power PASS 8.3% <=15%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK lane_latency PASS 14cycles <=15cycles
  spares unused: 22 groups, 229.3 um2 of 8984.5 um2 of cells (2.55 %)
  spare check: pass
  gates: PASS 28 spare cells used (28 counted over 2 changes), each change within 30, no cell added, removed or retyped, placements equal
  layers: PASS every layer through M1 and every cell instance match, 12 layers of V1 and above differ

The open item is the frozen check's M1 item, which lists new V1 cuts as M1
changes. The M1 enclosure of every V1 cut that B1 adds lies inside an M1 pin
of its own net (314 cuts on 78 nets, ``make b1-via-landings``), and the
merged M1 equals A0's (``runs/b1.rst``). The item is listed in
``signoff/pending`` with a reason that starts with ``tool:``, and the layer
comparison and the landing check stand in for it.

Release bars
------------

``signoff run --release`` then ran on the same build folder for each
stepping, each with its own output folder. A0 passes the release bars, and
B1 fails them only on the item that stays open, since a release allows no
open item::

  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  frozen       5 of 6 items passed, 476 s
          fail layer/M1: 76 changes: _1658_ (VIA12 new at 54.297 85.167), ... [open: tool: ...]
  SIGNOFF FAIL vdsp_tile-b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

A0 is signed off at release 1.0. B1 is delivered with its layout, views and
checks, but is not signed off while that item stays open.

Not run
-------

``make own-checks-bad``, ``make b1-compare-bad`` and ``make b1-via-landings``
did not run on this build. They ran on the working builds of the same DEFs
(``route_h`` and ``b1``), where the landing check passed and every bad input
failed its check.

Digests
-------

The A0 and B1 DEFs of this build have the SHA-256 digests below, taken by
``sha256sum`` in its build folder. A clean ``make signoff`` of commit
``2e61c0c``, release 1.0 with later document changes, gave the same digests,
and so did a rebuild of A0 and B1 in an empty folder after the stage settings
moved into ``flow/grade.tcl`` (commit ``2f9f6b3``). They are recorded in
``runs/release_1_0.sha256``, and ``make release-digests`` compares a build
folder with them::

  3b44d564f05f61d2e2003a80f78fd56b5932d2794f3639282e0c47eaf68de9a7  7_route.def
  da271e01363d87d43f70847b35d3a911879f50ddcb30adf2b556c3bcfa300968  b1/8_b1.def

On an older A0 build folder with no B1 in it, the comparison fails::

  7_route.def: FAILED
  b1/8_b1.def: FAILED open or read
  sha256sum: WARNING: 1 listed file could not be read
  sha256sum: WARNING: 1 computed checksum did NOT match
