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

The picture is drawn from A0's routed layout `route_j` by `make picture-floorplan`. The
routed wiring is in `doc/images/vdsp_tile_routed.png`, the B1 change
(rerouted nets, spares taken) in `doc/images/vdsp_tile_b1_change.png`, and
the 1 GHz grade's floorplan in `doc/images/vdsp_tile_1g_floorplan.png`
(`make picture-grade`).

![the compact derivative as built: 191.808 x 129.60 um, stream pins west and east at equal heights](doc/images/vdsp_tile_compact_floorplan.png)

The compact derivative's floorplan, drawn by `make picture-compact` from its
routed layout `compact_b`.

![the parity derivative as built: the A0 outline and pins, 256x34 macros with channels of 22.95 um](doc/images/vdsp_tile_parity_floorplan.png)

The parity derivative's floorplan, drawn by `make picture-parity` from its
routed layout `parity_d`.

## Targets and results

Two steppings, a faster grade, a compact derivative and a parity derivative are delivered. A0 is the routed layout
`route_j`; B1 is a metal-only respin of it that frees a command's source
banks at its last read and adds a sticky saturation flag in `ERROR` bit 15.
The 1 GHz grade (`grade_d`) has the B1 function, synthesized and laid out
anew at a 1.000 ns clock in the A0 outline and with the A0 pins. The compact
derivative (`compact_b`) has the B1 function at the base clock, laid out anew
in a die of 24,858 um2 with its own pin plan. The parity derivative
(`parity_d`) has the B1 function with parity bits in twenty `fakeram7_256x34`
macros, laid out anew at the base clock in the A0 outline and with the A0
pins. The figures come from the whole sign-off runs and the own checks of
these five layouts, built from the RTL of commit `e0cc96e`
(`runs/link_mend.rst`), which `make signoff` rebuilt with equal DEFs
(`runs/release_1_4.rst`). Figures that rest on the typical-only SRAM model
are estimates. Where the limit of the grade or of a derivative differs, the
limit column gives it after the base limit.

