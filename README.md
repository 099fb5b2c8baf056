# Vector DSP tile

`vdsp_tile` is one of the twelve vector DSP tiles of a 5G small-cell baseband
SoC, built in ASAP7 for 850 MHz. A command queue and a release-based
dispatcher issue 128-bit vector commands to two FFT lanes (serial radix-2/4
butterfly into a complex multiply-accumulate), an add/subtract unit, a
pipelined CORDIC and a code generator with correlator. Sixteen data banks and
four twiddle banks (twenty `fakeram7_256x32` macros) hold the vectors, samples
stream in and out on 64-bit AXI4-Stream, and registers sit on AXI4-Lite. The
block is hardened flat as one level.

![floorplan as built: SRAMs by name, cells coloured by unit, spare groups and pins](doc/images/vdsp_tile_floorplan.png)

The picture is drawn from the routed layout by `make picture-floorplan`; the
routed wiring is in `doc/images/vdsp_tile_routed.png`.

## Targets and results

Figures of the routed A0 layout `route_h`, built by `make signoff` from commit
`cefff54` with an empty build folder (`runs/route_h.rst`), from the whole
sign-off run and the project's own checks. Figures that rest on the
typical-only SRAM model are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C) | 1,176 ps | setup slack +88.3 ps; hold +9.1 ps (fast) | sign-off `slack` |
| shift mode | 10 ns | setup +5.44 ns, hold +9.1 ps (fast) | sign-off `slack` |
| 1,024-point FFT at two lanes | at most 2,660 cycles | 2,646 cycles | bench `test=workload` |
| lane latency | at most 15 cycles | 14 cycles | `make check-latency` |
| cells | about 50,000 (at most 100,000) | 51,477 synthesized, 58,640 placed | sign-off `size`, `placement` |
| outline | die at most 29,300 um2 | die 208.44 x 140.40 um (29,265 um2), core 204.12 x 136.08 um, 58.1% routed | sign-off `goals`, `placement` |
| static IR drop, SRAMs at 3 mW | at most 3% | 1.06% VDD, 1.08% VSS, from the bump sites | sign-off `ir` |
| SLVT share | at most 25% of cells | 6.3% | `make check-vt` |
| idle standard-cell power | at most 15% of workload | 8.3% at TT (12.8% at SS) | `make check-power` |
| spare cells | at least 2%, a group within 25 um | 2.58%, 22.4 um | `scripts/check_spares.py` |
| scan | 16 chains within 10% | 632 to 633 flops, all shift | `make check-scan` |
| port registers | 5% of the period (sign-off), 30 ps (plan) | 11.2 ps at SS, 6.8 ps at TT, 4.8 ps at FF | sign-off `clocks` |
| SRAM clocks | about 60 ps ahead of the registers (plan) | 49 to 68 ps ahead at SS, no hold buffer on a macro input | `make clock-report` |
| power (workload, TT) | | 119.2 mW, 108.1 mW of it SRAM (estimate) | sign-off `power` |
| coverage, mutants | 90%, 85% and 70% | 99.5% lines, 99.3% branches; 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |

The whole sign-off run gave SIGNOFF PASS, and every own check passed, so the
A0 layout is signed off at these targets. The timing report of the hand-off
(worst paths of each mode and corner, clock branches, hold buffers) is
`runs/route_h.rst`. The B1 changes were mapped onto A0's spare cells
before release (`runs/b1_ready.rst`): 25 gates for the source release and 3
for the sticky flag, no spare flop, no wire on M1 to cut, and the changed
netlist is equivalent to the patched RTL.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-exact reference model, the bank-map sweep and the Murphi models of the dispatcher |
| `tests/` | vectors and bad inputs written by the project (`tests/cases/`), simulation models of the macro and clock gate (`tests/models/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one layout script per stage, OpenROAD commands and variables |
| `scripts/` | the project's own checks and small utilities |
| `eco/` | the B1 RTL patch, and the mapping of the B1 change onto the spare cells of the routed A0 netlist |
| `signoff/` | sign-off configuration, locked limits and bump sites |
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
b1-fault-bench`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds everything to GDS and the hand-off views, then runs the whole sign-off and the own checks (outside CI, about 25 minutes) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/vdsp_tile/views/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make clock-report` | insertion delay and spread of each clock branch at the slow and fast corners, and the hold buffers by the endpoints they serve |
| `make picture-floorplan`, `make picture-routed` | the pictures in `doc/images/` from the routed layout |
| `make b1-bench` | the B1 RTL patch (`eco/b1_rtl.patch`) applied to a copy, with the twelve bench runs and the dispatcher unit bench under the B1 rule |
| `make b1-a0-bench`, `make b1-fault-bench` | the same benches on the A0 RTL and on two faulty B1 copies, where they must fail |
| `make b1-eco b1-equiv` | the B1 change mapped onto the spare cells of the routed A0 database (`A0_BUILD`, default the build folder), its checks and changed-path timing, and the equivalence of the changed netlist with the patched RTL |
| `make review` | bench runs of the cases DR-13 to DR-16 of `doc/design_review.rst`, each also on a copy of the RTL with the fault of its case, where it must fail |
| `make model` | the Murphi models of the dispatcher (needs the `rumur` package) |
| `python3 -m model.banks`, `python3 -m model.fft` | the bank-conflict sweep and the FFT checks against numpy; `python3 -m model.banks --any-stride` lists the bank clashes of strides that the command format does not offer, and exits with 1 |

## Status

The RTL is frozen at commit `7788fbc` ("Hold the command queue's head and
next words while their slots are empty"), which followed the idle-power
breakdown of the previous layout. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The frozen floorplan
has a die of 208.44 x 140.40 um (29,265 um2) and a core of 204.12 x 136.08 um
(27,777 um2).

The A0 layout `route_h` is final: B1 starts from it and adds no cell.
The B1 stepping (source release at the last read, sticky saturation flag in
`ERROR` bit 15) is written as `eco/b1_rtl.patch` and passes its benches, and
its mapping onto the A0 spares (`make b1-eco b1-equiv`) is proved equivalent.
Its routed ECO and its own sign-off are not built yet.

Open items:

- three mutants survive (29 of 30 general, 18 of 20 control; the bars pass).
  No bench run can reach them, and `doc/checks.rst` gives the reason for each;
- the SRAM timing rests on the typical-only macro model with a derate.
