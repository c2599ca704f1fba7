# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/top_route_5/top_final.png" width="600" alt="routed top">

The routed top (runs/top_route_5): eight partitions in two rows, the lower row
mirrored, the spine between them with each column's register stacks under its
partitions' `pair_data` pins, and the output FIFO at the east end against the
setup pins. The spine's long links run on M6 and M7 under the resistance-aware
global route. The clock ports enter on the north edge above the root of the
clock H-tree (runs/top_route_4/top_clock_tree.png), and runs/part_eco_4 shows
the routed partition.

## Status

The design is **not signed off**. Neither level has SIGNOFF PASS.

The partition (`mpa_part`) was routed on its closure outline (149.904 x
124.74 um, runs/part_route_4) and closed by three rounds of the scripted ECO
stage on its routed database with the sign-off parasitics (runs/part_eco_2 to
part_eco_4). Its sign-off run with `--record` on part_eco_4 is SIGNOFF OPEN
with 26 check groups passing: setup +10.7 ps at SS and hold +9.7 ps at FF in
both modes, port skew 26.6 ps, DRC, LVS, equivalence, crossings, power, IR
drop (0.93%), the bench, coverage, mutants and the gate-level bench. Clock
slew (99.4 ps at TT on 3 pins of one leaf) and pin slew (31 pins, worst
516.7 ps, single long wires behind scan flops and hold buffers in the link
receiver) stay open (signoff/pending). A fourth ECO round that split that
leaf and resized the drivers broke hold on the `ms_data` inputs and was
dropped (runs/part_eco_5, part_eco_6).

The top (`mpa_top`) was rebuilt on part_eco_4's final views with a
resistance-aware global route and the east end's clock offset at 30 ps
(runs/top_route_5). Its sign-off run with `--record` has 23 check groups
passing, DRC, LVS, hold at every corner, clocks (port skew 24.7 ps),
electrical and macros among them. Setup misses by 84.5 ps at SS on 1,151
endpoints of the spine's merge chain from column 0 into the output register
(112.4 ps on 1,944 in top_route_4), and the static drop at the partitions'
pins is 8.74% on VDD and 6.32% on VSS against 2.0%; levels stays open on
the partition. A grid sized for the partitions' 146 mW each was studied by
estimate only and reaches 20.9 and 17.9 mV against 14 (runs/top_ir_1). Flat
timing reads the same setup miss and hold -0.3 ps at FF on one path, and
every target that the targets script measures is met, the partitions'
clock pins now 6.0 ps apart. The scan shift simulation passes all 56 chains
of the block and the four-state reset simulation passes at both levels.
The top's own ECO stage (`make top-eco`) read setup -25.6 ps after its
repair on estimates, but its route stalled at 1,627 violations and was
stopped, so nothing of it was installed (runs/top_eco_1).

The late ECO, degenerate-triangle rejection, is built from patches in eco/
and a script on the frozen routed partition (doc/plan.rst, ECO build). Its
bench passes on the ECO RTL and fails on the frozen one. `make eco-part` on
part_eco_4 changed 205 of 33,963 placed cells (0.60%, limit 3%: 96 new
cells, 109 threshold-voltage swaps in place) with the outline, pins and
macros unchanged, and its sign-off run with `--record` passes 27 check
groups, [frozen] and the changed-cell goal among them, with setup +5.9 ps
at SS and hold +7.1 ps at FF; clocks and electrical stay open on the frozen
partition's own misses (runs/eco_part_2). The top, signed off again with the
ECO partition's views and its GDS merged with the ECO partition's
(signoff/mpa_top_eco.toml, runs/eco_top_1), is SIGNOFF OPEN with 26 check
groups passing: setup misses as on the frozen build, hold by 2.1 ps at FF on
four `ms_data` inputs of `u_part1`, and IR and levels stay open. Flat timing
on the ECO build reads hold -5.5 ps at FF on 14 such paths, every target is
met, and the scan shift and reset simulations pass. `make handoff
HANDOFF_ECO=1` builds the hand-off views from this build; no release has
been made.

These stages were run one make target at a time, not as one `make signoff`
from a clean checkout.

Since those sign-off runs, the top's flow has changed, and each change was
judged by sign-off run on its own groups (`--only`) on a development copy,
not by a full run:

- The spine's merge chain is met by clocking the column registers' branches
  early (column 0 by 90 ps, column 1 by 55, column 3 by 42) and by raising
  the wire capacitance of the global route's estimate 15%, which matched it
  to the routed top. Setup went from -84.5 ps on 1,151 endpoints to -4.6 ps
  on 2 (runs/top_route_6), and the top's ECO stage on that database met
  setup and hold in every mode at every corner (runs/top_eco_2). Its route
  converged in 26 minutes once a stop on a pin without access (DRT-1231)
  reruns the ECO with that cell unrouted, so `make signoff` now runs it.
  The ring's release registers on column 0's branch then broke port skew
  (104.1 ps against 44.45), and every register on an early branch other than
  the chain's own is now delayed back to the common target. On the new grid
  (top_route_8) clocks then pass, and before the top's ECO stage setup
  misses by 30.9 ps on 84 endpoints, hold by 3.2 ps on 55 `ms_data`
  inputs and one pin's slew by 4.9 ps, misses of the size that the ECO stage
  repaired on top_route_6.
- The grid and bump map of runs/top_ir_2 (132 bumps placed against the
  partitions' centre lines, M8 and M9 at the deck's widest) took the static
  drop from 8.74% / 6.32% to 2.44% on VDD and 2.51% on VSS (runs/top_route_7,
  sign-off ir group). That is still over the top's 2.0%: each partition's
  current is drawn on its centre lines, and closing it needs a denser bump
  array than the plan's 40 um or the partition's M6 pins in shorter pieces.
- Two `make signoff` runs from a clean checkout (runs/release_1, release_2)
  stopped in the partition's first ECO round on DRT-1231. The partition,
  top and late ECO stages now retry at make level; on the same state the
  second try routed to 0 violations. No release has been made.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, opt64 workload | at least 1.5 triangles a clock | 1.599 | bench `+test=workload`, sign-off bench of part_eco_4 |