| target | limit | A0 | B1 | 1 GHz grade | compact derivative | parity derivative | source |
|---|---|---|---|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C) | 1,176 ps; 1,000 ps | setup +81.1 ps, hold +9.3 ps (fast) | the same | setup +57.5 ps, hold +7.6 ps (fast) | setup +74.7 ps, hold +8.9 ps (fast) | setup +60.9 ps, hold +9.2 ps (fast) | sign-off `slack` |
| AXI4-Lite inputs, slow corner | 2,353 ps; 2,000 ps, both with a 1,290 ps budget | setup +552 ps | setup +552 ps | setup +229 ps | setup +633 ps | setup +572 ps | sign-off timing table, worst path from an `s_axil_` input |
| shift mode | 10 ns | setup +5.44 ns, hold +9.3 ps (fast) | the same | setup +5.49 ns, hold +7.6 ps (fast) | setup +5.51 ns, hold +8.9 ps (fast) | setup +5.46 ns, hold +9.2 ps (fast) | sign-off `slack` |
| 1,024-point FFT at two lanes | at most 2,660 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | 2,646 cycles | bench `test=workload` |
| lane latency | at most 15 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | `make check-latency`, `b1-latency`, `grade-latency` |
| cells | about 50,000 (at most 100,000) | 51,354 synthesized, 58,826 placed | 51,856 synthesized (patched RTL), 58,826 placed | 54,451 synthesized, 62,040 placed | 52,339 synthesized, 60,600 placed | 53,545 synthesized, 61,567 placed (ceiling 106,000) | sign-off `size`, `placement` |
| outline | die at most 29,300 um2; the A0 outline and pins; at most 25,000 um2, width on the 1.728 um step | 208.44 x 140.40 um (29,265 um2), 57.7%; the pins of release 1.0 | the same | the same outline, pins and pin order, 58.8% | 191.808 x 129.60 um (24,858 um2), 69.1%; its own pins by the pin plan | the A0 outline, pins and pin order, 60.8% | sign-off `goals`, `placement`, `frozen` |
| static IR drop | at most 3%, SRAMs at 3 mW; 3.53 mW for the grade | 1.07% worst rail | 1.07% worst rail | 1.25% worst rail | 1.66% worst rail | 1.12% worst rail | sign-off `ir` |
| SLVT share | at most 25% of cells | 9.6% | 9.6% | 7.8% | 5.0% | 6.4% | `make check-vt` |
| idle standard-cell power | at most 15% of workload | 8.9% at TT (14.5% at SS) | 8.9% at TT (14.5% at SS) | 10.3% at TT (14.6% at SS) | 13.1% at TT (17.2% at SS) | 9.2% at TT (13.5% at SS) | `make check-power` |
| spare cells | at least 2%, a group within 25 um | 2.58%, 22.4 um | 2.55% left, 22.4 um | 2.49%, 22.4 um | 2.62%, 21.8 um | 2.47%, 22.2 um | `scripts/check_spares.py` |
| scan | 16 chains within 10% | 633 to 634 flops, all shift | the same | the same | 634 to 635 flops, all shift | 659 to 660 flops, all shift | `make check-scan` |
| port registers | 5% of the period | 12.2 ps at SS | 12.1 ps at SS | 7.5 ps at SS | 7.9 ps at SS | 7.5 ps at SS | sign-off `clocks` |
| clock slew at the registers, TT | at most 60 ps | 27.9 ps | 37.5 ps (a source register that the change moves to another gate) | 27.6 ps | 29.5 ps | 30.3 ps | sign-off `clocks` |
| power (workload, TT) | | 119.3 mW, 108.1 mW of it SRAM (estimate) | the same | 140.4 mW, 126.6 mW of it SRAM (estimate) | 119.9 mW, 108.0 mW of it SRAM (estimate) | 120.2 mW, 108.1 mW of it SRAM (estimate) | sign-off `power` |
| coverage, mutants | 90%, 85% and 70% | 99.5% lines, 99.3% branches; 30 of 30, 17 of 20 | 99.5%, 99.3%; 30 of 30, 17 of 20 | 99.5%, 99.3%; 30 of 30, 17 of 20 | 99.5%, 99.3%; 30 of 30, 17 of 20 | 99.5%, 99.4%; 29 of 30 (30 of 30 in the release build), 17 of 20 | sign-off `coverage`, `mutants` |
| B1 change | at most 30 spare gates each, no cell added, moved or removed | | 13 and 3 gates, cells placed as in A0 |  | |  | `make b1-gates` |
| B1 layers | only V1 and above differ | | V1 to M7 differ, every layer through M1 equal, each new V1 cut on a pin of its net |  | |  | `make b1-layers`, `b1-via-landings` |
| equivalence | netlist equal to the RTL | equivalent | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to its patched RTL | `make equiv`, `b1-equiv`, `grade-equiv`, sign-off `equiv`, `rtl` |
| pin plan | the derivative's plan: groups, bit order, partners, 1.728 um die step | | | | pass |  | `make compact-pins` |
| abutted pair, skew of tile k+1 against tile k | 81 ps early to 38 ps late at least | | | | 176.7 ps early to 119.9 ps late |  | `make compact-pair` |
| parity checks | I and Q mismatches in data and twiddle banks reported by `ERROR[9]`, `PARITY_ADDR` and event bit 13 | | | | | 24 bench cases pass, the clear swept across a mismatch cycle by cycle | bench `+parity` |
| chained pairs and resets | a consumer takes its own producer's `length` results; a linked stream in ignores its `dst`; no assertion fails after a core reset | the three cases pass | the same | the same | the same | the same | bench `held_consumer`, `linked_stream_in`, `reset_lanes`; `make review` |

A0 is signed off: its whole sign-off run gives SIGNOFF PASS and every own
check passes. **B1 is not signed off.** Its whole run passes every check but
one item of `frozen`, which lists 58 changes on M1 and names them by new V1
cuts. Every V1 cut that B1 adds has its M1 enclosure inside an M1 pin of a
cell on its own net (361 cuts on 57 nets, `make b1-via-landings`), and the
merged M1 of the B1 GDS equals A0's, so the item stays open in
`signoff/pending` as a fault of the sign-off command (`tool:`). The landing
check and the layer comparison `make b1-layers` stand in for it. Every own
check passes on B1.

