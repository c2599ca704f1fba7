Interface specification
=======================

The meshlet primitive assembler has two levels. ``mpa_top`` is the block that chip
integration sees. It holds ``PARTITIONS`` copies of the hardened partition
``mpa_part`` (``u_part0`` to ``u_part7`` for the default of 8), one per mesh-shader
core. This document gives everything that can be seen at the ports and registers
of both levels, to the bit and the cycle. The design plan explains why the
design is built this way.

Conventions
-----------

A *cycle* is one period of the clock named for the port. "Edge E" is a rising edge
of that clock, and a signal "in cycle E" is the value that is sampled at edge E.
All core-domain ports are timed against ``clk_core`` and all ring ports against
``clk_ring``. Reserved bits are driven low and ignored when received.

Top ports
---------

``P`` is ``PARTITIONS`` (6 to 8, even). ``S`` is the number of scan chains,
8 + 6P (56 for P = 8).

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``ms_valid``
     - in
     - P
     - core
     - bit k: a beat from core k on ``ms_data``
   * - ``ms_data``
     - in
     - 144P
     - core
     - beat of core k in bits 144k+143 to 144k
   * - ``ms_credit``
     - out
     - P
     - core
     - bit k: one credit back to core k
   * - ``setup_valid``
     - out
     - 1
     - core
     - a pair beat is on ``setup_data``
   * - ``setup_data``
     - out
     - 832
     - core
     - two triangles and their sideband
   * - ``setup_ready``
     - in
     - 1
     - core
     - the setup unit accepts the beat
   * - ``disp_valid``
     - out
     - 1
     - core
     - a buffer release is on ``disp_data``
   * - ``disp_data``
     - out
     - 16
     - core
     - the released meshlet
   * - ``disp_ready``
     - in
     - 1
     - core
     - the dispatcher accepts the release
   * - ``ring_in``
     - in
     - 8
     - ring
     - control ring into the top's node
   * - ``ring_out``
     - out
     - 8
     - ring
     - control ring out of the last partition
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - S
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - S
     -
     - scan chain outputs

Partition ports
---------------

The partition's resets are synchronous: the top synchronizes each raw reset once
and sends it to every partition through the same number of registers, so all
partitions leave reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_ring``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1
     - own clock
     - synchronous resets, active low
   * - ``ms_valid``, ``ms_data``
     - in
     - 1, 144
     - core
     - beat from the core
   * - ``ms_credit``
     - out
     - 1
     - core
     - one credit back to the core
   * - ``pair_valid``
     - out
     - 1
     - core
     - a pair is on ``pair_data``
   * - ``pair_data``
     - out
     - 805
     - core
     - the pair, zero while ``pair_valid`` is low
   * - ``pair_head_valid``
     - out
     - 1
     - core
     - the partition holds a head meshlet
   * - ``pair_head_seq``
     - out
     - 10
     - core
     - sequence number of the head meshlet
   * - ``pair_turn``
     - in
     - 1
     - core
     - one-cycle grant of the turn for the head meshlet
   * - ``pair_stop``
     - in
     - 1
     - core
     - the output FIFO is nearly full: stop issuing pairs
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ring
     - control ring through the partition's node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - chains 0 to 4 on ``clk_core``, chain 5 on ``clk_ring``

In the top, ``scan_in[8+6k+j]`` drives ``u_partk.scan_in[j]`` and
``u_partk.scan_out[j]`` drives ``scan_out[8+6k+j]``. Chains 0 to 6 of the top
are its own ``clk_core`` flops and chain 7 its ``clk_ring`` flops. The RTL
declares the chains and ties every ``scan_out`` low; scan insertion stitches them.

Mesh-shader link
----------------

Each core has its own link of 144-bit beats with credit flow control. A beat is
transferred in every cycle in which ``ms_valid`` is high. The core may send only
while it holds a credit: it starts with none, spends one per beat and gains one
for every cycle in which ``ms_credit`` is high. The partition holds eight credits,
one per entry of its input FIFO, and returns one each time an entry drains.

A meshlet is sent as one header beat, then one position beat per vertex, then one
primitive beat per four primitive records, in that order. Beats of one meshlet
may have gaps between them. Bits 143 to 128 of a beat are sideband:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - payload
   * - 129:128
     - kind: 0 header, 1 position, 2 primitives, 3 reserved
   * - 130
     - last beat of the meshlet
   * - 143:131
     - reserved

