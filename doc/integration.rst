Integration notes
=================

The meshlet primitive assembler is one hard block, ``mpa_top``, with eight
copies of the hardened partition ``mpa_part`` inside (``u_part0`` to
``u_part7``). Chip integration places ``mpa_top`` in the shader engine as a
macro. It connects the eight mesh-shader links on the north and south edges,
the setup link on the east edge and the dispatcher link on the west edge, and
it feeds power from the bumps on M9. The Interface specification gives
the behaviour of every port.

Neither level is signed off yet. Each figure below names the run that gave
it, and the run record (Runs) has the details.

Outline and pins
----------------

The block is 669.2 x 301.3 um, 2.22:1, with partitions of 149.904 x 124.74 um
and channels of 4.32 um (top_route_5).

The top routes signals on M2 to M7 and the partitions on M2 to M6. M8 and M9
carry power only. The block has 2,153 pins (top_place_25):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placement
   * - north
     - ``ms_valid``, ``ms_data``, ``ms_credit`` of cores 0 to 3
     - M5
     - each pin straight over the partition pin it feeds
   * - north
     - ``clk_core``, ``clk_ring``
     - M5
     - at the middle channel, between ``u_part1`` and ``u_part2``, above the
       root of the clock H-tree
   * - south
     - ``ms_valid``, ``ms_data``, ``ms_credit`` of cores 4 to 7
     - M5
     - as on the north edge, for the mirrored lower row
   * - east
     - ``setup_valid``, ``setup_data``, ``setup_ready``, ``ring_out``,
       ``scan_out[55:0]``, ``scan_in[7:0]``
     - M4
     - in bit order over 260 um centred on the spine, the lower half of
       ``setup_data`` to the south and the upper half to the north
   * - west
     - ``disp_valid``, ``disp_data``, ``disp_ready``, ``ring_in``,
       ``rst_core_n``, ``rst_ring_n``,
       ``scan_en``, ``scan_in[55:8]``
     - M4
     - by the flow's pin placer, against the cells it has placed

The setup unit's receiving registers should sit close to the east edge. The
setup link leaves the block 311 ps of the 889 ps period, and its budget
counts from the mean clock arrival at the registers on both sides.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - registers
   * - ``clk_core``
     - 889 ps (1.125 GHz)
     - 10 ns
     - everything but the ring
   * - ``clk_ring``
     - 5 ns (200 MHz)
     - 10 ns
     - the ring nodes and the ring side of each handshake

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold
uncertainty 8 ps in every mode. In scan mode (``shift``) both clocks run at
10 ns from the tester, in phase, and ``scan_en`` is timed as data like the
other scan ports, because it switches between shift and capture in every
pattern.

Port budgets count from the mean clock arrival at the block's registers, so
the insertion delay is common to both sides of a port path. The engine's tree
must therefore reach the neighbours' registers at the same time as the
block's registers. At SS the mean ``clk_core`` arrival inside a partition is
265.0 ps after its clock pin, 200.8 ps at TT and 165.2 ps at FF, and its
``clk_ring`` latency is 52.4 ps at SS (the views of part_eco_4, late arrival
at the flops). The top drives every partition and its own registers from
one structure: a trunk from the ports on the north edge, an H-tree along the
spine, and a tap in each column and at both ends whose branches are matched
to the partition's latency. Its registers' mean arrival is 581.1 ps at SS
(top_route_5, flat timing), so ``clk_core`` must enter the block about
581 ps ahead of the neighbours' register clock.

On the routed top the partitions' ``clk_core`` pins are reached between
322.8 and 328.8 ps at SS, and each partition's mean register arrival lies
8.0 to 14.2 ps ahead of the top's, within the 27 ps that the targets allow
(top_route_5).

Budgets
-------

Every port of either level is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
5 fF in the SDC. Derates are 5% on cells and nets, early and late, and 10% on
the register-file macros. Every minimum delay is 0.

.. list-table:: Top ports, functional mode
   :header-rows: 1

   * - ports
     - clock
     - delay outside (ps)
     - left inside (ps)
   * - ``ms_valid``, ``ms_data``, ``ms_credit``
     - ``clk_core``
     - 355
     - 534
   * - ``setup_valid``, ``setup_data``, ``setup_ready``
     - ``clk_core``
     - 578
     - 311
   * - ``disp_valid``, ``disp_data``, ``disp_ready``
     - ``clk_core``
     - 445
     - 444
   * - ``ring_in``, ``ring_out``
     - ``clk_ring``
     - 2000
     - 3000
   * - ``rst_core_n`` / ``rst_ring_n``
     - ``clk_core`` / ``clk_ring``
     - 355
     - into the reset synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 355
     - ``scan_en`` and ``scan_in`` are held at 0, ``scan_out`` is not timed

