# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/release_9/top_final.png" width="600" alt="routed top">

The routed top after its ECO stage (runs/release_9): eight partitions in two rows, the lower row
mirrored, the spine between them with each column's register stacks under
its partitions' `pair_data` pins, and the output FIFO at the east end
against the setup pins. The clock ports enter on the north edge above the
root of the clock H-tree (runs/release_9/top_clock_tree.png), and
runs/release_9/part_final.png shows the routed partition.

## Status

The design is not signed off. The latest release run, release_11
(runs/README.rst, release_11), signs off the partition; the ECO partition,
the top and the top with the ECO partition fail. It ran `SIGNOFF_RELEASE=1
SIGNOFF_FROM=eco-round5 make signoff` on a clean checkout of 3cf37d3 (moved
to d91798f before its late ECO and to da8a006 before its top ECO), with
release_10's partition stages up to the fourth ECO round kept.

- Partition (`mpa_part`, release_11): **SIGNOFF PASS**, 28 groups. Setup
  +10.4 ps at SS, hold +5.2 ps at FF, port skew 27.0 ps at SS, clock slew
  44.7 ps at TT with no pin over 60 ps (the fifth ECO round moved
  `u_link_rx/input_beat[112]`/CLK to another leaf), no pin over the slew
  limit, drop 0.93% VDD and 0.75% VSS. `scan_en` is met at all 5,227 pins
  (+4,930 ps setup, +57.8 ps hold at SS). Scan shift (6 chains) and the
  reset simulation pass.
- Late ECO and ECO partition (`mpa_part_eco`, release_11): **SIGNOFF
  FAIL** on setup -181.0 ps at SS (375 endpoints) and on slew at two pins.
  698 of 33,611 placed cells changed (2.08%, with rewired cells). Before its
  route the change met setup (+3.4 ps); the route laid the new and changed
  nets through a congested region with long detours (a new net of pins
  6 um apart came out 185.5 um long).
- Top (`mpa_top`, release_11): **SIGNOFF FAIL**, 28 groups pass (`levels`
  included), `slack` fails: setup -2.34 ps at SS on 12 `setup_ready`
  endpoints into output groups 6 and 7 (tns -10.1 ps). Hold +5.2 ps at FF
  and +6.8 ps at TT, port skew 39.7 ps at SS (limit 44.45 ps), clock slew
  37.0 ps at TT, drop 1.05% VDD and 1.03% VSS (an estimate). `scan_en` is
  met at all 10,016 pins; scan shift (56 chains), the reset simulation and
  the targets pass.