| sustained rate, ECO RTL | at least 1.5 triangles a clock | 1.599 | sign-off bench of eco_part_2 |
| vertex path, stores preloaded | at least 1.6 triangles a clock | 1.816 | cycle model, `make model-cycle` |
| primitive read to `setup_data` | at most 9 cycles | 8; idle-engine rule (C + 12) met with no cycle to spare | bench `+test=latency` |
| partition cells | about 26,000 | 26,510 synthesized; 33,963 routed | part_route_4, part_eco_4 |
| top's own cells | about 25,000 (plan; requirements' first estimate 14,000) | 27,568 synthesized; 33,485 placed; 35,091 routed | top_route_5 |
| cells in all | about 233,000 (plan) | 239,648 synthesized; 306,795 routed | part_route_4, top_route_5 |
| macros | 144 | 144 (8 x 18) | part_eco_4 |
| partition utilization | 52% within 2 points | 51.6% routed (cells, macros and taps over core) | part_eco_4 |
| partition die | 18,400 to 19,000 um2 | 18,699 um2 | part_eco_4 |
| block aspect, channels | about 2.2:1; channels at most 12 um | 2.22:1 (669.2 x 301.3 um); channels 4.32 um | top_route_5 |
| scan chains | at most 1,500 flops each | partition 5 x 1,031 or 1,032 and 40; the top's 9,952 flops in 7 x 1,417 and 33; the shift simulation passes all 56 | part_eco_4, top_route_5 |
| setup at SS, partition | 0 or better | +10.7 ps (sign-off, func; shift +696.9 ps) | part_eco_4 |
| hold at FF, partition | 0 or better | +9.7 ps (sign-off) | part_eco_4 |
| port skew, partition | at most 44.45 ps | 26.6 ps (sign-off) | part_eco_4 |
| clock slew, partition | at most 60 ps at TT | 99.4 ps on 3 pins (open) | part_eco_4 |
| pin slew, partition | at most 320 ps | 31 pins over, worst 516.7 ps (open) | part_eco_4 |
| setup at SS, top | 0 or better | -84.5 ps (sign-off, 1,151 endpoints, the spine's merge chain; open); with the flow's early column branches -4.6 ps, met after the top's ECO stage (sign-off slack group only) | top_route_5, top_route_6, top_eco_2 |
| hold, top | 0 or better | +16.5 ps at SS, +0.6 ps at FF (sign-off) | top_route_5 |
| port skew, top | at most 44.45 ps | 24.7 ps (sign-off) | top_route_5 |
| flat timing | 0 or better | setup -84.5 ps at SS; hold +7.8 ps at SS, -0.3 ps at FF on one path (open); views within 10 ps of flat but one shift-mode path (23.9 ps) | top_route_5 |
| clock at the partitions' pins | within 27 ps of each other and of the top's registers | 6.0 ps apart; partitions 8.0 to 14.2 ps before the top's mean | top_route_5 |
| routing, partition | no violation | 0 router violations; DRC and LVS pass | part_eco_4 |
| routing, top | no overflow, no violation | no overflow, 0 router violations; DRC and LVS pass | top_route_5 |
| SLVT share | at most 28% | 1.4% overall (partition 1.1%, top 4.3%) | part_eco_4, top_route_5 |
| static IR drop, partition | 1.0% | 0.93% (sign-off; macro power as specified, an estimate) | part_eco_4 |
| static IR drop, top | 2.0% (the requirements' 3% a rail, shared) | VDD 8.74%, VSS 6.32% at the partitions' pins (sign-off, partition power counted, macro power as specified, an estimate; open); 2.44% and 2.51% on the grid and bump map now in the flow (sign-off ir group only) | top_route_5, top_route_7 |
| hold cells | about a tenth of the flops | partition 2,617 at the tree, 741 at global route, 610 in the ECO rounds (5,227 flops); top 119 after the tree and 2 at global route (9,952 flops) | part_route_4, part_eco_2, part_eco_3, top_route_5 |
| ECO changed cells | at most 3% of the partition's | 0.60% (205 of 33,963) | eco_part_2 |
| hold, top with the ECO partition | 0 or better | -2.1 ps at FF on 4 `ms_data` inputs (sign-off, open); flat -5.5 ps at FF on 14 | eco_top_1 |
| coverage | 90% lines and branches | 99.4% lines, 99.5% branches (partition) | part_eco_4 |
| mutants caught | 26 of 30, 14 of 20 in control | 86.7% (partition), 90% in control | part_eco_4 |
| sign-off | SIGNOFF PASS | partition SIGNOFF OPEN (clocks, electrical); top SIGNOFF FAIL on three stale pending rows (removed since), with slack, IR and levels open, 23 check groups passing; ECO partition SIGNOFF FAIL on its stale record row (removed since), clocks and electrical open; top with the ECO partition SIGNOFF OPEN (slack, IR, levels), 26 check groups passing | part_eco_4, top_route_5, eco_part_2, eco_top_1 |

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
with its floorplan, scan-chain and SDC rules, `signoff run --early` on the
placed partition and on the top's synthesized netlist, and the rule scripts on
bad inputs. It ends with `N passed, M failed`.

Other targets: `make bench` (the bench runs), `make model` (cycle model and
Murphi models), the partition's flow `make part-synth part-floorplan
part-place part-cts part-grt part-route part-final`, its ECO stage `make
part-eco-parasitics part-eco part-eco-round2 part-eco-round3` (repair on the
routed database with the sign-off parasitics, in the third round also long
clock leaves and nets split by location, the changed nets routed again, the
result installed as the partition's final database), its views `make part-abstract`
(abstract LEF, Liberty models for SS, TT and FF in func, shift and the flow's
mode, netlist, SPEF and GDS in build/mpa_part/views, one mode and corner a
session), the top's flow `make top-synth top-floorplan top-place top-bumps
top-cts top-grt top-route top-final`, its ECO stage `make top-eco-parasitics
top-eco` (the clock branches matched again on the routed wires, repair, the
changed nets routed again), a design-time IR estimate of the top's grid
`make top-ir-estimate`, the late ECO `make eco-rtl eco-bench eco-part
eco-part-count eco-part-views eco-top-gds` (eco/) and the hand-off views
`make handoff`.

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
and runs outside CI. `SIGNOFF_RELEASE=1 make signoff` is the release run: every
sign-off run writes its figures to runs/signoff.csv (`--record`), and the ECO
partition and the top with it are then judged again with `--release` (an
open item fails) in build/signoff/mpa_part_eco_release and
mpa_top_eco_release. The command refuses the two flags together, since a
release compares its figures with the record.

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