In shift mode every port of the top has 4000 ps outside.

The partition's budgets are its share of the top's, after the top's port
buffer and wire. They are handed off as the partition's SDC, and the design
plan (section Budgets) derives them.

.. list-table:: Partition ports, functional mode
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``ms_valid``, ``ms_data`` / ``ms_credit``
     - ``clk_core``
     - 400
     - 400
   * - ``pair_valid``, ``pair_data``
     - ``clk_core``
     -
     - 450
   * - ``pair_head_valid``, ``pair_head_seq``
     - ``clk_core``
     -
     - 600
   * - ``pair_turn``, ``pair_stop``
     - ``clk_core``
     - 600
     -
   * - ``rst_core_n``
     - ``clk_core``
     - 200
     -
   * - ``ring_in``, ``rst_ring_n`` / ``ring_out``
     - ``clk_ring``
     - 2500
     - 2500
   * - ``scan_en``, ``scan_in[4:0]`` / ``scan_out[4:0]``
     - ``clk_core``
     - 400
     - 400
   * - ``scan_in[5]`` / ``scan_out[5]``
     - ``clk_ring``
     - 2500
     - 2500

In shift mode every partition port has 4000 ps outside.

Timing status
-------------

In the release run release_5 the partition's sign-off run after its four
ECO rounds meets setup at SS by 3.6 ps and hold at FF by 7.8 ps in both
modes; its clock slew (106.7 ps at TT on 4 pins) and pin slew (14 pins)
stay open. The top meets setup at SS by 0.03 ps and hold at FF by 0.07 ps,
with no room to spare, and fails port skew at SS (51.2 ps against 44.45)
on the output register's groups at the east end. Flat timing across both
levels with every partition's parasitics meets every slack (setup +1.5 ps
at SS, hold +3.9 ps at SS and +5.0 ps at FF). The partition's func and
shift views as that run wrote them agree with flat timing within 10 ps on
every compared path but one ``ms_data`` hold path (10.1 ps) and two
shift-mode paths to ``scan_out`` (about 35 ps, with 4.4 ns of slack); the
views as the flow now writes them leave the two ``scan_out`` paths, 23.1
and 24.6 ps apart, where a BUFx2 drives a long top wire (runs views_2).
The timing model of an output driven so reads early by that much.

Resets and scan
---------------

Both resets are asynchronous at the ports and synchronized inside. The cores'
link senders, the dispatcher and the setup unit must take the same core reset
and follow the rules of the Interface specification (sections Credits after a
core reset and Resets). In short, with R the first ``clk_core`` edge at which
``rst_core_n`` is high, each link sender is out of reset by edge R+15 and
counts no credit before edge R+6, and the setup unit and the dispatcher ignore
``setup_valid`` and ``disp_valid`` until edge R+6. The ring master holds
``ring_in`` at 8'h00 during a ring reset and starts a frame at edge R+5 or
later, with R counted on ``clk_ring`` in the same way.

The block has 56 scan chains, eight of the top's own and six for each
partition, at most 1,500 flops each. Chains 0 to 6 of the top are on
``clk_core`` and chain 7 on ``clk_ring``. Chain 8 + 6p + k is chain k of
``u_partp``, whose chains 0 to 4 are on ``clk_core`` and chain 5 on
``clk_ring``. A partition's chains hold 5 x 1,031 or 1,032 and 40 flops
(part_eco_4), and the top's own 9,952 flops sit in seven chains of 1,417 on
``clk_core`` and one of 33 on ``clk_ring`` (top_route_5). The scan flop has
only an inverted output, so a chain of odd length delivers its input
inverted. ``scan_en`` is also the test enable of every clock gate and must be
low in functional operation. The chain lists are in
reports/asap7/NAME/base/scan_chains.txt of each level's build.

Power
-----

The block's VDD and VSS pins are its M9 straps, 1.5 um wide and 1.0 um apart
at a pitch of 5 um a pair. We model the feed as a 40 um staggered array of
132 bumps with 16 um pads, 66 of each net (``make top-bumps``), and sign-off's
IR check feeds the grid there. The array is shifted so that a bump lies
within 7.2 um of every partition column's centre line, and in each row the
bump nearest a centre line and its neighbour across it carry opposite nets.
The chip's bump map must keep these positions and nets, or the top's IR
drop has to be judged again.

