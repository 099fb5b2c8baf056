# Vector DSP tile

`vdsp_tile` is one of the twelve vector DSP tiles of a 5G small-cell baseband
SoC, built in ASAP7 for 850 MHz. A command queue and a release-based
dispatcher issue 128-bit vector commands to two FFT lanes (serial radix-2/4
butterfly into a complex multiply-accumulate), an add/subtract unit, a
pipelined CORDIC and a code generator with correlator. Sixteen data banks and
four twiddle banks (twenty `fakeram7_256x32` macros) hold the vectors, samples
stream in and out on 64-bit AXI4-Stream, and registers sit on AXI4-Lite. The
block is hardened flat as one level. A 1 GHz grade of the tile has the B1
function and a layout of its own in the same outline and pins. A compact
derivative has the B1 function at 850 MHz in an outline 15% smaller, with
pins planned so that a row of tiles abuts on the stream edges. A parity
derivative has the B1 function with a parity bit on each half of every bank
word, in 256x34 macros, in the A0 outline and pins.

![floorplan as built: SRAMs by name, cells coloured by unit, spare groups and pins](doc/images/vdsp_tile_floorplan.png)

The picture is drawn from the routed layout by `make picture-floorplan`. The
routed wiring is in `doc/images/vdsp_tile_routed.png`, the B1 change
(rerouted nets, spares taken) in `doc/images/vdsp_tile_b1_change.png`, and
the 1 GHz grade's floorplan in `doc/images/vdsp_tile_1g_floorplan.png`
(`make picture-grade`).

![the compact derivative as built: 191.808 x 129.60 um, stream pins west and east at equal heights](doc/images/vdsp_tile_compact_floorplan.png)

The compact derivative's floorplan, drawn by `make picture-compact` from its
routed layout `compact_a`.

![the parity derivative as built: the A0 outline and pins, 256x34 macros with channels of 22.95 um](doc/images/vdsp_tile_parity_floorplan.png)

The parity derivative's floorplan, drawn by `make picture-parity` from its
routed layout `parity_b`.

## Targets and results

Two steppings, a faster grade, a compact derivative and a parity derivative are delivered. A0 is the routed layout
`route_h`; B1 is a metal-only respin of it that frees a command's source
banks at its last read and adds a sticky saturation flag in `ERROR` bit 15.
The 1 GHz grade (`grade_b`) has the B1 function, synthesized and laid out
anew at a 1.000 ns clock in the A0 outline and with the A0 pins. The compact
derivative (`compact_a`) has the B1 function at the base clock, laid out anew
in a die of 24,858 um2 with its own pin plan. The parity derivative
(`parity_b`) has the B1 function with parity bits in twenty `fakeram7_256x34`
macros, laid out anew at the base clock in the A0 outline and with the A0
pins. The figures come from `make signoff` with an empty build folder at
commit `52a63fb`, which rebuilt all five and ran the five sign-offs and the
own checks (`runs/release_1_3.rst`, `runs/route_h.rst`, `runs/b1.rst`,
`runs/grade_1g.rst`, `runs/compact.rst`, `runs/parity.rst`). Figures that
rest on the typical-only SRAM model are estimates. Where the limit of the
grade or of a derivative differs, the limit column gives it after the base
limit.