The 1 GHz grade is signed off: its whole sign-off run gives SIGNOFF PASS at
the grade's locked limits, and every own check passes on it. It needed no
change of its settings or of the SRAM clock advance (`runs/grade_1g.rst`,
`runs/link_mend.rst`).

The compact derivative is signed off: its whole sign-off run gives SIGNOFF
PASS at its locked limits, and every own check passes on it, the pin plan and
the abutted pair among them (`runs/compact.rst`, `runs/link_mend.rst`). Two
abutted tiles meet setup and hold with the east tile's clock from 176.7 ps
early to 119.9 ps late against the west tile's, which holds the 81 ps early
to 38 ps late that the SoC is given.

The parity derivative is signed off: its whole sign-off run gives SIGNOFF
PASS at its locked limits, and every own check passes on it, the SRAM input
timing among them (`runs/parity.rst`, `runs/link_mend.rst`).

The idle limit is met at TT on every level. At SS the compact derivative
reads 17.2%, over 15%, while the specification judges the limit at TT and
shows SS only. Most of its idle power is the ungated root of its clock tree
(`runs/link_mend.rst`).

## Release 1.4

Release 1.4 mends three faults of the RTL that every level shares: a chained
consumer that outlived its producer took the results of the producer's next
pair, a stream in that fed a chained consumer took its beat count from its
unused `dst`, and a lane assertion recalled a first read from before a core
reset. Each has a bench case in the base runs that failed before the mend
(`make review` puts each fault back in a copy and sees its case fail). Every
level was laid out anew from the mended RTL, and B1 was planned again on the
new A0 database (`runs/link_mend.rst`). It also adds the four-lane
derivative's locked limits, for which no layout exists yet. A0's floorplan
now puts back the pins of release 1.0 (`flow/pins_a0.tcl`), so the tile's LEF
pins are those of every earlier release.

Release 1.4 is built from commit `8ff9315` (`runs/release_1_4.rst`). One
`make signoff` on a clean checkout rebuilt all five levels to GDS and views,
ran the five sign-offs and every own check, and found the five DEFs equal to
those of the runs in `runs/link_mend.rst` (119 minutes, exit 0). The commits
after it change only documents.