.. list-table::
   :header-rows: 1

   * - layer
     - top
     - partition
   * - M1, M2
     - rails under the top's own cells
     - rails
   * - M5
     - 0.12 um pairs every 5.4 um
     - 0.12 um pairs every 2.7 um, every 2.16 um over the register files
   * - M6
     - 0.288 um pairs every 10.8 um, one more pair over the middle of the
       spine, and the core ring
     - 0.288 um pairs every 5.4 um, cut in five pieces across the width
       (0.576 um cuts midway between the top's M7 straps), which are the
       partition's power pins
   * - M7
     - 0.544 um straps at a fourteenth of the column pitch (11.016 um) and
       seven more about each partition's centre line, joined to its M6 pins,
       and the core ring
     -
   * - M8
     - 2.0 um straps 1.0 um apart, VDD and VSS alternating, every 6 um
     -
   * - M9
     - 1.5 um straps 1.0 um apart, every 5 um a pair, the block's power pins
     -

The static IR-drop limit of 3% a rail is shared between the levels because
their drops add. A partition may drop 1.0% from its M6 pins, and the top 2.0%
from the bumps to its own cells and to the partitions' pins. Sign-off takes
each 64x64 register file at 1.5 mW and each 128x64 at 2 mW.

The partition drops 0.93% from its pins (part_eco_4) and draws 146.3 mW on
the bench's workload. The top's sign-off counts that power at the middle of
each of the partition's M6 pin shapes. With whole-width pins those all lay
on the partition's centre line, and the top dropped 2.44% on VDD and 2.51%
on VSS there (runs top_route_7, sign-off's ir group), against 2.0%, with M8
and M9 at the deck's widest and closest. In five pieces the same current
comes in over the partition's width: on a top rebuilt with the cut pins the
top's sign-off read 1.12% on VDD and 0.97% on VSS, and the partition's own
run 0.94% and 0.75% (runs top_ir_3; estimates, with the partition's power
from its own run).

Estimates
---------

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
typical view only. Their timing is derated by 10% at every corner, and their
power is taken as stated above. Every figure that rests on them is an
estimate: the partition's timing models at all three corners, every timing
figure of either level and of flat timing, the partition's clock latency, and
the power and IR-drop figures.

Views
-----

``make handoff`` collects the views into build/handoff, with a README and a
MANIFEST of every file's size and SHA-256. It fails, naming the file, when an
input is missing, empty or older than the database it was written from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - gds/mpa_top.gds
     - the block's GDS, the top merged with the partitions
   * - lef/mpa_part.lef
     - the partition's abstract
   * - lib/mpa_part_{ss,tt,ff}.lib
     - the partition's timing models for both modes, which the top's flow and
       sign-off read
   * - lib/mpa_part_{func,shift}_{ss,tt,ff}.lib
     - the partition's timing models of one mode each
   * - lib/mpa_part_latency_{ss,tt,ff}.txt
     - the mean clock arrival at the partition's registers (ps)
   * - netlist/mpa_top.v, netlist/mpa_part.v
     - the final netlists, as sign-off wrote them from the routed databases
   * - spef/mpa_{top,part}_{SS,TT,FF}.spef
     - sign-off's extraction of each level at each corner
   * - sdc/mpa_top*.sdc, sdc/mpa_part*.sdc, sdc/mpa_flat*.sdc
     - the constraints of each level by mode, and the flat set that reads both
       levels together

Each mode file sources its level's base file from the same folder, and the
base files source /opt/signoff/sdc.tcl (``at_mean_arrival``), which comes with
the sign-off tools and is not in the hand-off. A flat session reads the
partition's SPEF once for each instance.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - command
     - writes
   * - ``make part-synth part-floorplan part-place part-cts part-grt
       part-route part-final``
     - the routed partition and its GDS in build/mpa_part
   * - ``make part-abstract``
     - the partition's LEF, timing models and latency in build/mpa_part/views
   * - ``make top-synth top-floorplan top-bumps top-place top-cts top-grt
       top-route top-final``
     - the routed top and the merged GDS in build/mpa_top
   * - ``signoff run signoff/mpa_part.toml``, then ``signoff/mpa_top.toml``
     - each level's final netlist and SPEF under build/signoff/NAME
   * - ``make signoff``
     - all of the above from a clean checkout, with the project's own checks
   * - ``make handoff``
     - build/handoff from the builds above
   * - ``make handoff HANDOFF_ECO=1``
     - build/handoff from the ECO partition (build/mpa_part_eco), the top
       merged with it (build/mpa_top_eco) and their sign-off runs
   * - ``make handoff-bad``
     - a hand-off from an empty partition folder, which must fail on its LEF

The partition's views must come from the same database as the top's clock
tree, because the tree is balanced against the partition's latency. After a
partition rebuild the top is built again from ``top-synth``, since its
outline, its timing and its tree all read the views.