| target | limit | A0 | B1 | 1 GHz grade | compact derivative | parity derivative | source |
|---|---|---|---|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C) | 1,176 ps; 1,000 ps | setup +88.3 ps, hold +9.1 ps (fast) | the same | setup +93.1 ps, hold +9.9 ps (fast) | setup +53.5 ps, hold +9.3 ps (fast) | setup +66.6 ps, hold +9.6 ps (fast) | sign-off `slack` |
| AXI4-Lite inputs, slow corner | 2,353 ps; 2,000 ps, both with a 1,290 ps budget | setup +544 ps | setup +542 ps | setup +198 ps | setup +541 ps (`runs/compact.rst`) | setup +608 ps (`runs/parity.rst`) | sign-off `slack` |
| shift mode | 10 ns | setup +5.44 ns, hold +9.1 ps (fast) | the same | setup +5.46 ns, hold +9.9 ps (fast) | setup +5.49 ns, hold +9.3 ps (fast) | setup +5.46 ns, hold +8.3 ps (fast) | sign-off `slack` |
| 1,024-point FFT at two lanes | at most 2,660 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | bench `test=workload` |
| lane latency | at most 15 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | `make check-latency`, `b1-latency`, `grade-latency` |
| cells | about 50,000 (at most 100,000) | 51,477 synthesized, 58,640 placed | 51,467 synthesized (patched RTL), 58,640 placed | 54,395 synthesized, 61,564 placed | 51,412 synthesized, 60,080 placed | 53,531 synthesized, 61,771 placed (ceiling 106,000) | sign-off `size`, `placement` |
| outline | die at most 29,300 um2; the A0 outline and pins; at most 25,000 um2, width on the 1.728 um step | 208.44 x 140.40 um (29,265 um2), 58.1% | the same | the same outline, pins and pin order, 59.2% | 191.808 x 129.60 um (24,858 um2), 68.7%; its own pins by the pin plan | the A0 outline, pins and pin order, 60.9% | sign-off `goals`, `placement`, `frozen` |
| static IR drop | at most 3%, SRAMs at 3 mW; 3.53 mW for the grade | 1.08% worst rail | 1.08% worst rail | 1.25% worst rail | 1.67% worst rail | 1.10% worst rail | sign-off `ir` |
| SLVT share | at most 25% of cells | 6.3% | 6.3% | 14.8% | 6.1% | 8.6% | `make check-vt` |
| idle standard-cell power | at most 15% of workload | 8.3% at TT (12.8% at SS) | 8.3% at TT (12.8% at SS) | 9.1% at TT (14.8% at SS) | 10.2% at TT (14.8% at SS) | 9.7% at TT (14.6% at SS) | `make check-power` |
| spare cells | at least 2%, a group within 25 um | 2.58%, 22.4 um | 2.55% left, 22.4 um | 2.50%, 22.4 um | 2.65%, 21.8 um | 2.46%, 22.2 um | `scripts/check_spares.py` |
| scan | 16 chains within 10% | 632 to 633 flops, all shift | the same | the same | 633 to 634 flops, all shift | 658 to 659 flops, all shift | `make check-scan` |
| port registers | 5% of the period | 11.2 ps at SS | 11.4 ps at SS | 8.9 ps at SS | 10.9 ps at SS | 9.6 ps at SS | sign-off `clocks` |
| clock slew at the registers, TT | at most 60 ps | 34.8 ps | 45.1 ps (the six source-only gates of the change) | 27.2 ps | 29.2 ps | 27.1 ps | sign-off `clocks` |
| power (workload, TT) | | 119.2 mW, 108.1 mW of it SRAM (estimate) | the same | 140.4 mW, 126.7 mW of it SRAM (estimate) | 119.3 mW, 108.0 mW of it SRAM (estimate) | 120.4 mW, 108.1 mW of it SRAM (estimate) | sign-off `power` |
| coverage, mutants | 90%, 85% and 70% | 99.5% lines, 99.3% branches; 29 of 30, 18 of 20 | 99.5%, 99.3%; 29 of 30, 17 of 20 | 99.5%, 99.3%; 30 of 30, 17 of 20 | 99.5%, 99.3%; 29 of 30, 17 of 20 | 99.5%, 99.4%; 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
| B1 change | at most 30 spare gates each, no cell added, moved or removed | | 25 and 3 gates, 141,637 cells placed as in A0 |  | |  | `make b1-gates` |
| B1 layers | only V1 and above differ | | V1 to M7 differ, every layer through M1 equal, each new V1 cut on a pin of its net |  | |  | `make b1-layers`, `b1-via-landings` |
| equivalence | netlist equal to the RTL | equivalent | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to its patched RTL | `make equiv`, `b1-equiv`, `grade-equiv`, sign-off `equiv`, `rtl` |
| pin plan | the derivative's plan: groups, bit order, partners, 1.728 um die step | | | | pass |  | `make compact-pins` |
| abutted pair, skew of tile k+1 against tile k | 81 ps early to 38 ps late at least | | | | 177.7 ps early to 116.3 ps late |  | `make compact-pair` |
| parity checks | I and Q mismatches in data and twiddle banks reported by `ERROR[9]`, `PARITY_ADDR` and event bit 13 | | | | | 24 bench cases pass, the clear swept across a mismatch cycle by cycle | bench `+parity` |

