Meshlet primitive assembler: design plan
=======================================

The meshlet primitive assembler sits between the mesh-shader cores of one shader
engine and its setup unit. Each core writes finished meshlets into its own
hardened partition, ``mpa_part``, over a 144-bit credit link. The partition stores
the meshlet, unpacks and culls its primitives, and fetches the three vertex
positions of every surviving triangle, two triangles a clock. The top,
``mpa_top``, merges the partitions' triangle streams back into submission order
onto an 832-bit link to the setup unit, returns buffer releases to the dispatcher
in the same order, and carries an 8-bit control ring through every partition.

The block is built in ASAP7 at 1.125 GHz (889 ps at the SS corner, 0.63 V,
100 C) with OpenROAD-flow-scripts and our own Tcl hooks. Everything seen at the
ports and registers is specified in the Interface specification; this document explains how
the design meets it and derives its main sizes and margins.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``mpa_part`` (partition), ``mpa_top`` (top, instances ``u_part0`` to ``u_part7``)
   * - clocks (SDC name = port)
     - ``clk_core`` 889 ps, ``clk_ring`` 5 ns, asynchronous to each other
   * - resets
     - ``rst_core_n``, ``rst_ring_n``, active low
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` timed as data)
   * - sizing parameter
     - ``PARTITIONS``, 6 to 8, default 8
   * - sign-off configurations
     - signoff/mpa_part.toml, signoff/mpa_top.toml

Normal operation
----------------

A core sends a meshlet as a header, its vertex positions and its primitive
records (the Interface specification gives the beats). The partition's link receiver
writes each beat into a small input FIFO and drains it into three stores: the
meshlet table (one entry per meshlet), the vertex store (512 positions) and the
primitive store (512 records). Each drained beat returns one credit. Once a
meshlet is stored in whole it can become the partition's head, which the
partition reports to the top.

The top's order control holds the sequence number it expects next. When some
partition reports that number as its head, the top grants it the turn with a
one-cycle pulse on ``pair_turn``. The partition then streams the meshlet's
triangle pairs onto the spine, where every partition's ``pair_data`` is ORed into
the output FIFO at the east end. Only the turn holder drives the spine, so the OR
never mixes two partitions. The turn ends when the meshlet's last pair reaches
the FIFO; the top then queues the meshlet's release for the dispatcher and moves
the expected number on.

Inside the partition, unpack reads four records a clock (one quad from each of
the two primitive macros), drops culled triangles, and pairs the survivors in
record order. Each pair has six slots, one per vertex, each with a 9-bit store
address (the meshlet's vertex base plus the index). The bank arbiter grants the
slots that can read this cycle, the eight vertex banks read, and the crossbar
moves the positions into the slot registers at the spine edge, which drive
``pair_valid`` and ``pair_data``.

Read path
~~~~~~~~~

Counted from the edge that loads the primitive read address of a partition that
holds the turn:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - 1
     - primitive macros read; records registered
     - partition, outer edge
   * - 2
     - cull, compaction and pairing, store addresses, address compares; pair
       queue (bypassed when empty)
     - partition
   * - 3
     - bank arbitration; bank read addresses registered at the macros
     - partition, bank channels
   * - 4
     - vertex macros read; bank read registers beside each bank
     - partition, bank channels
   * - 5
     - crossbar; slot registers drive ``pair_valid`` and ``pair_data``
     - partition, crossbar band and spine edge
   * - 6
     - spine OR into the output FIFO; the FIFO head is the output register
     - top, spine and east end

A triangle is therefore on ``setup_data`` six cycles after its record is read,
which leaves three cycles of the nine-cycle limit for a register that timing
may need. The RTL as built uses two of them (Status, Read path as built). Once a pair is issued from the pair queue it always reaches the FIFO,
because nothing after the issue point stalls. The final cycle counts of the RTL
are in the Status section.

Vertex store and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Position address a (9 bits) sits in row a[8:3] of bank a[2:0] XOR a[5:3] XOR
a[8:6]. With plain a[2:0] as the bank, a row-order mesh 8 vertices wide puts
both vertices of every vertical edge in one bank, and five of seven strips
conflict on every pair. The XOR fold spreads strides of 8 and 64 over the eight
banks while keeping the row as a[8:3], so each bank still holds one 64-entry
half of the store per macro pair. The cycle model (model/README.rst) gives the
figures for both mappings.

Slots with equal addresses in one pair read once. A slot whose address is held,
valid, in the previous pair's slot registers is taken from there (previous-pair
reuse). Held slots are invalid after a core reset, at the first pair of every
meshlet, and for an invalid triangle, so reuse never crosses a meshlet or a
reset. Of the remaining slots, two that need different rows of one bank
conflict: the arbiter grants slot j unless an earlier pending slot needs another
row of the same bank, which is 15 compares and one level of masking, so it
resolves in one cycle. A pair leaves when all six slots are filled, so a pair
that needs k rows of one bank costs k cycles.

Throughput
~~~~~~~~~~

One core link carries one beat a clock, and a 64-vertex meshlet of 124
triangles is 96 beats, so one core alone feeds at most 1.29 triangles a clock.
The engine meets 1.5 triangles a clock only because the dispatcher spreads
consecutive meshlets over the cores (round robin in the workload) and each
partition stores whole meshlets ahead of its turn. The vertex path itself must
reach 1.6 triangles a clock with its stores preloaded, to leave room for the
turn gaps. The figures from the cycle model and from the bench are in the Status
section.

Clocks
------

``clk_core`` clocks everything but the ring. ``clk_ring`` clocks the ring nodes
and the ring side of each node's handshake. The two are asynchronous. Every
crossing is either a two-flop synchronizer (``mpa_sync``) or data held stable
under a synchronized qualifier (the view enable going down, the status values
coming up), and the SDC bounds each with a maximum delay and removes only its
hold check.

Clock gates are our own wrapper (``mpa_clock_gate``) around the ASAP7 ICG, with
its test enable on ``scan_en``. They gate the wide registers: the input FIFO,
the bank read registers, the slot registers and the output FIFO entries. The
output register had gates as well until top_route_3 showed that their early
clock cost more than ``setup_ready``'s budget allows, and it now takes a
plain enable (Changes after freeze).

The SRAM clock pins are taken off the tree builder's macro tree and hung on the
register tree after it is built, so the macros are clocked with their registers.

Resets
------

Each raw reset is synchronized once in the top by two plain flops (so both
clocks run during reset) and sent to the top's logic and to every partition
through two more registers, the same number for all. Every flop is reset
synchronously or not at all, because ASAP7's scan flops have no asynchronous
reset. The wide data registers (FIFO entries, bank read registers, slot
registers) have no reset; their valid bits do.

A core reset alone discards every meshlet in flight and empties every queue.
The cores' link senders and the dispatcher take the same reset, so credits and
sequence numbers restart together. The partitions return their credits in a
fixed window after the reset (Interface specification, Resets), which gives every core a known
deadline to leave reset. After a core reset the partition's copy of the view
enable is invalid, and unpack waits before its first meshlet until the ring side
has delivered a value; the handshake runs continuously, so the delivery does not
depend on the ring side seeing a short core reset.

A ring reset alone returns the ring registers to their defaults and drops
frames in flight, while triangles keep flowing. The core side keeps its copy of
the view enable until the next handshake delivers the default.

Scan
----

Every flop is replaced by SDFH and stitched into chains of at most 1,500 flops,
each on one clock, so no lockup latch is needed. A partition declares six chains
(five on ``clk_core``, one on ``clk_ring``) and the top eight of its own (seven
and one), so the top has 8 + 6 x 8 = 56 chains. No chain ends on a
synchronizer's first stage. ``scan_en`` is also the clock gates' test enable.

Floorplan
---------

The block is a rectangle of about 2.2:1. The partitions sit in two rows of four,
the upper row (``u_part0`` to ``u_part3``, west to east) at R0 and the lower row
(``u_part4`` to ``u_part7``) mirrored about the x axis, so every partition's
output edge faces the central horizontal spine. Plain channels between columns
are at most 12 um wide. The mesh-shader links enter over their partitions on the
north and south edges; the setup link and ring-out leave on the east edge, and
the dispatcher link and ring-in enter on the west edge. Both clock ports enter
on the north edge at the middle channel, above the root of the clock H-tree.
The east end holds the output FIFO, the order control and the output register
against the setup pins.

Inside a partition the data runs from the outer edge to the spine edge. The
``ms_`` pins and the link receiver sit on the outer edge beside the two
primitive macros. The sixteen vertex macros form eight bank pairs in two rows of
four; in each pair the two macros face their pin edges into a shared channel
that holds the bank's address and read registers. The crossbar lies in the band
between the two rows, and the slot registers line the spine edge under the
``pair_`` pins. Macros stay at R0 and MY, never rotated.

Partitions route on M1 to M6 with their power pins on M6. The top routes signals
up to M7 and carries power on M8 and M9, joined to every partition's M6 pins.
The top's feed points are modelled as a 40 um staggered bump array. The 3%
static IR-drop limit is shared between the levels because their drops add:
1.0% inside a partition and 2.0% for the top. Sign-off draws a hardened
block's current at the middle of each of its pin shapes. With M6 pins the
whole width of the partition, that put each partition's 146 mW on its
vertical centre line, and the top dropped 2.44% on VDD and 2.51% on VSS
there (top_route_7) with M8 and M9 at the deck's widest. The partition's M6
straps, and so its pins, are therefore cut in five pieces across the width
(flow/scripts/part_pdn_pieces.tcl) on the routed partition, in its last ECO
round, so that placement and routing run on whole straps; the cuts midway between the top's M7
straps, so that each piece's current comes in over its own fifth of the
partition. The top's grid keeps seven M7 straps about each centre line
besides the regular ones, and the bump array shifted so that a bump of
each net lies close to every line. On a top rebuilt with the cut pins the
top's sign-off read 1.12% on VDD and 0.97% on VSS, and the partition's own
0.94% and 0.75% (runs top_ir_3, estimates: partition power from its own run
with macro power as specified).

The measured sizes (partition outline, spine height, channel widths) and their
derivations are in the Status section.

Budgets
-------

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay is common to both sides of a port path. The output and input
registers of a port must sit within the tree's balance.

.. list-table:: Top ports (the specification's)
   :header-rows: 1

   * - ports
     - delay outside (ps)
     - left inside (ps)
   * - ``ms_*``
     - 355
     - 534
   * - ``disp_*``
     - 445
     - 444
   * - ``setup_*``
     - 578
     - 311
   * - ``ring_*`` (on ``clk_ring``)
     - 2000
     - 3000

The setup link is the hard one. 889 - 578 - 27 ps of uncertainty leaves 284 ps,
less OCV, for the output register's clock-to-output (70 to 95 ps for SDFH at SS),
the port buffer and the wire. The output register therefore sits at the east
edge, and ``setup_ready`` only selects between next values that registered
state has computed a cycle ahead.

A partition gets its share of each top budget after the top's port buffer and
wire:

.. list-table:: Partition budgets
   :header-rows: 1

   * - partition ports
     - clock
     - input (ps)
     - output (ps)
     - derivation
   * - ``ms_valid``, ``ms_data``, ``ms_credit``
     - ``clk_core``
     - 400
     - 400
     - top's 355 plus about 45 for the top's port buffer and wire
   * - ``pair_valid``, ``pair_data``
     - ``clk_core``
     -
     - 450
     - from the slot registers to the column register under the pin, about
       40 um, with both clocks balanced at the column tap: the partition keeps
       412 ps for clock-to-output, the send gating and its output buffer, and
       the top's 450 ps cover the wire, the column's OR and its setup
   * - ``pair_head_valid``, ``pair_head_seq``
     - ``clk_core``
     -
     - 600
     - registered at both ends, about 600 um of spine wire in the top
   * - ``pair_turn``, ``pair_stop``
     - ``clk_core``
     - 600
     -
     - registered at the top, the same spine wire
   * - ``rst_core_n``
     - ``clk_core``
     - 200
     -
     - the top's last reset register sits beside the pin, so its
       clock-to-output and a short wire; the partition needs the rest for its
       own reset fan-out
   * - ``ring_*``, ``rst_ring_n``
     - ``clk_ring``
     - 2500
     - 2500
     - node-to-node paths through the top, half the ring period on each side
   * - ``scan_*``
     - shift
     - 4000
     - 4000
     - the top's shift budget

Every port has a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. Derates are 5% on
cells and nets, early and late, and 10% on the fakeregfile macros, which have a
typical view only; every macro figure is therefore an estimate. Setup
uncertainty is 27 ps and hold uncertainty 8 ps in every mode.

Flat timing across both levels, with every partition's parasitics, is the final
judge of these budgets.

Models
------

A Python cycle model (model/mpa_model.py) runs the partition's vertex path and
the engine on the project's workloads (tests/cases/gen_workload.py:
optimizer-ordered 64-vertex meshlets from a torus, an icosphere and a displaced
grid, and row-order tiles 8 and 16 vertices wide). It follows the pairing,
reuse, bank mapping and arbitration rules exactly and takes the turn gap as a
parameter. It leaves out ``pair_stop``, the output FIFO and the release queue
(the setup unit and dispatcher are always ready), resets and the ring.

Two Murphi models (model/murphi/, ``make model``) check the ordering protocol.
The message model has two cores, three meshlets, two credits per link, input
FIFOs of two, one table entry per partition, an output FIFO of three with
``pair_stop`` and a release queue of one; any message that a state does not
expect is an error. The pipeline model has the registers and depths of the RTL
from the head report to the FIFO, cycle by cycle. Both check order, loss,
duplication, FIFO and release-queue overflow and deadlock, and both pass. Their
writer had to decide the following:

- A meshlet's position and primitive beats stand as one data beat and a last
  beat, and its pairs are chosen pair by pair at issue (at most two with
  triangles in the message model, eight in the pipeline model).
- Every partition gets ``pair_stop`` through the same registers, so one copy
  stands for all.
- The message model has no time, so the stop's latency is bounded as one issue
  after the rise and one pair in flight on the spine.
- Bank conflicts last at most one extra cycle, and meshlet 0 is fixed to
  partition 0 in the pipeline model; a release queue of two there lets a full
  queue occur with three meshlets.

They leave out both resets, the ring and the view enable, the data and pairing
rules, stores beyond one table entry, format errors, sequence wrap, more than
two partitions and three meshlets, and conflicts of more than two cycles. No
counterexample came from the protocol or the RTL's depths. A run with the stop
threshold one beat later loses a beat, which became the bench's exact-threshold
burst in ``+test=backpressure``; the two other cases the models reach (one
partition owning meshlets n and n+1, a turn ending with the stop raised) are in
``+test=handover`` and ``+test=backpressure``.

Late ECO provision
------------------

After sign-off, a triangle with two equal indices is to be dropped as if culled.
The check belongs in the cull stage, ahead of compaction: three 8-bit compares
on each of the four records of cycle 1, ORed into that record's cull input,
about 150 instances. A compare after compaction could not remove a triangle from
a pair already formed. Spare cells are placed beside the record registers from
the first floorplan, and cycle 2 keeps slack for the added gates.

ECO build
~~~~~~~~~

The ECO build drops a triangle with two equal indices (i0 = i1, i1 = i2,
i0 = i2, or all three) exactly as if its cull bit were set, and the frozen build
keeps it. In unpack, each of the four records in the record register, loaded at
edge 1, gets three 8-bit equality compares, and their OR joins the record's
cull bit in the cycle-2 cull stage, ahead of compaction. A dropped triangle
therefore never takes a place in a pair, and the survivors pair up as in the
same stream with the cull bit set. Records A (7,7,9), B, C (culled) and D give
the pair (B, D), where a compare after compaction would already have formed
(A, B). No register or cycle is added, and the index check is unchanged.

At the ports the setup link carries the beats of the culled stream, in record
order and with the usual last flag, turn gap and latency. A meshlet whose every
triangle is dropped behaves as an all-culled meshlet does today: nothing on the
setup link, its turn, and its release on the dispatcher link in submission order
once its empty last pair has reached the top. The Interface specification gives
the rule in its section Equal indices (ECO build).

The compares run beside the range compares against the vertex count, which are
deeper, so we expect the path into the pair register to gain about one gate. In
the flow's own synthesis of the patched sources (``make eco-part-synth``),
unpack has 3,450 cells against the frozen netlist's 3,346. ABC restructures the
whole module, so the two netlists cannot be matched gate by gate, and the
database ECO takes only the new logic from the patched netlist: 124 gates over
the four records (30, 31, 32 and 31), which compare the three index pairs.

The frozen RTL, bench and model stay as they are. The ECO is a set of patches
in eco/ that make applies to a copy in build/eco/src:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-rtl``
     - copies rtl/, tb/ and model/ (of the working tree, or of the commit given
       as ``ECO_FROM``) and applies eco/rtl.patch, eco/bench.patch and
       eco/model.patch. A patch that does not apply stops it.
   * - ``make eco-bench``
     - builds the patched bench on the patched RTL and runs the runs of
       designs/mpa_part_eco.json
   * - ``make eco-bench-frozen``
     - runs the patched bench's ``degenerate`` run on the unpatched RTL, and
       passes only when the run fails on a wrong setup beat
   * - ``make eco-model``
     - runs the patched cycle model, whose ``--degenerate-rule`` switch is on
       by default
   * - ``make eco-part-synth``
     - synthesizes the patched partition alone with the partition's settings
       into build/mpa_part_eco
   * - ``make eco-part``
     - synthesizes, copies the new logic into the frozen routed database and
       repairs the changed paths with flow/scripts/eco_part.tcl, finishes it
       to GDS in build/mpa_part_eco and counts the change. It needs the frozen
       database and sign-off parasitics newer than it.
   * - ``make eco-part-count``
     - counts the cells added, removed, resized, moved or rewired (a kept
       cell with a signal pin on another net, such as a spare taken into the
       new logic) against the frozen database, each cell once (fill, taps and
       macros aside), fails above 3%, and fails if the outline, a pin or a
       macro differs
   * - ``make eco-part-count-bad``
     - runs the count on the frozen run's placed database, and passes only
       when the count fails it
   * - ``make eco-part-count-rewired``
     - runs the count on a copy of the frozen database in which 5% of the
       cells had one input moved to another net and nothing else changed,
       and passes only when the count fails it
   * - ``make eco-part-views``
     - writes the ECO partition's views for the top, as ``make part-abstract``
       does for the frozen one

The bench's reference applies the rule unless it is started with
``+degenerate_rule=0``, which gives the frozen reference. Under the rule, a
record that a run means to keep gets three different vertices, within its row
of eight where it can, so every existing run still tests what it did. The new
``degenerate`` run places each kind of equal pair in each record slot of a
quad, beside culled and zero-mask triangles, at a meshlet's end and as a
meshlet's only triangle, with the records of review finding R12 and with
meshlets whose every triangle is dropped. It also times twelve meshlets into an
idle engine and ends with random traffic rich in equal indices on a stalling
setup unit. Its directed meshlets are dispatched with the cull bits of those
triangles set, so the expected output is the reference's output for the culled
stream, and the bits are cleared before the link sender reads the records. The
sign-off command takes twelve runs at most, so the ECO design files run the
cull and degenerate runs in one simulation (``+test=cull,degenerate``).

signoff/mpa_part_eco.toml judges the ECO partition at the partition's limits
and budgets, with designs/mpa_part_eco.json naming the patched sources. Its
[frozen] table holds the pins, the outline and the place of every cell of the
signed-off database, and a goal holds the added, removed, resized and moved
cells to 3% of the partition's placed cells. signoff/mpa_top_eco.toml is the
top's configuration with the ECO partition's RTL, views and sign-off run.
``make eco-part-views`` writes the ECO partition's views from its own
sign-off run into build/mpa_part_eco/views, and ``make eco-top-gds`` merges
the top's unchanged layout with the ECO partition's GDS into
build/mpa_top_eco, the paths that signoff/mpa_top_eco.toml reads
(runs/eco_top_1).

The database ECO (flow/scripts/eco_part.tcl) starts from the frozen routed
partition with its sign-off parasitics. In the patched netlist it finds the
gates whose fan-in lies within one record's index and cull registers and spans
two of them, which are the new compares, and the nets by which they reach the
rest of unpack. It simulates those nets over 96 register values, in 24 of
which two indices differ in one bit alone, and names each net. A net is either
the OR of some of the cull bit and the three equalities, or the OR of the
differences in some bits of one pair, or the inverse of either. Synthesis does
split a compare, as for record 3, whose i1 = i2 leaves in two halves of four
bits each. The gates are copied onto the record registers' outputs, using a
spare of the same function where one is left, and each record's nets are
joined into one keep signal. That signal takes the place of the cull
register's output at the cull stage, while the register's own hold path and
the scan chain keep the register. Before anything is placed, the copy is
simulated again in the database over the same values.

New nets take the names of the patch (``u_unpack/equal_0_0``,
``u_unpack/keep_0``) and new cells the same names with an ``eco_`` prefix
(``u_unpack/eco_equal_0_0``), under the kept module's prefix like every other
cell of unpack. A cell and a net must never share a name. The database
accepts it, but Yosys reads cells and wires from one namespace and refuses
the exported netlist, and the SPEF reader takes a net's internal node
(``u_unpack/equal_0_6:10``) for a pin of the cell. The script stops if a new
name is already taken.

The new cells are then legalized with every other cell locked and the fill
taken out. Before anything is routed we repair the changed paths. Every net
that kept its pins keeps its sign-off parasitics, and the changed and new
nets get placement estimates. Both are read into the same parasitics of each
corner, because a second ``read_spef -corner`` replaces the first instead of
adding to it. ``repair_timing`` may then resize the new cells, the spares put
to use and every gate from the keep signals to the next registers, swap them
to SLVT, or swap their inputs. Every other cell and net is held with
dont_touch. No buffer is added or removed for setup, because the frozen nets
have no global route for the resizer to build a buffer tree from (RSZ-0074).
A frozen cell must stay where it is for the [frozen] check, so one that the
repair made larger goes back to its own size, at SLVT where that exists. The
setup margin is 25 ps, because the estimates of the changed nets were 27 ps
optimistic on the worst path of eco_part_1 against the routed wires. Hold is
repaired with the flow's 10 ps margin. Where hold repair cannot buffer a net
(RSZ-3009, seen on the fourth round's database) the script prints the error
and goes on.

The wires of every net that gained or lost a pin are removed. Global routing
follows each edit incrementally, and detailed routing routes only those nets.
Where the router finds no access to a pin (DRT-1231), the ECO runs again
from the start with every net of that pin's cell unrouted as well (make
level, eco_unroute.txt). Going on in the same session after the error kept
the stopped run's partial wires, and the router then stalled (runs/release_2).
The partition's and the top's ECO stages retry the same way. The fill placer then fills the
block again. It names each cell by its row and site, so every gap that the
change left alone gets back the same cells under the same names. Note that
the flow's extraction must not run before the route. It rewrites the wires,
and the router then found about 0.7 million violations in the first third of
its first pass. After the route the block is extracted in a second openroad
process, because the parasitics would otherwise be written into the database
with it. A gate on the changed paths that still has less than 5 ps of setup
slack at SS on that extraction takes the SLVT twin of its master. The twin has
the same footprint and pins, so neither the wires nor the parasitics change.

The SDC is read after the parasitics, as sign-off does. Its port budgets take
as reference the register whose clock arrival is nearest the mean, and read
before the parasitics they picked one that is not. On part_eco_3 the script
then read -41.8 ps of setup at SS (``pair_turn`` into the turn register) and
-5.4 ps of hold at FF (``pair_data`` outputs) before the change, where
sign-off read +10.7 ps and +10.0 ps. Read after them, the script gives the
sign-off figures to the tenth of a picosecond.

.. list-table:: ECO build on the partition RTL of 8566b3b
   :header-rows: 1

   * - check
     - result
   * - bench, twelve runs of designs/mpa_part_eco.json (``make eco-bench``)
     - pass
   * - ``degenerate`` run on the frozen RTL (``make eco-bench-frozen``)
     - fails as it must: wrong setup beat at cycle 174 for meshlet m0
       (16 vertices, 12 records)
   * - sign-off command, lock, design and bench, both ECO configurations
     - pass
   * - sustained rate, opt64 (``+test=workload``)
     - 1.599 triangles a clock, as before, since the workloads hold no triangle
       with equal indices
   * - cycle model, opt64 (``make eco-model``)
     - 1.816 (vertex path) and 1.600 (engine), as before
   * - coverage
     - 99.4% of lines (462 of 465), 99.5% of branches (215 of 216)
   * - mutants
     - 26 of 30 and 18 of 20 caught. The one mutant drawn in the new compares
       is caught, and no survivor lies in them.
   * - change count on a bad input (``make eco-part-count-bad``)
     - fails as it must: 16,405 of 33,963 placed cells changed (48.30%)
   * - database ECO (``make eco-part``)
     - 96 new cells and 35 spares. 109 frozen cells changed threshold
       voltage in place, and none moved or was removed. 205 of 33,963 placed
       cells added or resized (0.60%, limit 3%), with the outline, 1,000 pins
       and 18 macros unchanged (eco_part_2, counted before reused spares and
       rewired cells were counted)
   * - setup at SS and hold at FF in the script
     - see the table below (eco_part_2)
   * - sign-off command on the ECO partition
     - setup +5.9 ps at SS, hold +7.1 ps at FF, 0.60% of cells changed.
       Every check passes except clocks and electrical, which are the frozen
       partition's own clock and pin slew misses, and record, since the run
       was made without ``--record``. Eleven checks report only that their rows
       in signoff/pending have nothing left under them (eco_part_2)

``make eco-part`` ran on the frozen partition of the third ECO round
(part_eco_4) with its sign-off parasitics, at 4 threads (eco_part_2). The
fourth round has since replaced that database in build/mpa_part. The count
was therefore run again with ``ECO_PART_FROZEN`` naming a folder that holds
the third round's saved copy as 6_final.odb, and for the sign-off run the
[frozen] table's start named the same copy. The count gave the same figures
as inside the run.

The script read the frozen partition exactly as its sign-off did, +10.7 ps of
setup at SS into the link receiver's ``free_quads[7]`` and +9.7 ps of hold at
FF. It copied the same 131 gates as before (96 new cells and 35 spares), and
the copy was right in the database in all 96 cases before and after the
repair. The repair took 25 frozen cells, 3 spares and 8 new cells to SLVT and
swapped the inputs of one gate. Four of those frozen cells it had made larger,
and they went back to their own size at SLVT. No buffer was added. The 241
changed and new nets were routed to 0 violations in 62 minutes (4,861 after
the first pass, 17 passes), with no antenna violation and no DRT-1231. After
the route 87 more gates on the changed paths took SLVT (79 frozen cells, 2
spares and 6 new cells).

.. list-table:: Worst slack in the script, eco_part_2 (ps)
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - before the change, sign-off parasitics
     - +10.7
     - +9.7
   * - after the copy, placement estimates on the changed nets
     - -45.7
     - +9.7
   * - after the repair, same parasitics
     - +12.1
     - +9.7
   * - after the route, flow extraction
     - -17.1
     - +7.1
   * - after the SLVT swaps
     - +5.9
     - +7.1

The route cost 29 ps of setup against the estimates, as eco_part_1 had led us
to expect (27 ps). The repair stopped at +12.1 ps, short of its 25 ps margin,
and the swaps after the route made up the rest. The worst path after the
swaps runs from ``record_data[0]`` through the keep signal of record 0 into
``pair_triangle1[16]``. Hold at FF went from +9.7 to +7.1 ps in the route, at
``record_data[95]``. Sign-off read the same +5.9 and +7.1 ps.

The first run, eco_part_1 on part_eco_3, gave each new cell its output net's
name. We renamed its new cells in a scratch session and extracted it with the
flow's rules, and it then read -71.9 ps of setup at SS, where sign-off had read
-42.4 ps with the 96 new nets unannotated. Its own reading before the change
(-41.8 ps) came from the SDC being read ahead of the parasitics.

Status
------

The figures below come from the runs recorded in runs/README.rst and from the
models; each names its source.

Read path as built
~~~~~~~~~~~~~~~~~~

The RTL splits cycle 2 of the plan in two, using one of the three spare cycles:
compaction and pairing register the pair in cycle 2, and the store addresses,
the compares within the pair and against the previous pair, and the pair-queue
bypass follow in cycle 3. The spine takes the second spare cycle: each
column ORs its two partitions into a register of its own beside their
``pair_data`` pins, and the chain ORs the four column registers from west to
east into the FIFO in the next cycle. Without it the west column's beat
crossed 600 um of spine and four columns of OR gates in the cycle that the
partition's budget leaves, and missed the FIFO by 124 to 192 ps in every
trial global route and after the top's tree, with the OR gates at full drive,
with the chain in alternating polarity and with resistance-aware global
routing (runs/top_place_12 to top_place_16). A first version registered each
half of the spine in one bank (mid-spine and east end), which ran two 805-bit
buses side by side along the east half and overflowed the spine at trial
global route (runs/top_place_17). With a register a column the spine carries
one bus, as before, once synthesis keeps each column as a module of its own
(runs/top_place_18). A record read in cycle 1 is on ``setup_data`` after edge 8, one
cycle inside the limit of nine. The partition reports a meshlet as its head
two cycles after its last beat is written, the top registers the report and
registers its ``pair_turn`` pulse, so in an idle engine quad 0 of a meshlet is
on ``setup_data`` in cycle C + 12 (C being the cycle of the meshlet's last
link beat), which meets the specification's C + 12 with no cycle to spare.
The bench's latency run measures a least margin of zero cycles.

The turn gap is six idle cycles on the setup link. While a turn runs, the order
control keeps a registered match of every partition's head report against the
next sequence number, so the next ``pair_turn`` pulse goes out on the edge that
writes the last pair into the FIFO.

Output FIFO and ``pair_stop``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds eight beats, the output register included. A pair reaches the
FIFO five edges after it is issued, through the spine register. ``pair_stop``
is registered at the top from the FIFO's next state, so from the state that
the same edge gives, and again in the partition, so the FIFO state at edge
e - 2 decides the issue at edge e, and up to seven pairs can still arrive
after the state that raised the stop. The top therefore raises ``pair_stop``
as soon as one beat waits behind the output register. Registered from the
state before the edge, as first built, the stop would have let a ninth
pair into the full FIFO once the spine had its register. The turn-pipeline
Murphi model shows both: that variant and a run with the stop one beat later
each overflow the FIFO, so the threshold is exactly tight.

Paths to the ready inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

``setup_ready`` reaches only the output register's eight clock gates, the
FIFO's pointer, count and valid flops and the stop register. The storage
entry under the write pointer is loaded in every cycle of a turn while the
storage is not full, whether or not the beat is kept; only the write pointer
depends on the bypass into the output register. Gated by that bypass term as
well, the storage's 56 clock gates missed ``setup_ready``'s budget by 182 ps
after the top's tree (runs/top_cts_2), since a clock gate's clock arrives
ahead of its registers'. ``disp_ready`` reaches the release queue, whose 60
registers are fixed at the west end of the spine beside the dispatcher pins;
left to the placer, the queue sat near the order control and missed by
101 ps. The core reset's second distribution stage has one copy for each
partition and one for the top, so that each stands beside what it drives; as
one register at the west end it reached the east columns 102 ps late.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - workload
     - vertex path, model
     - engine, model (gap 6)
     - engine, bench
   * - opt64 (71 meshlets, 87.9 triangles each)
     - 1.816
     - 1.600
     - 1.630
   * - tile8
     - 1.849
     - 1.661
     - 1.695
   * - tile16
     - 2.000
     - 1.765
     - 1.806

The model figures come from ``make model-cycle`` and the bench figures from
``+test=workload`` and ``+test=conflicts`` on the RTL before the spine
register (the bench's turn gap was then the RTL's five cycles). With the spine
register the turn gap is six cycles and the bench gives 1.599 on opt64, in
line with the model's 1.600 at a gap of six. With plain a[2:0] as the bank, the model gives 1.000 on
both tile workloads, which is why the XOR fold stays even though it is about 1%
worse than mod 8 on opt64. Optimizer-ordered 64-vertex meshlets hold about 88
triangles rather than the plan's 124, so each turn gap costs more than the plan
assumed; the engine still clears 1.5 with a gap of up to nine cycles.

Sizes and ``PARTITIONS``
~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition gave 26,292 cells and 5,142 flops, of which
the crossbar is 8,428 cells, the link receiver 4,146 and unpack 3,329. The top's
own logic came to 16,635 cells at its first synthesis, with 6,724 flops, 6,464
of them in the output FIFO. Eight partitions therefore give 8 x 26,292 +
16,635 = 226,971 cells at synthesis, against the planned 222,000; seven would
give about 201,000 and six about 174,000, and only eight give the 144 macros,
so ``PARTITIONS`` stays at 8. Placement adds buffers and scan: the placed
partition holds 28,928 cells (runs/part_place_6) and the placed top 23,425 of
its own (runs/top_place_3), 254,849 in all before taps. The tree and hold
repair add more (37,012 cells in the partition at global route). The top is over the
requirements' estimate of 14,000 because of the FIFO, as the plan expected.
With the spine's column registers (3,220 flops) the top's own logic is 24,833
cells at synthesis with 9,944 flops, and 30,343 placed with scan and the
placer's buffers (runs/top_place_21), which is also over the locked limit of
28,000; the routed partition holds 37,154 cells (runs/part_route_3).

The planned size of the top is therefore about 25,000 cells at synthesis, not
the first estimate of 14,000, and the engine about 233,000 cells at synthesis
(8 x 26,000 + 25,000). Of the top's 24,833 synthesized cells, 9,944 are flops:
6,464 in the output FIFO's storage, 3,220 in the spine's column registers and
260 in the order control, the output register's control, the release queue,
the reset distribution and the ring node. The rest is the FIFO's read
multiplexers and clock gates (about 9,000 cells), the spine's OR chain
(3,220 links) and the control logic. The cells figure in the limits is a
ceiling on the synthesized count. Placed and routed counts grow with scan, the
tree, repair and taps, and are reported for information.

The ready-input changes after freeze (Changes after freeze) took the top to
27,568 cells at synthesis, 10% over the plan. Each of the 827 registers
behind ``setup_ready`` gets a select of its own, ``mpa_ready_select``, kept
whole so that synthesis cannot merge the input into the logic ahead of it,
and the next values computed a cycle ahead add the rest. The partition
synthesizes to 26,510 cells, and the engine to 239,648 (runs/part_route_4,
top_route_4).

With scan, the partition's die is 147.312 x 122.04 um and its core 145.152 x
117.72 um, sized from the placed area with scan flops at 52% utilization;
placed, it is at 50.7% (runs/part_place_6), and at 55.3% after the tree, hold
repair and global route (runs/part_grt_1). The scan flop is a quarter wider
than the plain flop, which took the earlier 140.4 x 116.64 um outline from
53.0% to 57.1%. The width follows from the block's 2.2:1 outline. A first,
nearly square outline (126.1 x 129.6 um) made the block 1.85:1, so the
primitive store moved from above the bank rows into the middle of the north
bank row, still flush with the outer edge (runs/part_place_4).

Scan
~~~~

Every flop becomes an SDFH scan flop after the floorplan, and the chains are
stitched by location after global placement. The partition has five chains
of 1,025 flops on ``clk_core`` and one of 40 on ``clk_ring``; the top's own
flops form seven chains of 1,415 or 1,416 on ``clk_core`` and one of 33 on
``clk_ring`` (runs/top_place_21), and its other 48 scan ports pass straight
through to the partitions. No chain ends on a synchronizer's first stage. The scan flop has
only an inverted output, so every stage of a chain inverts. The top's own
``scan_in[7:0]`` sit on the east edge beside ``scan_out``, since most of their
flops are in the output FIFO.

Clocks as built
~~~~~~~~~~~~~~~

Inside the partition the register-file macros' clock pins are taken off the
tree before it is built and hung on register leaves after it, so the macros
are clocked with their address registers. Every clock gate's clock pin is
then moved onto the register tree, at the net whose arrival plus the gate's
own delay meets the free registers' mean, so that gated and free registers
share the tree below the root. The mean late clock arrival at the
partition's flops is 262.9 ps at SS on the routed partition (runs/part_route_4).

The top has one clock structure for each clock. The port sits on the north
edge at the middle channel, above the root. A trunk runs down to the spine
and feeds an H-tree of repeated lines, with a tap in each column and at both
ends. Each tap drives up to three branches, each behind a buffer of its own:
the column's two partition clock pins, the top's free registers in the
tap's region, and the region's clock gates. After the tree every branch is
delayed until its registers meet the latest branch, which is a column's
partitions (pin arrival plus the partition's latency below the pin). The
east end's free registers, the output register and its control, are
clocked 30 ps after the rest, because ``setup_ready`` has its budget counted
from a reference register that shares no credited clock with them. At 40 ps
(runs/top_route_4) these port registers stood 51.1 ps from the mean of the
level's port registers, against 44.45 ps of allowed port skew. In
runs/top_cts_12 the branches meet at 601.5 ps at SS with placement
parasitics, 180 ps less than with the port on the west edge. The routed
tree reached the partitions' clock pins over 44.2 ps in top_route_4,
although the branches met within 10 ps on placement's M5 estimate. With the
resistance-aware global route the clock wires run on M6 and M7 and follow
the estimate, and the pins came out 6.0 ps apart (runs/top_route_5). The
top's ECO stage (``make top-eco``) matches the branches again on the
sign-off parasitics of the routed top and repairs the rest, but its route
did not converge on top_route_5 (runs/top_eco_1), so ``make signoff`` does
not run it.

The spine's merge chain is the one path that the tree is skewed for. Column
0's register reaches the output register through the OR links of columns 1
to 3, about 600 um in one cycle, and missed by 84.5 ps at sign-off in
top_route_5, while every path into the column registers had 188 ps or more
to spare. So the column registers' branches meet earlier than the rest:
column 0's by 90 ps, column 1's (which also holds the order control) by
55 ps and column 3's by 42 ps. Column 3's registers are also the nearest to
the FIFO, so their hold there bounds that branch's offset. The partitions'
clock pins keep the common target. The port budgets count from the mean
register arrival, which moves about 13 ps earlier with these branches, so
the ``ms_data`` inputs take more hold buffers at the tree (runs/top_grt_5).

Global route's estimate of the wires reads the routed top 15.6 ps
optimistic at the median of its worst endpoints, and 30 to 72 ps on the
FIFO's inputs. Its wire capacitance is raised 15% for the top
(``GRT_WIRE_CAP_SCALE``), which leaves a median difference of 1 ps, so the
repair at global route sees the misses that sign-off will see. With both,
setup went from -84.5 ps on 1,151 endpoints to -4.6 ps on 2 (runs/top_route_6,
sign-off slack group only).

The common
clock of a path between a partition and its column's registers ends at the
column's tap, and the top's scan chains stay within one tap's region or
cross through a lockup latch.

What the sign-off runs asked of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full runs left three questions for the RTL (runs/top_cts_2): the
west column's ``pair_data`` missed the FIFO by up to 192 ps, ``setup_ready``
missed the FIFO's clock gates by 182 ps, and ``disp_ready`` the release queue
by 101 ps. The answers are in the RTL as frozen. The spine has a register in
every column and the FIFO's stop is registered from its next state (Read path
as built, Output FIFO and ``pair_stop``), ``setup_ready`` reaches only the
output register's clock gates and the FIFO's control, and the release queue
is fixed at the west end beside the dispatcher pins (Paths to the ready
inputs). The FIFO's bits stand in stacks of eight at the east end, which let
the top route (runs/top_place_12). A one-cycle core reset let the spine
register's last beat into the FIFO; its valid and last bits are now reset
(runs/README.rst, top_place_19 and top_place_20).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 7991afc. From then on an RTL change needs a
reason from a report, a review or a failing test, and names it. The bench
passes its twelve runs on it (1.599 triangles a clock on opt64), and the
sign-off command's function checks (lock, design, bench, coverage, mutants)
pass on it. The signed-off partition and top (release_9) are built from the
RTL of commit 63bb686, which is the frozen RTL with the changes listed under
Changes after freeze.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

The routed top of runs/top_route_3 missed setup at SS by 123.2 ps on 2,882
endpoints. The worst was ``setup_ready`` into the output register's clock
gates, with the FIFO's count, pointers and stop behind the same input, and
``disp_ready`` missed its budget into the release queue. The output register
now takes a plain enable instead of its clock gates, and the FIFO's control
registers and the release queue get both of their next values from registered
state, so that the ready input only chooses between them. Most of the other
failing endpoints are the spine's column registers into the FIFO's data pins,
which this change does not touch.

On the placed top of top_place_22 ``setup_ready`` still missed by 108.9 ps at
SS, because synthesis had folded it together with state into the output
register's selects ahead of their 808-way fan-out. Every register behind the
input now has a final 2:1 select of its own, kept as a module in synthesis
(``mpa_ready_select``), with ``setup_ready`` as the select of its last gate.

In the partition, the link receiver (``mpa_link_rx``) keeps one copy of its
FIFO read pointer and empty flag for each 16-bit slice of the head beat, nine
in all, the last of them holding the kind and last bits. A single pointer
drove all 131 eight-way multiplexers of the head beat and set the partition's
worst setup path on part_route_3 (-190.8 ps at SS). The copies' registers are
kept in synthesis, which would otherwise merge them again.

In the reset distribution (``mpa_reset_dist``), the keep on each copy of the
core reset's second stage sits on the copy's always block instead of its
register, so that each partition's copy can be placed beside its pin. With
the keep on the register alone, synthesis merged the nine copies into one at
the west end, and flat timing on top_route_3 read -131.3 ps at ``u_part7``.

Top floorplan as built
~~~~~~~~~~~~~~~~~~~~~~

The die is 658.8 x 295.9 um, 2.23:1 (runs/top_place_3, unchanged in top_place_21), with the partitions
in four columns 151.632 um apart, the lower row mirrored about the x axis.
The west end is about 12 um wide and the east end, which holds the output
FIFO, about 40 um. The north
and south strips for the ``ms_`` port buffers are 4.32 um (16 rows).

The spine's column registers stand in stacks of ten in the middle rows of
the spine, each stack under the ``pair_data`` pins of its bits, 81 stacks a
column (flow/scripts/top_post_tapcell.tcl).

The spine is 38.88 um high. M4 gives 20.8 tracks per um of height and M6 15.6;
the M6 straps take a tenth of M6 and the spine's own cells a tenth of M4, and
global routing keeps a quarter in reserve, which leaves about 25 wires per um.
900 wires then need 36 um, rounded up to whole row pairs. A trial global route
of the placed top had no overflow, with M4 at 26% and M6 at 15%.

The channels between columns are 4.32 um, the two partitions' row halos, with
no rows in them: with 8.64 um channels the placer filled them with buffers
whose nets then had to cross the partitions.