Header payload: bits 9:0 the sequence number, bits 24:16 the vertex count
(1 to 256) and bits 40:32 the primitive count (1 to 256). Other bits are
reserved. A count outside 1 to 256 is taken modulo 256, with 0 meaning 256, and
sets ``STATUS.format_error``. A position beat carries one position as four FP32 words (x in 31:0,
y, z, w in 127:96); the assembler treats it as 128 opaque bits. A primitive
beat j carries records 4j to 4j+3, record 4j+r in bits 32r+31 to 32r:

.. list-table::
   :header-rows: 1

   * - record bits
     - field
   * - 7:0, 15:8, 23:16
     - vertex indices i0, i1, i2
   * - 24
     - cull
   * - 28:25
     - view mask
   * - 31:29
     - reserved

Records at or beyond the primitive count in the last primitive beat are padding
and are ignored. The partition follows the counts in the header. A beat whose
kind or last flag differs from what the counts call for is taken as the beat that
the counts expect, and sets ``STATUS.format_error``.

The dispatcher gives sequence numbers in submission order, modulo 1024, and each
core receives its meshlets in increasing order. A partition holds at most eight
meshlets (its meshlet table), so far fewer than 1024 meshlets are ever in
flight and sequence numbers never alias. Its stores hold 512 positions and 512
records, and a record's place is freed once unpack has read it.

Credits after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let R be the first edge of ``clk_core`` at which ``rst_core_n`` is high. Every
partition then returns its eight credits on ``ms_credit`` in eight consecutive
cycles, the first of them in cycle R+16 or R+17 (the synchronizer may take one
more cycle). A core's link sender must be out of reset, with its credit count at
zero, by edge R+15, and counts no credit before edge R+6. These are rules of the
link: a sender that leaves reset later loses credits, and for five edges after
``rst_core_n`` falls the outputs can still show transfers from before the reset,
which a reset shorter than five cycles brings close to R. The setup unit and the
dispatcher, which take the same reset, likewise ignore ``setup_valid`` and
``disp_valid`` until edge R+6.

Setup link
----------

``setup_valid`` and ``setup_ready`` form a valid/ready handshake: the beat on
``setup_data`` is transferred in each cycle in which both are high, and the beat
stays unchanged while ``setup_valid`` is high and ``setup_ready`` is low.
``setup_data`` holds no meaning while ``setup_valid`` is low. Each beat carries up
to two triangles of one meshlet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:0, 255:128, 383:256
     - triangle 0 positions of i0, i1, i2
   * - 511:384, 639:512, 767:640
     - triangle 1 positions of i0, i1, i2
   * - 768, 769
     - triangle 0 valid, triangle 1 valid
   * - 773:770, 777:774
     - triangle 0 and 1 view masks (record mask AND view enable)
   * - 785:778, 793:786
     - triangle 0 and 1 primitive index within the meshlet (record number)
   * - 803:794
     - sequence number
   * - 804
     - last beat of the meshlet
   * - 807:805
     - partition index (the core number)
   * - 831:808
     - reserved, zero

A beat with one triangle has it in triangle 0. The fields of an invalid triangle
are zero. Triangles leave in submission order: all of meshlet n, in record order,
before any of meshlet n+1. The last beat of a meshlet that has sent a triangle
carries the last flag. When that meshlet's trailing records are culled, the last
flag can come on an empty beat, with both valid bits clear. A meshlet whose
triangles are all dropped sends nothing on the setup link, but it is still
released to the dispatcher.

A triangle is dropped when its cull bit is set, when its view mask AND the
partition's view enable is zero, or when one of its indices is not below the
meshlet's vertex count. Any record that is not padding and has such an index
sets ``STATUS.index_error``, whether or not it is also culled for another
reason.

Equal indices (ECO build)
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO build also drops a triangle with two equal indices (i0 = i1, i1 = i2,
i0 = i2, or all three equal), exactly as if its cull bit were set. The frozen
build keeps such a triangle. The partition makes the check together with the
cull bit, on the four records of a quad as they are read and before they are
paired, so a dropped triangle never takes a place in a pair. The setup link
then carries the beats of the same stream with those triangles' cull bits set:
the survivors in record order, paired, flagged and timed by the rules below.
For example, a meshlet whose only quad holds records A (7,7,9), B, C (culled)
and D sends one beat, the pair (B, D) with the last flag.

