# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/top_place_3/top_place.png" width="600" alt="placed top">

The placed top: eight partitions in two rows, the lower row mirrored, the
spine between them and the output FIFO at the east end against the setup pins.
runs/part_place_6 shows a placed partition.

## Status

The design is **not signed off**. The partition (`mpa_part`) has been taken
to GDS with scan and a repaired clock tree, and the sign-off command has run
on it in full twice (runs/part_route_1, runs/part_route_2). In the second run
placement, grid, routing, macros, DRC, LVS, corners, parasitics, the
gate-level bench, equivalence with the synthesized netlist and the RTL,
crossings, power, IR drop, bench, coverage and mutants pass; setup, hold,
clocks and slew fail, and signoff/pending lists each miss with its figure and
cause. The top (`mpa_top`) has scan, its clock tree and the partitions'
balanced clock trunk, but its global route overflows at the east end, where
the output FIFO fills the rows near the spine (runs/top_route_2), so it has no
GDS and no full sign-off run yet. The RTL is not frozen: the top's spine,
ready and clock-gate paths miss by up to 192 ps (runs/top_cts_2), which is a
question for the RTL's pipeline.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, opt64 workload | at least 1.5 triangles a clock | 1.630 | bench `+test=workload` |
| vertex path, stores preloaded | at least 1.6 triangles a clock | 1.816 | cycle model, `make model-cycle` |
| primitive read to `setup_data` | at most 9 cycles | 7; idle-engine rule held with 1 cycle to spare | bench `+test=latency` |
| partition cells | about 26,000 | 26,292 synthesized, 28,928 placed with scan, 36,355 routed | part_place_6, part_route_2 |
| top's own cells | about 14,000 | 18,356 synthesized, 23,425 placed with scan (open) | top_place_3 |
| cells in all | about 222,000 | 254,849 placed with scan (8 x 28,928 + 23,425) | part_place_6, top_place_3 |
| macros | 144 | 144 (8 x 18) | RTL |
| partition utilization | 52% | 50.7% placed, 55.0% routed | part_place_6, part_route_2 |
| block aspect | about 2.2:1 | 2.23:1 (658.8 x 295.9 um) | top_place_3 |
| channels between partitions | at most 12 um | 4.32 um | top_place_3 |
| scan chains | at most 1,500 flops each | partition 5 x 1,025 and 40; top 955 or 956 (7 chains) and 33; shift simulation passes on the routed partition | part_route_2, top_place_3 |
| setup at SS, partition | 0 | -48.9 ps inside, pair_data outputs -76.5 ps (sign-off, open) | part_route_2 |
| hold at FF, partition | 0 | -70.1 ps on macro write data, 271 endpoints (sign-off, open) | part_route_2 |
| setup at SS, top | 0 | -191.8 ps after the tree, TNS -731.72 ns (open) | top_cts_2 |
| hold at FF, top | 0 | -5.3 ps after the tree | top_cts_2 |
| routing, partition | no violation | 0 router violations; DRC and LVS pass | part_route_2 |
| routing, top | no overflow | global route overflows at the east end (open) | top_route_2 |
| SLVT share | at most 28% | 3.9% of the partition's 36,355 cells (fill and taps aside) | part_route_2 |
| static IR drop, partition | 1.0% | 0.79% (sign-off; macro power as specified, an estimate) | part_route_2 |
| coverage | 90% lines and branches | 99.5% lines, 99.6% branches | signoff coverage at the top, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants at the top |
| sign-off | SIGNOFF PASS | partition: SIGNOFF FAIL, 17 check groups pass; top: no full run | part_route_2 |

Timing figures before routing use estimated parasitics, and every timing
figure rests on the fakeregfile macros' typical-only view with a 10% derate,
so they are estimates. runs/README.rst has the record of each run.

## Required tools

- `signoff`, the machine's sign-off command: only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3.
- `rumur` (Debian package) for `make model`.

## Test command

    make test

runs tests/ci.sh: the specification and bench checks of both levels, coverage
and the mutation check, the partition's flow through placement (scan included)
with its floorplan, scan-chain and SDC rules, `signoff run --early` on the
placed partition and on the top's synthesized netlist, and the rule scripts on
bad inputs. It ends with `N passed, M failed`.

Other targets: `make bench` (the twelve bench runs), `make model` (cycle model
and Murphi models), the partition's flow `make part-synth part-floorplan
part-place part-cts part-grt part-route part-final`, its views `make
part-abstract` (abstract LEF, SS, TT and FF timing models, netlist, SPEF and
GDS in build/mpa_part/views, one corner a session), and the top's flow `make
top-synth top-floorplan top-place top-bumps top-cts top-grt top-route
top-final`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then on the top, and runs the project's
own scripts for what the command does not check: the scan shift simulation
through every chain (`make check-scan-part check-scan-top`), the four-state
reset simulation in Icarus (`make check-reset-part check-reset-top`), flat
timing across both levels with every partition instance's SPEF (`make
flat-timing`) and the targets script (`make targets`: SLVT share, partition
utilization, channels and aspect, clock at the partition pins, cell and macro
counts). Each of these has a bad-input run that must fail (`make
check-scan-bad check-reset-bad flat-timing-bad targets-bad`). It takes hours
and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog: `part/`, `top/`, `common/` wrappers and ring modules, `models/` macro models |
| tb/ | the top-level testbench |
| tests/ | bench and CI scripts, unit benches, workloads in `tests/cases/` |
| model/ | cycle model and Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations, hooks, scan insertion and the floorplan, scan and SDC rule checks |
| checks/ | the project's own sign-off scripts: scan shift, reset simulation, flat timing, targets |
| signoff/ | sign-off configurations and the open items |
| doc/ | plan, interface specification, design review |
| runs/ | run records, pictures and report excerpts |
