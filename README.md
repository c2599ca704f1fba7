# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/part_place_3/part_place.png" width="300" alt="placed partition">

The placed partition: primitive macros at the outer (north) edge, eight bank
pairs in two rows facing their shared register channels, the crossbar band
between the rows, slot registers along the spine (south) edge.

## Status

The design is **not signed off**. Both levels are placed on their designed
floorplans at full size; clock tree, routing, scan insertion and the full
sign-off run are the next work (signoff/pending lists every open item).

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate, opt64 workload | at least 1.5 triangles a clock | 1.630 | bench `+test=workload` (signoff bench) |
| vertex path, stores preloaded | at least 1.6 triangles a clock | 1.816 (model) | `make model-cycle` |
| primitive read to `setup_data` | at most 9 cycles | 7 (idle-engine rule held, least margin 1 cycle) | bench `+test=latency` |
| partition cells | about 26,000 | see runs/README.rst | part_place_3 |
| macros | 144 | 144 (8 x 18) | RTL |
| partition utilization | 52% | see runs/README.rst | part_place_3 |
| placed setup slack, partition, SS | within about 5% of 889 ps | see runs/README.rst | part_place_3 |
| SLVT share | at most 28% | see runs/README.rst | part_place_3 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants at the top |
| sign-off | SIGNOFF PASS | not run beyond `--early` | |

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
and Murphi models), `make part-synth part-floorplan part-place`,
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