A meshlet whose every triangle is dropped, by this rule alone or together with
the others, behaves as an all-culled meshlet does. It sends nothing on the
setup link, still takes its turn, and is released to the dispatcher in
submission order once its empty last pair has reached the top. It is counted
in ``MESHLETS``. ``STATUS.index_error`` does not depend on this rule: a record
with an index not below the vertex count sets it whether or not two of its
indices are equal.

Pairing
~~~~~~~

The partition reads a meshlet's records four at a time (a quad) and pairs the
surviving triangles in record order, at most one pair a cycle. A survivor left
over from the previous quad is paired with the first survivor of the next quad.
The rest of a quad pair up in order, and an odd one left over waits for the next
quad. If the next quad of the meshlet has no survivor, or the quad was the
meshlet's last, the waiting survivor leaves alone. A pair carries the last flag
when it is formed while the meshlet's last quad is processed and no survivor
follows it; this includes a waiting survivor that leaves alone because the last
quad has none. Otherwise the meshlet ends with an empty pair that carries the
flag.

For example, with survivors at records 0, 1, 2, 5 and 9 of a 12-record meshlet
(quads 0-3, 4-7 and 8-11), the beats are (0,1), (2,5), (9, last).
With survivors 0 and 1 only, the beats are (0,1) and an empty last beat.

Latency
~~~~~~~

Let C be the cycle in which the last beat of a meshlet is on ``ms_data``. When
the engine is idle (no turn held, output FIFO empty, ``setup_ready`` high), the
partition's core side holds a delivered view enable (``STATUS.enable_valid``),
the meshlet's sequence number is the expected one, and no two slots of a pair
need different rows of one bank, each surviving triangle is on ``setup_data``
by cycle C + 12 + q (q being the quad that holds the triangle), as long as the
meshlet has at most two survivors in every quad. This follows from the read
path: quad q is read by cycle C + 3 + q, and a triangle is on ``setup_data`` at
most nine cycles after the read of its own quad.

Positions are stored in arrival order: vertex i of a meshlet sits at store
address (b + i) mod 512, where b is the total vertex count of the partition's
earlier meshlets since the last core reset. Address a is in row a[8:3] of bank
a[2:0] XOR a[5:3] XOR a[8:6], and two slots conflict when they need different
rows of one bank.

Dispatcher link
---------------

``disp_valid`` and ``disp_ready`` form a valid/ready handshake like the setup
link. One release is sent per meshlet, in submission order, once the meshlet's
last pair has entered the output FIFO (or, for a meshlet with no surviving
triangle, once its empty last pair has reached the top).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - sequence number of the released meshlet
   * - 12:10
     - partition index
   * - 15:13
     - reserved

The release queue holds four entries. An entry is reserved when a meshlet gets
the turn, so the queue never overflows while ``disp_ready`` is low: with four
releases waiting, no further meshlet gets the turn and the setup link goes idle.

Pair bus between partition and top
----------------------------------

``pair_data`` carries bits 804:0 of the ``setup_data`` format (no partition
index). It is zero whenever ``pair_valid`` is low. The top ORs every partition's
``pair_data`` along the spine into its output FIFO and adds the turn holder's
index.

Turn
~~~~

The top holds the expected sequence number, 0 after a core reset, and moves it
on by one (modulo 1024) at the end of each turn.

1. A partition's head meshlet is its oldest meshlet that has been received in
   whole and whose last pair has not been issued. ``pair_head_valid`` and
   ``pair_head_seq`` are registered outputs.
2. The top sends a one-cycle pulse on ``pair_turn`` to the partition whose
   reported head equals the expected number, when no turn is held and the release
   queue has a free entry. It reserves that entry. While a turn runs, the top
   already compares the reported heads with the next number, so the next pulse
   can go out on the edge that ends the current turn.
3. The partition sets its turn flag on the pulse, and issues pairs of its head
   meshlet only while the flag is set and its registered copy of ``pair_stop`` is
   low. It clears the flag when it issues the meshlet's last pair. After that it
   issues nothing until the next pulse, even if its next meshlet is the expected
   one.
