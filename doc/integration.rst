Integration notes
=================

These notes are for the team that places the meshlet primitive assembler in a
shader engine. The block is ``mpa_top``; doc/interface.rst is the contract for
every port and register, and doc/plan.rst gives the design and its budgets.

Status
------

The partition is routed and has had two full sign-off runs; the top has scan
and a clock tree but does not route yet (its east end overflows), and neither
level is signed off. The figures here come from the runs in runs/README.rst and
are estimates. signoff/pending lists what is open.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 658.8 x 295.9 um (runs/top_place_3)
   * - signal layers
     - M2 to M7; the partitions use M2 to M6
   * - power
     - straps on M8 and M9; feed points from the engine's bumps
   * - north edge
     - ``ms_*`` of cores 0 to 3, each over its partition
   * - south edge
     - ``ms_*`` of cores 4 to 7, each over its partition
   * - east edge
     - ``setup_*``, ``ring_out``, ``scan_out``, ``scan_in[7:0]``
   * - west edge
     - ``disp_*``, ``ring_in``, ``clk_core``, ``clk_ring``, ``rst_core_n``,
       ``rst_ring_n``, ``scan_en``, ``scan_in[55:8]``

Place the setup unit's receiving registers close to the east edge: the setup
link leaves the block only 311 ps of the 889 ps period, and its budget counts
from the mean clock arrival at the registers on both sides.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz) and ``clk_ring`` (200 MHz) are asynchronous. Both
resets are asynchronous at the ports and synchronized inside. The block expects
the engine's cores, dispatcher and setup unit to take the same core reset, and
the interface specification gives the rules that keep them in step:

- each core's link sender is out of reset by edge R+15 of ``clk_core`` and
  counts no credit before edge R+6, where R is the first edge at which
  ``rst_core_n`` is high;
- the setup unit and the dispatcher ignore ``setup_valid`` and ``disp_valid``
  until edge R+6;
- the ring master holds ``ring_in`` at 8'h00 during a ring reset and starts a
  frame no earlier than edge R+5 of ``clk_ring``.

Scan
----

The block has 56 scan chains (eight of the top's own, six for each partition),
at most 1,500 flops each, shifted at 100 MHz with ``scan_en`` high.
``scan_en`` is also the test enable of every clock gate, so it must be low in
functional operation. Chains 0 to 6 of the top are on ``clk_core`` and chain
7 on ``clk_ring``; chain 8 + 6p + k is chain k of partition p, whose chains 0
to 4 are on ``clk_core`` and chain 5 on ``clk_ring``. Every stage of a chain
inverts (the scan flop has only an inverted output), so a chain of odd length
delivers its input inverted. The chain lists are written to
reports/.../scan_chains.txt of each level's build.

Hand-off views
--------------

``make part-abstract`` writes the partition's abstract LEF and its SS, TT and
FF timing models into build/mpa_part/views/, each corner in a session of its
own and from an SDC without ``set_driving_cell``, together with the mean clock
latency at its registers for each corner. From the routed partition it also
copies the GDS, final netlist, SPEF and SDC there. The top's clock trunk is
balanced against that latency, so the views must come from the same partition
database as the top's tree. The block's own GDS, netlist and SPEF follow from
``make top-final``.
