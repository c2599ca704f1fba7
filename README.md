# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/release_12/top_final.png" width="600" alt="routed top">

The routed top after its ECO stage (runs/release_12): eight partitions in two rows, the lower row
mirrored, the spine between them with each column's register stacks under
its partitions' `pair_data` pins, and the output FIFO at the east end
against the setup pins. The clock ports enter on the north edge above the
root of the clock H-tree (runs/release_9/top_clock_tree.png), and
runs/release_9/part_final.png shows the routed partition.

## Status

All four builds are signed off: the partition, the ECO partition, the top
and the top with the ECO partition each give SIGNOFF PASS in release_12
(runs/README.rst, release_12), with `scan_en` timed in shift mode and the
ECO's count including rewired cells. release_12 ran `SIGNOFF_RELEASE=1
SIGNOFF_FROM=top-eco-round3 make signoff` on a clean checkout of 27e96ed,
with release_11's partition (every stage) and its top up to the second ECO
round kept; its checkout was moved to e2cfb1d during the top's third ECO
round. That round's tree move left DRT-1231 stops on all four tries of its
route, and the top's branch stopped. f3316de takes the move out of the
round; the round was run again without it in the same build, and the
top's sign-off runs and checks after it were run by hand with
tests/signoff.sh's commands and flags (`--record` included). So no single
`make signoff` run has yet given all four results.

- Partition (`mpa_part`, release_12, release_11's database): **SIGNOFF
  PASS**, 28 groups. Setup +10.4 ps at SS, hold +5.2 ps at FF, port skew
  27.0 ps at SS, clock slew 44.7 ps at TT, no pin over the slew limit
  (worst 295 ps at SS), drop 0.93% VDD and 0.75% VSS. `scan_en` is met at
  all 5,227 pins. Scan shift (6 chains) and the reset simulation pass.
- Late ECO and ECO partition (`mpa_part_eco`, release_12): **SIGNOFF
  PASS**, 29 groups, and its `--release` run passes. 493 of 33,611 placed
  cells changed (1.47%, reused spares and rewired cells included; limit
  3%). Setup +12.4 ps at SS, hold +4.9 ps at FF, port skew 26.6 ps at SS,
  clock slew 44.7 ps at TT, no pin over the slew limit (worst 297 ps),
  drop 0.93% VDD and 0.75% VSS. The ECO's global route runs without the
  flow's layer reserve and its record registers take their SLVT twins
  (d4b71e6): -43.1 ps after the route, +12.4 ps after 176 SLVT swaps.
  `scan_en` (5,227 pins), scan shift and the reset simulation pass.
- Top (`mpa_top`, release_12): **SIGNOFF PASS**, 29 groups. Setup
  +0.34 ps at SS on `setup_ready` into output group 6, hold +5.2 ps at FF
  and +6.8 ps at TT, port skew 39.7 ps at SS (limit 44.45 ps), clock slew
  37.0 ps at TT, no pin over the slew limit (worst 268 ps), drop 1.05% VDD
  and 1.03% VSS (an estimate). The third ECO round's repair, on the second
  round's own extraction, gave `top_ready_58` a BUFx12f and took setup
  from -2.3 to +0.4 ps. `scan_en` is met at all 10,016 pins; scan shift
  (56 chains), the reset simulation and the targets pass.
- Top with the ECO partition (`mpa_top_eco`, release_12): **SIGNOFF
  PASS**, 29 groups. Scan shift, the reset simulation, `scan_en` and the
  targets pass. Its `--release` run passes, 30 groups with `record`
  compared.
- Flat timing (release_12): passes at both builds. Func setup +0.4 ps at
  SS, hold +5.0 ps at FF (+4.8 ps with the ECO partition); the view
  comparison's largest gap is 6.2 ps (limit 10).

What is open:

- The top's setup margin on `setup_ready` is 0.34 ps at SS. The tree's
  second level runs 114 um along the east edge on one net; moving its far
  buffers toward the driver (top_eco_ready_move.tcl, off) would buy more,
  but its route stopped on DRT-1231 at the output register's D pins on
  every try. The step stays in the tree for a layout run that places the
  tree that way from CTS.
- DRT-1231 stops at the output register's flops recur in the top's ECO
  routes (release_11's first round, dev_11, release_12's third round). The
  flow's recipe routes again with the pin's neighbours unrouted, up to
  four tries. Its cause in the router is not traced.
- signoff/pending lists no row.

release_9 (runs/README.rst, release_9) signed off all four builds before
`scan_en` was timed in any sign-off mode and before the ECO count included
rewired cells; its record stays in runs/README.rst.

Each row of this table names the run that measured it.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, opt64 workload | at least 1.5 triangles a clock | 1.599 | sign-off bench, release_5 |
| sustained rate, ECO RTL | at least 1.5 triangles a clock | 1.599 | sign-off bench of the ECO partition, release_5 |
| vertex path, stores preloaded | at least 1.6 triangles a clock | 1.816 | cycle model, `make model-cycle` |
| primitive read to `setup_data` | at most 9 cycles | 8; idle-engine rule (C + 12) met with no cycle to spare | bench `+test=latency` |
| partition cells | about 26,000 | 26,510 synthesized; 33,845 placed after the four ECO rounds | release_5 |
| top's own cells | about 25,000 (plan; requirements' first estimate 14,000) | 27,568 synthesized | release_5 |
| macros | 144 | 144 (8 x 18) | release_5 |
| partition utilization | 52% within 2 points | 51.5% routed (cells, macros and taps over core) | release_5 |
| partition die | 18,400 to 19,000 um2 | 18,699 um2 | release_5 |
| block aspect, channels | about 2.2:1; channels at most 12 um | 2.221:1 (669.2 x 301.3 um); channels 4.32 um | release_5 |
| scan chains | at most 1,500 flops each | 56 chains, the shift simulation passes all of them | release_5 |
| setup at SS, partition | 0 or better | +10.4 ps (sign-off); ECO partition +12.4 ps (sign-off) | release_12 |
| hold at FF, partition | 0 or better | +5.2 ps (sign-off); ECO partition +4.9 ps (sign-off) | release_12 |
| clock slew, partition | at most 60 ps at TT | 44.7 ps, no pin over; port skew 27.0 ps (ECO partition 44.7 ps, 26.6 ps) | release_12 |
| pin slew, partition | at most 320 ps | none over (worst 295 ps at SS); ECO partition none over (worst 297 ps) | release_12 |
| setup at SS, top | 0 or better | +0.34 ps on `setup_ready` into output group 6 (sign-off, both builds) | release_12 |
| hold, top | 0 or better | +5.2 ps at FF, +6.8 ps at TT (sign-off) | release_12 |
| clocks, top | slew 60 ps, port skew 44.45 ps | slew 37.0 ps; port skew 39.7 ps | release_12 |
| flat timing | 0 or better | func setup +0.4 ps at SS, hold +5.0 ps at FF (ECO build +0.4 ps, +4.8 ps); views within 6.2 ps of flat (limit 10) | release_12 |
| clock at the partitions' pins | within 27 ps of each other and of the top's registers | 23.1 ps apart; partitions -10.8 to +12.3 ps from the top's mean | release_5 |
| routing, both levels | no overflow, no violation | 0 router violations; DRC and LVS pass | release_5 |
| SLVT share | at most 28% | 1.4% overall (partition 1.1%, top 3.0%); ECO build 2.0% in the partition, 2.1% overall | release_12 |
| static IR drop, partition | 1.0% | 0.93% VDD, 0.75% VSS with the pins in five pieces (sign-off ir group; macro power as specified, an estimate); the same in the ECO partition | release_12 |
| static IR drop, top | 2.0% (the requirements' 3% a rail, shared) | VDD 1.05%, VSS 1.03% (an estimate, partition power from its own run) | release_12 |
| ECO changed cells | at most 3% of the partition's | 1.47% (493 of 33,611: 192 added, 267 resized, 40 rewired, each cell once) | release_12 |
| `scan_en` timed in shift mode | every SE pin, setup and hold | partition 5,227 of 5,227 (+4,930 / +57.8 ps at SS, the same in the ECO partition); top 10,016 of 10,016 (+1,944 / +150.7 ps at SS) at both builds | release_12 |
| sign-off | SIGNOFF PASS | partition, ECO partition, top and top with the ECO partition all PASS (the top's two runs by hand after its third ECO round was run again; runs/README.rst, release_12) | release_12 |

Timing figures before routing use estimated parasitics, and every timing
figure rests on the fakeregfile macros' typical-only view with a 10% derate,
so they are estimates. runs/README.rst has the record of each run.

## Surviving mutants

Two mutants survive the top's mutation check, both within its bars.

- A partition's core reset, as its copy of the reset distribution delivers
  it, stuck high at one send-flag copy (`u_pair_out.g_gate[37].copy`). That
  copy gates only data bits, and it is loaded from reset state on the next
  edge, so its stale bits reach the spine's column register for one cycle,
  while the FIFO is in reset or holds no turn, and no write follows. The
  core_reset run now resets every partition in the middle of its turn, which
  catches the same fault on every copy at once (checked on a copy of the RTL),
  but the bench may not look inside the design, so this one stays.
- `!first_quad` stuck at 0 in the unpack unit's read condition. After the
  first quad of a meshlet the view enable is always valid, since it is
  cleared only by the core reset that also clears the quad counter, so every
  read waits for a condition that already holds.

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
with its floorplan, scan-chain and SDC rules, the `scan_en` timing check and
the ECO change count on the placed partition, `signoff run --early` on the
placed partition and on the top's synthesized netlist, and the rule scripts on
bad inputs. It ends with `N passed, M failed`.

Other targets: `make bench` (the bench runs), `make model` (cycle model and
Murphi models), the partition's flow `make part-synth part-floorplan
part-place part-cts part-grt part-route part-final`, its ECO stage `make
part-eco-parasitics part-eco part-eco-round2 part-eco-round3 part-eco-round4 part-eco-round5`
(repair on the routed database with the sign-off parasitics, in the third
round also long clock leaves and nets split by location, in the fourth long
single wires buffered halfway with the changed nets timed on placement
estimates, in the fifth, only where its own extraction misses, register
clock pins over 60 ps moved to another leaf or their leaf driver enlarged,
the changed nets routed again, the result installed as the partition's
final database), its views `make part-abstract`
(abstract LEF, Liberty models for SS, TT and FF in func, shift and the flow's
mode, netlist, SPEF and GDS in build/mpa_part/views, one mode and corner a
session), the top's flow `make top-synth top-floorplan top-place top-bumps
top-cts top-grt top-route top-final`, its ECO stage `make top-eco-parasitics
top-eco top-eco-round2` (on the sign-off parasitics: registers more than
60 um from their clock leaf moved to the nearest leaf of their branch, the
output register's branch balanced, repair, then the cells of `setup_ready`'s
tree on paths still missing setup given a smaller master where that is
faster, then clock leaves of registers still missing setup given a slower
master where hold and port skew allow;
the changed nets routed again; the second round runs on the first's own
extraction and changes nothing if setup and hold are met there; the third,
`make top-eco-round3`, runs the same way on the second's extraction and
also moves the buffers of `setup_ready`'s tree that end a long input wire
halfway toward their drivers, with the routes of the cells within 2 um
of each taken up before the route), a design-time IR estimate of the top's grid
`make top-ir-estimate`, the late ECO `make eco-rtl eco-bench eco-part
eco-part-count eco-part-views eco-top-gds` (eco/) and the hand-off views
`make handoff`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then on the top, and runs the project's
own scripts for what the command does not check: the scan shift simulation
through every chain (`make check-scan-part check-scan-top`), the four-state
reset simulation in Icarus (`make check-reset-part check-reset-top`), flat
timing across both levels with every partition instance's SPEF (`make
flat-timing`), the check that sign-off's shift mode times `scan_en` to every
scan flop's SE pin, clock gate test enable and partition `scan_en` pin for
setup and hold on each level's sign-off layout (`make check-scan-en`; flat
timing counts the same), the late ECO's changed-cell count with rewired
cells included (`make eco-part-count`) and the targets script (`make
targets`: SLVT share, partition utilization, channels and aspect, clock at
the partition pins, cell and macro counts). Each of these has a bad-input run
that must fail (`make check-scan-bad check-reset-bad flat-timing-bad
check-scan-en-bad eco-part-count-rewired targets-bad`). It takes hours
and runs outside CI. `SIGNOFF_RELEASE=1 make signoff` is the release run: every
sign-off run writes its figures to runs/signoff.csv (`--record`), and the ECO
partition and the top with it are then judged again with `--release` (an
open item fails) in build/signoff/mpa_part_eco_release and
mpa_top_eco_release. The command refuses the two flags together, since a
release compares its figures with the record. `SIGNOFF_FROM=STAGE` (a stage
of the partition's flow, e.g. `eco-round5`, or of the top's as
`top-STAGE`, e.g. `top-eco-round3`, which keeps every partition stage)
resumes a run at that stage with the databases of the earlier stages as
build/ holds them; the summary lists those stages as kept, and every
sign-off run and check runs again.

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
