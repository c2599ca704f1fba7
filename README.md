# Jijiga-PA meshlet primitive assembler

Jijiga-PA is the meshlet primitive assembler of one shader engine. Each of the
engine's eight mesh-shader cores writes finished meshlets into its own hardened
partition (`mpa_part`), which stores them, culls and pairs the triangles and
fetches their vertex positions, two triangles a clock. The top (`mpa_top`)
merges the partitions' streams back into submission order onto an 832-bit link
to the setup unit, returns buffer releases to the dispatcher and carries an
8-bit control ring. The design is ASAP7 at 1.125 GHz (889 ps at SS), built
with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="runs/release_5/top_final.png" width="600" alt="routed top">

The routed top (runs/release_5): eight partitions in two rows, the lower row
mirrored, the spine between them with each column's register stacks under
its partitions' `pair_data` pins, and the output FIFO at the east end
against the setup pins. The clock ports enter on the north edge above the
root of the clock H-tree (runs/release_5/top_clock_tree.png), and
runs/release_5/part_final.png shows the routed partition.

## Status

The design is **not signed off**. Neither level has SIGNOFF PASS.

Every figure below comes from the release run release_5: one
`SIGNOFF_RELEASE=1 make signoff` from a clean checkout of ba413a0, with
build/ linked under /var/cache and empty, which built both levels with the
fourth partition ECO round, the late ECO and the hand-off views and ran
every check (runs/release_5, 6 h 0 min). Its summary lists seven failed
steps: the sign-off runs of the top, the top with the ECO partition and
the ECO partition, both `--release` runs and flat timing on both builds.

- Partition (`mpa_part`): SIGNOFF OPEN, 26 check groups passing, setup
  +3.6 ps at SS and hold +7.8 ps at FF in both modes among them. Clock slew
  (106.7 ps at TT on 4 pins of one leaf that also drives the macros' clock
  buffers) and pin slew (14 pins, worst 518.6 ps: wires into the fourth
  round's halfway buffers from SDFHx1 scan flops, scan links and hold
  buffers in the link receiver) stay open.
