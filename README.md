# Vector DSP tile

`vdsp_tile` is one of the twelve vector DSP tiles of a 5G small-cell baseband
SoC, built in ASAP7 for 850 MHz. A command queue and a release-based
dispatcher issue 128-bit vector commands to two FFT lanes (serial radix-2/4
butterfly into a complex multiply-accumulate), an add/subtract unit, a
pipelined CORDIC and a code generator with correlator. Sixteen data banks and
four twiddle banks (twenty `fakeram7_256x32` macros) hold the vectors, samples
stream in and out on 64-bit AXI4-Stream, and registers sit on AXI4-Lite. The
block is hardened flat as one level.

![routed layout](doc/images/vdsp_tile_routed.png)

## Targets and results

Figures of the routed A0 layout `route_g`, built by `make signoff` from commit
`ee0713c` with an empty build folder (`runs/route_g.rst`), from the whole
sign-off run and the project's own checks. Figures that rest on the
typical-only SRAM model are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner (SS 0.63 V 100 C) | 1,176 ps | setup slack +80.2 ps; hold +9.6 ps (fast) | sign-off `slack` |
| shift mode | 10 ns | setup +5.45 ns, hold +9.6 ps (fast) | sign-off `slack` |
| 1,024-point FFT at two lanes | at most 2,660 cycles | 2,646 cycles | bench `test=workload` |
| lane latency | at most 15 cycles | 14 cycles | `make check-latency` |
| cells | about 50,000 (at most 100,000) | 51,291 synthesized, 58,764 placed | sign-off `size`, `placement` |
| outline | 3:2 at 53% start | die 208.44 x 140.40 um, core 204.12 x 136.08 um, 58.2% routed | sign-off `placement` |
| static IR drop, SRAMs at 3 mW | at most 3% | 1.06% VDD, 1.07% VSS, from the bump sites | sign-off `ir` |
| SLVT share | at most 25% of cells | 4.9% | `make check-vt` |
| idle standard-cell power | at most 15% of workload | 14.3% at TT | `make check-power` |
| spare cells | at least 2%, a group within 25 um | 2.58%, 22.4 um | `scripts/check_spares.py` |
| scan | 16 chains within 10% | 632 to 633 flops, all shift | `make check-scan` |
| port registers | 5% of the period (sign-off), 30 ps (plan) | 13.0 ps at SS, 8.0 ps at TT, 6.4 ps at FF | sign-off `clocks` |
| power (workload, TT) | | 119.4 mW, 108.1 mW of it SRAM (estimate) | sign-off `power` |
| coverage, mutants | 90%, 85% and 70% | 99.5% lines, 99.3% branches; 30 of 30, 17 of 20 | sign-off `coverage`, `mutants` |

The whole sign-off run gave SIGNOFF PASS, and every own check passed, so the
A0 layout is signed off at these targets. One figure of the plan is not
reached and is not a limit of the specification: the SRAM clocks arrive from
5.1 ps after to 13.8 ps before the register mean, not 60 ps before it, and
hold into the macros is met with buffers. The B1 metal respin is not started.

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
checks with their bad inputs, and the bench runs of the second design review
(`make review`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds everything to GDS and the hand-off views, then runs the whole sign-off and the own checks (outside CI, about 25 minutes) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/vdsp_tile/views/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `make review` | bench runs of the cases DR-13 to DR-16 of `doc/design_review.rst`, each also on a copy of the RTL with the fault of its case, where it must fail |
| `make model` | the Murphi models of the dispatcher (needs the `rumur` package) |
| `python3 -m model.banks`, `python3 -m model.fft` | the bank-conflict sweep and the FFT checks against numpy; `python3 -m model.banks --any-stride` lists the bank clashes of strides that the command format does not offer, and exits with 1 |

## Status

The RTL is frozen at commit `ee0713c` ("Keep the dispatcher's last-read
registers through synthesis"), which added only a keep attribute to the
freeze of `38e35e6`. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. The frozen floorplan has a die of 208.44 x
140.40 um (29,265 um2) and a core of 204.12 x 136.08 um (27,777 um2).

Open items:

- the B1 stepping (dispatcher source release at last read, sticky saturation
  flag) is not built. Its hooks are in the A0 netlist: the dispatcher's
  last-read registers carry a keep attribute, since A0 reads them only in an
  assertion;
- the SRAM clocks arrive at most 13.8 ps before the register mean rather
  than 60 ps before it.