A0 is signed off: its whole sign-off run gives SIGNOFF PASS and every own
check passes. **B1 is not signed off.** Its whole run passes every check but
one item of `frozen`, which lists 76 changes on M1 and names them by new V1
cuts. Every V1 cut that B1 adds has its M1 enclosure inside an M1 pin of a
cell on its own net (314 cuts on 78 nets, `make b1-via-landings`), and the
merged M1 of the B1 GDS equals A0's, so the item stays open in
`signoff/pending` as a fault of the sign-off command (`tool:`). The landing
check and the layer comparison `make b1-layers` stand in for it. Every own
check passes on B1.

The 1 GHz grade is signed off: its whole sign-off run gives SIGNOFF PASS at
the grade's locked limits, and every own check passes on it. It needed no
RTL change and no change to the SRAM clock advance (`runs/grade_1g.rst`).

The compact derivative is signed off: its whole sign-off run gives SIGNOFF
PASS at its locked limits, with the die goal of 25,000 um2 met by its first
layout, and every own check passes on it, the pin plan and the abutted pair
among them (`runs/compact.rst`). Two abutted tiles meet setup and hold with
the east tile's clock from 177.7 ps early to 116.3 ps late against the west
tile's, which holds the 81 ps early to 38 ps late that the SoC is given.

The parity derivative is signed off: its whole sign-off run gives SIGNOFF
PASS at its locked limits, with its first routed layout meeting timing in the
narrower channels, and every own check passes on it, the SRAM input timing
among them (`runs/parity.rst`). Its idle power at the slow corner is 14.6%,
close to the 15% that the specification judges at TT, where it is 9.7%.

## Release 1.3

Release 1.3 is built from commit `52a63fb` (`runs/release_1_3.rst`). One
`make signoff` on a clean checkout rebuilt A0, B1, the 1 GHz grade and the
compact and parity derivatives to GDS and views, ran the five sign-offs and
every own check, and found the A0, B1, grade and compact DEFs equal to those
of releases 1.0 to 1.2 byte for byte and the parity DEF equal to its record
(204 minutes, exit 0). It adds the parity derivative's RTL patch, database,
GDS and views (`build/vdsp_tile_parity/`), its bench cases, its run record,
its section in `doc/integration.rst`, and its place in the specification,
the interface and the review table. An earlier build of commit `0adc559`
gave the same verdicts and DEFs; the commits after it add documents, the
parity DEF to `make release-digests`, and a fix of the floorplan check's
chain tracer that CI needed.

