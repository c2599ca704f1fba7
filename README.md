# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/top_place_2/top_place.png" width="600" alt="placed top">

The placed top: eight partitions in two rows, the lower row mirrored, the
spine between them and the output FIFO at the east end against the setup pins.
runs/part_place_4 shows a placed partition.

## Status

The design is **not signed off**. Both levels are placed at full size on their
designed floorplans (`PARTITIONS` = 8), and a first clock tree of the
partition has been built and repaired; scan insertion, the top's tree,
routing and the full sign-off run are the next work, and signoff/pending lists
every open item with its figure. The RTL is not frozen yet.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, opt64 workload | at least 1.5 triangles a clock | 1.630 | bench `+test=workload` |
| vertex path, stores preloaded | at least 1.6 triangles a clock | 1.816 | cycle model, `make model-cycle` |
| primitive read to `setup_data` | at most 9 cycles | 7; idle-engine rule held with 1 cycle to spare | bench `+test=latency` |
| partition cells | about 26,000 | 26,292 synthesized, 28,534 placed | part_place_4 |
| top's own cells | about 14,000 | 18,356 synthesized, 22,592 placed (open) | top_place_2 |
| cells in all | about 222,000 | 226,971 at first synthesis, 250,864 placed | part_place_4, top_place_2 |
| macros | 144 | 144 (8 x 18) | RTL |
| partition utilization | 52% | 53.0% placed | part_place_4 |
| block aspect | about 2.2:1 | 2.21:1 (631.2 x 285.1 um) | top_place_2 |
| channels between partitions | at most 12 um | 4.32 um | top_place_2 |
| placed setup slack at SS, partition | within about 5% of 889 ps | -42.1 ps (4.7%) | part_place_4 |
| partition after clock tree and repair, SS / FF | | setup -24.1 ps, hold +8.6 ps, 3,148 hold buffers | part_cts_1 |
| placed setup slack at SS, top | | +16.5 ps; -20.5 ps and 61 overflows (M6) at a trial global route | top_place_2 |
| SLVT share | at most 28% | 0.0% (no repair yet) | part_place_4 |
| static IR drop, partition | 1.0% | 0.80% (estimate on the first outline) | part_place_1 |
| coverage | 90% lines and branches | 99.5% lines, 99.6% branches | signoff coverage at the top |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants at the top |
| scan chains | at most 1,500 flops each | not inserted yet | |
| sign-off | SIGNOFF PASS | `--early` passes at both levels; no full run | |

All timing figures are at placement with ideal clocks and rest on the
fakeregfile macros' typical-only view with a 10% derate, so they are
estimates. runs/README.rst has the record of each run.

## Required tools

- `signoff`, the machine's sign-off command: only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3.
- `rumur` (Debian package) for `make model`.

## Test command

    make test

runs tests/ci.sh: the specification and bench checks of both levels, the
mutation check, the partition's flow through placement with its floorplan rules,
`signoff run --early` on the placed partition and on the top's synthesized
netlist, and the floorplan rule scripts on bad inputs. It ends with
`N passed, M failed`.

Other targets: `make bench` (the twelve bench runs), `make model` (cycle model
and Murphi models), `make part-synth part-floorplan part-place part-cts`,
`make part-abstract top-synth top-floorplan top-place`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog: `part/`, `top/`, `common/` wrappers and ring modules, `models/` macro models |
| tb/ | the top-level testbench |
| tests/ | bench and CI scripts, unit benches, workloads in `tests/cases/` |
| model/ | cycle model and Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations, hooks and floorplan rule checks |
| signoff/ | sign-off configurations and the open items |
| doc/ | plan, interface specification, design review |
| runs/ | run records, pictures and report excerpts |