| item | state |
|---|---|
| A0 sign-off | SIGNOFF PASS; every own check passes |
| B1 sign-off | SIGNOFF OPEN: every check passes but `frozen`, item `layer/M1` (`tool:`, retried with signoff 1.6d on the new layout); every own check passes |
| 1 GHz grade sign-off | SIGNOFF PASS; every own check passes |
| compact derivative sign-off | SIGNOFF PASS; every own check passes, the pin plan and the abutted pair among them |
| parity derivative sign-off | SIGNOFF PASS; every own check passes, the SRAM input timing among them |
| released DEFs | new for every level (`runs/release_1_4.sha256`, `make release-digests`); the records of releases 1.0 to 1.3 hold the layouts before the mend |
| surviving mutants | 3 on every level, above the bars, each with its reason in `doc/checks.rst`; the stream-in clock gate's test-enable mutant survived in `parity_d` and was set aside in this build |
| idle power at SS | over 15% on the compact derivative (17.2%); met at TT on every level, where the specification judges it |
| SRAM timing and power | estimates from the typical-only macro model |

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
| released DEFs | A0, B1, grade and compact equal to releases 1.0 to 1.2 (`make release-digests`, which then also held the parity derivative's DEF) |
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
| A0, B1 and grade DEFs | equal to releases 1.0 and 1.1 (`make release-digests`, which then also held the derivative's DEF) |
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
| `flow/` | one layout script per stage, OpenROAD commands and variables, with the settings that a grade may change (`flow/grade.tcl`, `flow/grade_1g.tcl`, `flow/grade_compact.tcl`, `flow/grade_parity.tcl`), A0's released pins (`flow/pins_a0.tcl`, written by `scripts/pins_from_def.py`) and the compact derivative's pin plan (`flow/pin_plan.tcl`) |
| `scripts/` | the project's own checks and small utilities |
| `eco/` | the B1 RTL patch, the parity derivative's RTL patch (applied after it), and the mapping of the B1 change onto the spare cells of the routed A0 netlist |
| `signoff/` | sign-off configurations of A0, B1, the 1 GHz grade and the compact and parity derivatives, locked limits and bump sites |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, microarchitecture, arithmetic, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools are those listed in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off and is needed for the tests. The B1 plan (`make b1-layout`, part of
`make signoff`) also needs the SMT solver z3 (Debian package `z3`). `build/` holds every result and is not
committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the flow from synthesis through placement (it fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan and spare-cell
checks with their bad inputs, the bench runs of the review cases and of the
chained-pair and reset cases, each also on a copy with its fault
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
| `make signoff` | rebuilds A0, B1, the 1 GHz grade and the compact and parity derivatives to GDS and the hand-off views, runs the whole sign-off and the own checks of each, and compares the five DEFs with release 1.4 (`make release-digests`); outside CI |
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
| `make review` | bench runs of the cases DR-13 to DR-16 of `doc/design_review.rst` and of the cases `held_consumer`, `linked_stream_in` and `reset_lanes`, each also on a copy of the RTL with the fault of its case (`tests/cases/*.patch`), where it must fail |
| `make model` | the Murphi models of the dispatcher (needs the `rumur` package) |
| `python3 -m model.banks`, `python3 -m model.fft` | the bank-conflict sweep and the FFT checks against numpy; `python3 -m model.banks --any-stride` lists the bank clashes of strides that the command format does not offer, and exits with 1 |

## Status

The RTL was frozen at commit `7788fbc` ("Hold the command queue's head and
next words while their slots are empty"). It changed once since, at commit
`e0cc96e`, for three faults that bench cases show (`runs/link_mend.rst`). A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit, and a B1 change goes into `eco/b1_rtl.patch`. The 1 GHz
grade is built from that patch unchanged. Its constraints are
`constraints/vdsp_tile_1g.func.sdc`, and its layout settings
`flow/grade_1g.tcl`. The compact derivative is built from the same patch
unchanged, with `constraints/vdsp_tile_compact.func.sdc` and
`flow/grade_compact.tcl`. The parity derivative is built from that patch
followed by `eco/parity_rtl.patch`, with the base constraints and
`flow/grade_parity.tcl`. The frozen floorplan has a die of 208.44 x 140.40 um
(29,265 um2) and a core of 204.12 x 136.08 um (27,777 um2).
`signoff/vdsp_tile_4lane.limits.toml` holds the locked limits of a four-lane
derivative, which has no configuration or layout yet.

Open items:

- the B1 sign-off's `frozen` item `layer/M1`, a fault of the sign-off
  command (`signoff/pending`), for which `make b1-layers` and
  `make b1-via-landings` stand in;
- three mutants survive on every level, and on the parity derivative the
  stream-in clock gate's test-enable mutant survives in some runs, above the
  bars, and `doc/checks.rst` gives the reason for each;
- the SRAM timing rests on the typical-only macro model with a derate;
- idle power at the slow corner is 17.2% on the compact derivative, over
  15%, and 13.5% to 14.6% on the other levels. The specification judges the
  limit at the typical corner, where every level meets it (8.9% to 13.1%).
  Most of the compact derivative's idle power lies in the ungated root of
  its clock tree;
- the order of a `PARITY_INJECT` write and a bank write in the same cycle is
  left free and no test covers it (parity derivative);
- the 81 ps early end of the abutment range rests on the derivative's own
  ready path (176.7 ps of hold at the fast corner), not on the limits: by
  the budgets alone, `s_axis_tready`, which runs from the east tile into the
  west one, meets hold only up to 38 ps with the east tile early. A new
  layout of the derivative must be timed as a pair again (`make
  compact-pair`, part of `make signoff`);
- CI takes about 25 minutes, over the 20 minutes that it aims at.