- Top with the ECO partition (`mpa_top_eco`, release_11): **SIGNOFF FAIL**
  on the same setup and on `levels` (the ECO partition's FAIL).
- Flat timing (release_11): fails only func setup at SS, -2.3 ps on the
  same 12 endpoints, so it agrees with sign-off; its view comparison
  passes (6.2 ps at most, limit 10). With the ECO partition it reads the
  ECO's -181.0 ps.

What is open:

- The late ECO's route. On the same partition and change its outcome
  ranged from -61 to -338 ps after the route over five tries (route windows
  of two kinds, placement padding, stronger taps; runs/README.rst,
  release_11). In each, the weak record registers' output nets, laid again
  because each gains a tap, and the taps are the worst steps.
- The top's `setup_ready` window. In release_11 the output groups' worst
  paths lie between +9.4 ps (group 3) and -2.3 ps (group 6) at SS, and hold
  on the same port's paths leaves +6.8 ps at TT. The top ECO's new tree sizing (da8a006) took release_11's first
  round from -5.8 to +0.8 ps on its own timing, but the second round read
  -2.5 ps on the first round's extraction.
- signoff/pending lists no sign-off row: these misses are the design's,
  not the command's, and its one open item is the project's own flat
  timing.

The last release run that signed off all four builds, release_9
(`SIGNOFF_RELEASE=1 make signoff` from a clean checkout of 63bb686, build/
under /var/cache and empty; runs/README.rst, release_9), did so under
constraints in which no sign-off mode timed `scan_en` (func held it at 0
and shift at 1). Since f325ef2 the shift mode times it as data to every SE
pin, clock gate test enable and partition `scan_en` pin, and the ECO count
includes rewired cells. release_9's figures:

- Partition (`mpa_part`, release_9): **SIGNOFF PASS**, 28 groups. Setup
  +10.8 ps at SS, hold +10.1 ps at FF, port skew 21.4 ps at SS, clock slew
  47.1 ps at TT, no pin over the slew limit, drop 0.94% VDD and 0.75% VSS.
  Scan shift (6 chains) and the reset simulation pass.
- Late ECO and ECO partition (`mpa_part_eco`, release_9): **SIGNOFF PASS**,
  29 groups. 479 of 33,317 placed cells changed (1.44%, limit 3%); outline,
  pins and macros unchanged; setup +1.1 ps, hold +2.1 ps, port skew
  36.8 ps at SS.
- Top (`mpa_top`, release_9): **SIGNOFF PASS**, 29 groups. Setup +1.0 ps
  at SS, hold +3.5 ps at FF, port skew 37.3 ps at SS, clock slew 36.4 ps at
  TT, drop 1.09% VDD and 0.97% VSS (an estimate). The top with the ECO
  partition: **SIGNOFF PASS**, 29 groups.
- Own scripts (release_9): scan shift of all 56 chains, the reset
  simulation and the targets pass at both builds. Flat timing fails on
  the frozen build: func setup -6.2 ps at SS on 114 endpoints that cross
  no partition pin. With the ECO partition every flat slack is met
  (+0.1 ps setup at SS). The miss came from the port budgets' reference:
  flat timing counted from every register, the partitions' included, and
  sign-off from the top's own, which sit about 9 ps earlier at SS (dev_10).
  Since d553a47 flat timing counts as sign-off does; on dev_10's top before
  its ECO stage it then reads the same TNS as the stage's own timing
  (-521.0 against -522.7 ps). At both builds the view comparison puts the
  partitions' `credit` to `ms_credit` paths at FF 13.3 to 14.0 ps from flat
  timing (limit 10 ps). With one reference on both sides the gap stays
  (13.2 ps, dev_10). It lies in the 26 um wire between the partition's
  `ms_credit` port buffer and its pin, whose far-end slew the view's output
  arc does not see. Since 59169a6 every output port buffer farther than
  10 um from its pin is moved to it after global placement; in release_10
  and release_11, the runs routed with it, the view comparison's largest gap
  is 5.9 and 6.2 ps.

release_9 carries, over release_8: the partition's fifth ECO round
(22ebf78; it ran and found nothing to mend, since the fourth round's result
met both corners), the late ECO's re-route of slow nets and its SLVT swaps
of frozen gates on paths that still miss (35617c4; no net needed the
re-route, 7 frozen gates were swapped, and setup went from the changed
cells' -2.5 ps in release_8 to +1.1 ps here), and the top ECO's east branch
balance with setup repair on every failing endpoint (294dad9, 1fab569; on
release_7's top, runs east_shift_2, port skew 37.5 ps at SS with setup
-4.5 ps and hold -7.1 ps left for its second round).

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
| setup at SS, partition | 0 or better | +10.4 ps (sign-off); ECO partition -181.0 ps (fails) | release_11 |
| hold at FF, partition | 0 or better | +5.2 ps (sign-off); ECO partition +5.4 ps on its own timing | release_11 |
| clock slew, partition | at most 60 ps at TT | 44.7 ps, no pin over; port skew 27.0 ps | release_11 |
| pin slew, partition | at most 320 ps | none over (worst 295 ps at SS); ECO partition 2 pins over (472 ps at `eco_keep_3/B`, fails) | release_11 |
| setup at SS, top | 0 or better | -2.34 ps on 12 `setup_ready` endpoints (fails; sign-off); +1.0 ps in release_9 | release_11, release_9 |
| hold, top | 0 or better | +5.2 ps at FF, +6.8 ps at TT (sign-off) | release_11 |
| clocks, top | slew 60 ps, port skew 44.45 ps | slew 37.0 ps; port skew 39.7 ps | release_11 |
| flat timing | 0 or better | func setup -2.3 ps at SS on the same 12 endpoints as sign-off (fails), hold +5.0 ps at FF; views within 6.2 ps of flat (limit 10); ECO build -181.0 ps | release_11 |
| clock at the partitions' pins | within 27 ps of each other and of the top's registers | 23.1 ps apart; partitions -10.8 to +12.3 ps from the top's mean | release_5 |
| routing, both levels | no overflow, no violation | 0 router violations; DRC and LVS pass | release_5 |
| SLVT share | at most 28% | 1.3% overall (partition 1.1%, top 3.1%) | release_5 |
| static IR drop, partition | 1.0% | 0.93% VDD, 0.75% VSS with the pins in five pieces (sign-off ir group; macro power as specified, an estimate) | release_11 |
| static IR drop, top | 2.0% (the requirements' 3% a rail, shared) | VDD 1.05%, VSS 1.03% (an estimate, partition power from its own run) | release_11 |
| ECO changed cells | at most 3% of the partition's | 2.08% (698 of 33,611, added, resized and rewired cells, each once); release_9's 479 of 33,317 (1.44%) left out reused spares and rewired cells | release_11 |
| `scan_en` timed in shift mode | every SE pin, setup and hold | partition 5,227 of 5,227 (+4,930 / +57.8 ps at SS); top 10,016 of 10,016 (+1,944 / +150.7 ps at SS) | release_11 |
| sign-off | SIGNOFF PASS | release_11 (`scan_en` timed): partition PASS; ECO partition FAIL (setup -181.0 ps, slew); top FAIL (setup -2.34 ps); top with the ECO partition FAIL (setup, `levels`); release_9 passed all four with `scan_en` untimed | release_11, release_9 |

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