- Top (`mpa_top`): SIGNOFF FAIL. Setup now meets (+0.03 ps at SS, hold
  +0.07 ps at FF), so its pending row has to go; clocks fail on port skew
  (51.2 ps at SS against 44.45 on 41 of 896 port registers, the output
  register's groups at the east end), which this build brought in and
  which is now listed. The static drop (2.44% on VDD, 2.51% on VSS against
  2.0%) and levels, which follows the partition, stay open.
- Late ECO: 181 of 33,845 placed cells changed (0.53%, limit 3%), outline,
  1,000 pins and 18 macros unchanged. The ECO partition meets setup
  (+8.3 ps) and hold (+6.9 ps); its run fails only on its slack row, which
  nothing fails under any more and which is now taken out, and is
  otherwise open on the frozen partition's clock and pin slew (5 pins).
  The top with the ECO partition reads as the top.
- Release bars: `signoff run --release` on `mpa_part_eco` and `mpa_top_eco`
  both read SIGNOFF FAIL on the open items and the met slack rows
  (runs/release_5/release_part_eco.txt, release_top_eco.txt).
- Own scripts: scan shift passes all 56 chains and the reset simulation
  passes at both levels on both builds; every target of the targets script
  is met. Flat timing meets every slack (setup +1.5 ps at SS, hold +3.9 ps
  at SS and +5.0 ps at FF; with the ECO partition +3.7, +0.3 and +2.6 ps),
  but its view comparison fails on 4 paths (one `ms_data` hold path
  10.1 ps apart, two shift paths to `scan_out` 33.5 and 35.1 ps apart).

Since release_5:

- release_6, the next release run (clean checkout of 53a4cf9), stopped in
  the partition's fourth ECO round: its legalizer found no room by the
  north edge's full rows on eight tries (runs/README.rst, release_6). Each
  retry now lets cells move further (9d4ad22).
- The fourth round also moves a register whose clock pin lies far from
  its leaf to a nearer leaf of the same parent (c1706ac). On release_6's
  build continued with both changes (dev_6, development checkouts),
  every partition check passes: clock slew 57.8 ps at TT, no pin over
  the slew limit, setup +13.9 ps at SS, hold +6.2 ps at FF, and
  `SIGNOFF PASS mpa_part` with the partition's clocks and electrical
  rows out of the pending list (runs/dev_6). A clean run of the partition's
  stages at c1706ac (clean_7, not a whole `make signoff`) then missed
  clocks again: clock slew 62.0 ps at TT on 3 pins and port skew 46.4 ps on
  one register. Its electrical, setup (+9.9 ps) and hold (+9.7 ps) pass.
  The clocks row is back in the pending list; the figures above are still
  release_5's.
- dev_6's top (development chain, no late ECO): hold -3.6 ps at FF on 5
  endpoints, port skew 50.4 ps, IR as before; flat timing's view comparison
  passes (worst 5.6 ps apart), and flat hold misses the same 3.6 ps.
- The top's port skew is traced (runs port_skew_1): `setup_ready`'s
  budget and the port skew limit leave the output register a window about
  15 ps wide, against 24.4 ps of spread across its clock branch's leaves.
  One ECO trial (port_eco_1, off in the flow) made it 46.6 ps but broke
  setup and hold.
- The partition's views carry the clock pin's slew, and the flat
  comparison takes a port budget's reference out of a hold slack with the
  right sign (runs views_1). On release_5's build that leaves only the two
  `scan_out` paths, 23.1 and 24.6 ps apart (runs views_2). The stitch's
  scan_out buffers now sit at their pins (9d4ad22); no top has been built
  with that yet. An option to keep the partition's clock nets between
  buffers on M4 to M6 is in the flow but off (runs part_grt_7).

signoff/pending gives each open item with its figure and cause.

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
| setup at SS, partition | 0 or better | +3.6 ps (sign-off); ECO partition +8.3 ps | release_5 |
| hold at FF, partition | 0 or better | +7.8 ps (sign-off); ECO partition +6.9 ps | release_5 |
| clock slew, partition | at most 60 ps at TT | 106.7 ps on 4 pins (open) | release_5 |
| pin slew, partition | at most 320 ps | 14 pins over, worst 518.6 ps (open); ECO partition 5 pins | release_5 |
| setup at SS, top | 0 or better | +0.03 ps | release_5 |
| hold, top | 0 or better | +0.07 ps at FF (sign-off) | release_5 |
| clocks, top | slew 60 ps, port skew 44.45 ps | slew passes; port skew 51.2 ps on 41 of 896 port registers at the east end (fails, now listed) | release_5 |
| flat timing | 0 or better | setup +1.5 ps at SS, hold +3.9 ps at SS and +5.0 ps at FF; with the ECO partition +3.7, +0.3, +2.6 ps; views apart on 4 paths (open) | release_5 |
| clock at the partitions' pins | within 27 ps of each other and of the top's registers | 23.1 ps apart; partitions -10.8 to +12.3 ps from the top's mean | release_5 |
| routing, both levels | no overflow, no violation | 0 router violations; DRC and LVS pass | release_5 |
| SLVT share | at most 28% | 1.3% overall (partition 1.1%, top 3.1%) | release_5 |
| static IR drop, partition | 1.0% | passes (sign-off ir group; macro power as specified, an estimate) | release_5 |
| static IR drop, top | 2.0% (the requirements' 3% a rail, shared) | VDD 2.44%, VSS 2.51% (open; an estimate, partition power from its own run) | release_5 |
| ECO changed cells | at most 3% of the partition's | 0.53% (181 of 33,845: 96 added, 85 resized) | release_5 |
| sign-off | SIGNOFF PASS | partition OPEN; top FAIL (port skew, and its met slack row); ECO partition FAIL (its met slack row), open otherwise; top with the ECO partition as the top; both `--release` runs FAIL | release_5 |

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
part-eco-parasitics part-eco part-eco-round2 part-eco-round3 part-eco-round4`
(repair on the routed database with the sign-off parasitics, in the third
round also long clock leaves and nets split by location, in the fourth long
single wires buffered halfway with the changed nets timed on placement
estimates, the changed nets routed again, the result installed as the
partition's final database), its views `make part-abstract`
(abstract LEF, Liberty models for SS, TT and FF in func, shift and the flow's
mode, netlist, SPEF and GDS in build/mpa_part/views, one mode and corner a
session), the top's flow `make top-synth top-floorplan top-place top-bumps
top-cts top-grt top-route top-final`, its ECO stage `make top-eco-parasitics
top-eco top-eco-round2` (repair on the sign-off parasitics, the changed nets
routed again; the second round runs on the first's own extraction and
changes nothing if setup and hold are met there), a design-time IR estimate of the top's grid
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
