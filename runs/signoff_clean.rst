Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone at commit ``ddac8a4``, with ``build/``
empty. It rebuilt the design from synthesis to GDS and the hand-off views in
about 4 minutes, ran the whole sign-off in 14 minutes, and then the project's
own checks, 19.5 minutes in all on 8 layout threads. The layout is the same as
``route_d``: every figure that the record check compares lay within its bound
of ``runs/signoff.csv``. The lock check reads N/A because the clone had no
locked limits beside it.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 41 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  bench        15 of 15 items passed, 77 s
  PASS  macros       7 of 7 items passed, 82 s
  PASS  crossings    2 of 2 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 174 s
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  parasitics   3 of 3 items passed, 229 s
  PASS  electrical   13 of 13 items passed, 230 s
  PASS  slack        36 of 36 items passed, 234 s
  PASS  corners      11 of 11 items passed, 238 s
  PASS  lvs          7 of 7 items passed, 308 s
  PASS  routing      6 of 6 items passed, 473 s
  PASS  gatesim      24 of 24 items passed, 531 s
  PASS  drc          3 of 3 items passed, 610 s
  PASS  mutants      2 of 2 items passed, 615 s
  PASS  exceptions   3 of 3 items passed, 684 s
  PASS  constrained  19 of 19 items passed, 685 s
  PASS  clocks       13 of 13 items passed, 685 s
  PASS  sdc          20 of 20 items passed, 685 s
  PASS  power        3 of 3 items passed, 729 s
  PASS  rtl          7 of 7 items passed, 740 s
  PASS  ir           2 of 2 items passed, 828 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS vdsp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  CHECK scan_shift PASS chains=16,flops=631-632,spread=0.2% chains=16,spread<=10%
  CHECK xprop PASS unknown=0 unknown=0
  CHECK slvt_share PASS 5.2% <=25%
  CHECK utilization PASS 57.8% 50-70%
  CHECK idle_power FAIL 18.0% <=15%
  CHECK lane_latency PASS 14cycles <=15cycles

Only the idle power check missed its limit, so ``make signoff`` ended with a
failure. The design is not signed off until that item is closed. The cause
and the next fix are in the record of the first own checks.