| item | state |
|---|---|
| A0 sign-off | SIGNOFF PASS; every own check passes |
| B1 sign-off | SIGNOFF OPEN: every check passes but `frozen`, item `layer/M1` (`tool:`, retried with signoff 1.6d); every own check passes |
| 1 GHz grade sign-off | SIGNOFF PASS; every own check passes |
| compact derivative sign-off | SIGNOFF PASS; every own check passes, the pin plan and the abutted pair among them |
| parity derivative sign-off | SIGNOFF PASS, also with `--release`; every own check passes, the SRAM input timing among them |
| released DEFs | A0, B1, grade and compact equal to releases 1.0 to 1.2 (`make release-digests`, which now also holds the parity derivative's DEF) |
| surviving mutants | 3 on A0, on the grade and on the parity derivative, 4 on B1 and on the compact derivative, above the bars, each with its reason in `doc/checks.rst`; the clock gate's test-enable mutant survives in some runs and is set aside in others, so the general figure is 29 or 30 of 30 from run to run |
| SRAM timing and power | estimates from the typical-only macro model |

## Release 1.2

Release 1.2 is built from commit `c7fa28a` (`runs/release_1_2.rst`). One
`make signoff` on a clean checkout rebuilt A0, B1, the 1 GHz grade and the
compact derivative to GDS and views, ran the four sign-offs and every own
check, and found the A0, B1 and grade DEFs equal to those of releases 1.0
and 1.1 byte for byte. It adds the derivative's database, GDS and views
(`build/vdsp_tile_compact/`), its run record, its pin plan and abutment
range in `doc/integration.rst`, and its place in the specification and the
review table.

| item | state |
|---|---|
| A0 sign-off | SIGNOFF PASS; every own check passes |
| B1 sign-off | SIGNOFF OPEN: every check passes but `frozen`, item `layer/M1` (`tool:`, retried with signoff 1.6d); every own check passes |
| 1 GHz grade sign-off | SIGNOFF PASS; every own check passes |
| compact derivative sign-off | SIGNOFF PASS, also with `--release`; every own check passes, the pin plan and the abutted pair among them |
| A0, B1 and grade DEFs | equal to releases 1.0 and 1.1 (`make release-digests`, which now also holds the derivative's DEF) |
| surviving mutants | 3 on A0, on B1 and on the derivative, 4 on the grade, above the bars, each with its reason in `doc/checks.rst` |
| SRAM timing and power | estimates from the typical-only macro model |

## Release 1.1

Release 1.1 is built from commit `71cbf1b` (`runs/release_1_1.rst`). One
`make signoff` on a clean checkout rebuilt A0, B1 and the 1 GHz grade to GDS
and views, ran the three sign-offs and every own check, and found the A0 and
B1 DEFs equal to those of release 1.0 byte for byte. It adds the grade's
database, GDS and views (`build/vdsp_tile_1g/`), its run records, and the
boundary differences in `doc/integration.rst`.

| item | state |
|---|---|
| A0 sign-off | SIGNOFF PASS; every own check passes |
| B1 sign-off | SIGNOFF OPEN: every check passes but `frozen`, item `layer/M1` (`tool:`); every own check passes |
| 1 GHz grade sign-off | SIGNOFF PASS, also with `--release`; every own check passes |
| A0 and B1 DEFs | equal to release 1.0 (`make release-digests`) |
| surviving mutants | 3 on A0 and on B1, 4 on the grade, above the bars, each with its reason in `doc/checks.rst` |
| SRAM timing and power | estimates from the typical-only macro model |

## Release 1.0

Release 1.0 is built from commit `bd74e93` (`runs/release_1_0.rst`); the
commits after it change only documents, and add the picture of the B1 change
with its script. It delivers the A0 database and GDS with
their timing, idle-power and spare-cell reports (`runs/route_h.rst`), and
the B1 patch (`eco/b1_rtl.patch`), scripts (`flow/eco_b1*.tcl`,
`flow/eco_splice.py`), GDS and layer comparison (`runs/b1.rst`). `make views`
writes the hand-off views of both steppings, and `doc/integration.rst` tells
chip integration how to use them.

| item | state |
|---|---|
| A0 sign-off | SIGNOFF PASS, also with `--release`; every own check passes |
| B1 sign-off | SIGNOFF OPEN: every check passes but `frozen`, item `layer/M1` (`tool:`), which `--release` fails; every own check passes |
| surviving mutants | 3 on A0 and on B1, above the bars, each with its reason in `doc/checks.rst` |
| SRAM timing and power | estimates from the typical-only macro model |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model, the bank-map sweep and the Murphi models of the dispatcher |
| `tests/` | vectors and bad inputs written by the project (`tests/cases/`), simulation models of the macro and clock gate (`tests/models/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC by mode (`func`, `shift`), and the `func` of the 1 GHz grade and of the compact derivative; the parity derivative uses the base SDC |
| `flow/` | one layout script per stage, OpenROAD commands and variables, with the settings that a grade may change (`flow/grade.tcl`, `flow/grade_1g.tcl`, `flow/grade_compact.tcl`, `flow/grade_parity.tcl`), and the compact derivative's pin plan (`flow/pin_plan.tcl`) |
| `scripts/` | the project's own checks and small utilities |
| `eco/` | the B1 RTL patch, the parity derivative's RTL patch (applied after it), and the mapping of the B1 change onto the spare cells of the routed A0 netlist |
| `signoff/` | sign-off configurations of A0, B1, the 1 GHz grade and the compact and parity derivatives, locked limits and bump sites |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, microarchitecture, arithmetic, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools are those listed in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off and is needed for the tests. `build/` holds every result and is not
committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the flow from synthesis through placement (it fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan and spare-cell
checks with their bad inputs, the bench runs of the second design review
(`make review`), and the B1 benches (`make b1-bench b1-a0-bench
b1-fault-bench`). For B1 and the 1 GHz grade it runs the sign-off checks
`lock`, `design` and `bench`, and for the grade also the flow through
placement beside A0's, the equivalence of its placed netlist with the
patched RTL, its early run and its floorplan and spare checks. For the
compact derivative it runs the same, and its pin-plan check; the floorplan
and pin-plan checks of the derivative must fail on A0's placement. For the
parity derivative it runs the same as for the grade, with the bench's parity
cases (`+parity`), and its floorplan check must fail on A0's placement. The four placements run side by side on four layout
threads each, and so do the four equivalence checks and the four early runs.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds A0, B1, the 1 GHz grade and the compact and parity derivatives to GDS and the hand-off views, runs the whole sign-off and the own checks of each, and compares the A0 and B1 DEFs with release 1.0, the grade's with release 1.1, the compact derivative's with release 1.2 and the parity derivative's with release 1.3 (`make release-digests`); outside CI |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of A0 under `build/vdsp_tile/views/`, of B1 under `build/vdsp_tile/b1/views/`, of the grade under `build/vdsp_tile_1g/views/`, of the compact derivative under `build/vdsp_tile_compact/views/` and of the parity derivative under `build/vdsp_tile_parity/views/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make clock-report` | insertion delay and spread of each clock branch at the slow and fast corners, and the hold buffers by the endpoints they serve |
| `make picture-floorplan`, `make picture-routed` | the pictures in `doc/images/` from the routed layout |
| `make b1-bench` | the B1 RTL patch (`eco/b1_rtl.patch`) applied to a copy, with the twelve bench runs and the dispatcher unit bench under the B1 rule |
| `make b1-a0-bench`, `make b1-fault-bench` | the same benches on the A0 RTL and on two faulty B1 copies, where they must fail |
| `make b1-layout b1-equiv` | the B1 change on the routed A0 database (`A0_BUILD`, default the build folder): the spares rewired, the touched nets rerouted with every other wire held, the B1 database, netlist, SPEF and GDS in `b1/`, the changed paths timed, and the routed netlist proved equal to the patched RTL |
| `make own-checks-b1`, `make b1-compare-bad` | the own checks on B1 with the layer, V1 landing, gate and spare comparison against A0, and the comparison on its bad inputs |
| `make grade-place grade-early grade-equiv grade-check` | the 1 GHz grade through placement in `build/vdsp_tile_1g` (`GRADE_BUILD`), with the A0 floorplan as outline, its early run, the equivalence of its placed netlist with the patched RTL, and its floorplan and spare checks |
| `make grade-signoff`, `make own-checks-grade` | the grade to GDS and views with its whole sign-off, and the own checks at the grade's clock |
| `make compact-place compact-early compact-equiv compact-check` | the compact derivative through placement in `build/vdsp_tile_compact` (`COMPACT_BUILD`), its early run, the equivalence of its placed netlist with the patched RTL, and its floorplan, pin-plan and spare checks |
| `make compact-signoff`, `make own-checks-compact` | the derivative to GDS and views with its whole sign-off, and its own checks, the abutted pair among them |
| `make compact-pair`, `make compact-pair-bad` | two derivative tiles abutted and timed flat from the views: the range of clock skew in which the joined paths meet setup and hold, and the pair timed 1 ps beyond each end, where it must fail |
| `make compact-check-bad` | the derivative's floorplan and pin-plan checks on A0's placement, where they must fail |
| `make parity-place parity-early parity-equiv parity-check` | the parity derivative through placement in `build/vdsp_tile_parity` (`PARITY_BUILD`), with the A0 floorplan as outline, its early run, the equivalence of its placed netlist with its patched RTL, and its floorplan and spare checks |
| `make parity-signoff`, `make own-checks-parity` | the parity derivative to GDS and views with its whole sign-off, and its own checks, the SRAM input timing among them |
| `make picture-parity` | the parity derivative's floorplan picture from its routed layout |
| `make macro-timing` | the worst setup and hold at the SRAM inputs at the slow and fast corners, for the layout in `BUILD_DIR` |
| `make review` | bench runs of the cases DR-13 to DR-16 of `doc/design_review.rst`, each also on a copy of the RTL with the fault of its case, where it must fail |
| `make model` | the Murphi models of the dispatcher (needs the `rumur` package) |
| `python3 -m model.banks`, `python3 -m model.fft` | the bank-conflict sweep and the FFT checks against numpy; `python3 -m model.banks --any-stride` lists the bank clashes of strides that the command format does not offer, and exits with 1 |

## Status

The RTL is frozen at commit `7788fbc` ("Hold the command queue's head and
next words while their slots are empty"). A later RTL change needs a reason
from a report, a review or a failing test, named in its commit, and a B1
change goes into `eco/b1_rtl.patch`. The 1 GHz grade is built from that
patch unchanged. Its constraints are `constraints/vdsp_tile_1g.func.sdc`,
and its layout settings `flow/grade_1g.tcl`. The compact derivative is built from
the same patch unchanged, with `constraints/vdsp_tile_compact.func.sdc` and
`flow/grade_compact.tcl`. The parity derivative is built from that patch
followed by `eco/parity_rtl.patch`, with the base constraints and
`flow/grade_parity.tcl`. The frozen floorplan has a die of
208.44 x 140.40 um (29,265 um2) and a core of 204.12 x 136.08 um
(27,777 um2).

Open items:

- the B1 sign-off's `frozen` item `layer/M1`, a fault of the sign-off
  command (`signoff/pending`), for which `make b1-layers` and
  `make b1-via-landings` stand in;
- three mutants survive on each stepping and on the compact derivative,
  four on the grade and two on the parity derivative, above the bars, and
  `doc/checks.rst` gives the reason for each;
- the SRAM timing rests on the typical-only macro model with a derate;
- the grade's idle power is 14.8% of its workload's at the slow corner,
  close to the 15% that the specification sets at the typical corner (9.1%
  there), because SLVT cells (14.8% of cells) raise its leakage;
- the compact derivative's idle power is also 14.8% at the slow corner
  (10.2% at the typical one), and the parity derivative's 14.6% (9.7% at the
  typical one), where leakage and the ungated root of the tree take most of
  it;
- the 81 ps early end of the abutment range rests on the derivative's own
  ready path (177.7 ps of hold at the fast corner), not on the limits: by
  the budgets alone, `s_axis_tready`, which runs from the east tile into the
  west one, meets hold only up to 38 ps with the east tile early. A new
  layout of the derivative must be timed as a pair again (`make
  compact-pair`, part of `make signoff`).