4. The turn ends when the top sees the meshlet's last pair on the spine. The top
   writes that pair into the FIFO when it holds a triangle, or when it is empty
   and the meshlet has already written a triangle; it fills the reserved release
   entry and moves the expected number on.

Only the turn holder drives the spine, so the OR never merges two partitions'
pairs. A pair that has been issued always reaches the FIFO: nothing after the
issue point stalls. ``pair_stop`` is asserted while the FIFO's free entries do
not cover every pair that can still arrive, so the FIFO never overflows. The
FIFO holds eight beats, the output register included. ``pair_stop`` is
registered at the top from the FIFO's next state and again in the partition,
and a pair reaches the FIFO five edges after its issue, through the spine's
column register, so up to seven pairs can arrive after the FIFO state that
raised the stop: the top raises ``pair_stop`` while any beat waits behind the
output register, and never earlier, so the FIFO's eighth entry is used. With
``setup_ready`` held high, ``pair_stop`` never rises, and the setup link is idle
for at least five cycles between meshlets (the turn gap).

Control ring
------------

The ring is an 8-bit bus on ``clk_ring`` that passes through one node in the top
and then one node in each partition, in the order ``u_part0``, ``u_part4``,
``u_part1``, ``u_part5``, ``u_part2``, ``u_part6``, ``u_part3``, ``u_part7``
(in general column c's upper partition c, then its lower partition c + P/2).
Each node registers the bus, so a byte takes P+1 ring cycles from ``ring_in`` to
``ring_out``. The idle byte is 8'h00.

A frame is three consecutive bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0 (command)
     - 7
     - start, 1
   * -
     - 6
     - write (1) or read (0)
   * -
     - 5
     - done, set by the node that served the frame
   * -
     - 4
     - reserved
   * -
     - 3:0
     - hop count
   * - 1 (address)
     - 3:0
     - register address; 7:4 reserved
   * - 2 (data)
     - 7:0
     - write data, or read data on the way out

A node that is not inside a frame takes a byte with bit 7 set as a command byte.
If its done bit is clear and its hop count is zero, the node serves the frame and
sets done; if done is clear and the hop count is not zero, the node passes the
frame on with the hop count less one. A frame with done set passes unchanged,
and reserved bits of a frame pass every node unchanged. For
a read, the serving node replaces the data byte with the register's value; for a
write, it writes the data byte into the register and passes it unchanged. The top
node has hop count 0, and the partitions follow in ring order: ``u_part0`` 1,
``u_part4`` 2, ``u_part1`` 3, ``u_part5`` 4, ``u_part2`` 5, ``u_part6`` 6,
``u_part3`` 7, ``u_part7`` 8. A frame that comes out of ``ring_out`` without
done set reached no node. A read of an unused address returns 8'h00, and a write
to it or to a read-only register changes nothing.

Registers
~~~~~~~~~

.. list-table:: Top node (hop 0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0
     - ``ID``
     - RO
     - P
     - number of partitions
   * - 1
     - ``STATUS``
     - RO
     - 0
     - bit 0 idle: no turn held, output FIFO and release queue empty
   * - 2
     - ``RELEASES``
     - RO
     - 0
     - meshlets whose release the dispatcher has accepted, modulo 256

.. list-table:: Partition node (hop 1 to P)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0
     - ``VIEW_ENABLE``
     - RW
     - 8'h0F
     - bits 3:0 view enable; 7:4 reserved
   * - 1
     - ``STATUS``
     - RO
     - 0
     - bit 0 format_error, bit 1 index_error (both sticky until a core reset),
       bit 2 enable_valid (the core side holds a delivered view enable)
   * - 2
     - ``MESHLETS``
     - RO
     - 0
     - meshlets whose last pair the partition has issued, modulo 256

Registers marked RO that live in the core domain are read through a copy in the
ring domain. Each node keeps a four-phase request and acknowledge handshake
running between its two domains: the ring side sends ``VIEW_ENABLE`` down, and
the core side answers with its status values, which the ring side keeps. A
handshake completes at least once every 16 ring cycles while neither domain is in
reset, so a read returns a core value at most 16 ring cycles old at the edge at
which the serving node puts out the data byte. Either reset returns the
handshake to idle, and it starts again once both domains are out of reset.

View enable
~~~~~~~~~~~

Each partition's core side keeps a copy of ``VIEW_ENABLE`` that unpack uses.
The copy is loaded by every handshake, and unpack samples it when it starts
reading a meshlet's records, so a change takes effect at a meshlet boundary.
A meshlet's records are read as soon as it is stored in whole and the
partition's earlier meshlets have been read, while the pair queue has room,
which can be well before its turn. A meshlet whose records are read after a
written value has reached the core side is culled against the new value; the
core side holds it within 32 ring cycles of the end of the write frame at the
serving node.

After a core reset the copy is marked not valid (``STATUS.enable_valid`` reads 0
once the mirror refreshes), and unpack waits before the first meshlet until a
handshake has delivered a value, so no triangle is ever culled against a stale or
default value. A ring reset alone returns ``VIEW_ENABLE`` to 8'h0F. The core
copy keeps its old value through the ring reset and takes 4'hF from the first
handshake after it.

Resets
------

Both resets are asynchronous at the top's ports and are synchronized by two
flops, then distributed through two registers to every partition. A reset acts
if it is low at one or more rising edges of its clock, and a shorter pulse may
be missed. Every flop is reset synchronously or not at all. Each domain's reset
acts alone.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Discards every meshlet, pair and release in flight and empties every queue,
       table and FIFO. The expected sequence number returns to 0, and the
       core-side counts (``RELEASES``, ``MESHLETS``) and sticky flags clear.
       ``ms_credit``, ``setup_valid``, ``disp_valid`` and ``pair_*`` outputs
       are low as sampled from the sixth ``clk_core`` edge after ``rst_core_n``
       falls (two synchronizer and two distribution stages, the output
       register, and one cycle of synchronizer uncertainty) until the reset has
       left every partition. ``ms_valid`` is ignored from the sixth
       ``clk_core`` edge after ``rst_core_n`` falls until the reset ends.
       After the reset, credits are returned as above, and the first
       meshlet waits for the view enable. The engine's cores and dispatcher take
       the same reset: the link senders' credit counts go to zero and the
       dispatcher's sequence counter restarts at 0. Ring registers keep their
       values.
   * - ``rst_ring_n``
     - Returns the ring registers to their reset values and drops any frame in
       flight. ``ring_out`` is 8'h00 as sampled from the sixth ``clk_ring``
       edge after ``rst_ring_n`` falls until the reset ends, and the core copies
       of the view enable hold 4'hF by edge R+24. After a ring reset alone the
       ring-side copies of core values read 0 until the first handshake
       refreshes them, by edge R+24. Triangles keep flowing.
       The outside ring master keeps ``ring_in`` at 8'h00 during the reset and
       may start a frame at edge R+5 of ``clk_ring`` or later, where R is the
       first ``clk_ring`` edge at which ``rst_ring_n`` is high (two
       synchronizer stages, one cycle of synchronizer uncertainty and two
       distribution stages).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - SRAM read and write on one address
     - Cannot happen. A store location is written only while it is free and read
       only after its meshlet has been received in whole; it is freed only after
       its last read.
   * - View enable write against triangles in flight
     - A meshlet uses the value that the core side held when its first quad was
       read. Meshlets already being read keep their value.
   * - Ring access during a core reset
     - Served normally. Core-domain values read back are those of the last
       completed handshake, at most 16 ring cycles old, which may predate the
       reset.
   * - Ring frame during a ring reset
     - Lost; see Resets.
   * - Two partitions reporting the expected number
     - Cannot happen: one sequence number is given to one core.
   * - Turn hand-over
     - The next grant follows the end of the current turn. The old holder has
       cleared its flag when it issued its last pair, so it cannot issue for the
       next meshlet until its own next pulse.
   * - ``setup_ready`` low
     - The output FIFO fills, ``pair_stop`` rises, and the turn holder stops
       issuing. Pairs already issued enter the FIFO. No beat is lost or
       repeated.
   * - ``disp_ready`` low
     - Releases wait in the queue; with four waiting, no meshlet gets the turn.
   * - Input FIFO full
     - Cannot overflow: the core sends only with a credit.
   * - Stores or meshlet table full
     - The input FIFO stops draining, credits stop, and the core waits.
