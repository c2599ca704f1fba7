Runs
====

Each run that decided something has a folder here with its picture and report
excerpts, and a record below. Figures come from the flow's own reports
(reports/asap7/NAME/base/) at 4 threads. Every timing figure is at the SS corner
with ideal clocks and placement parasitics, and rests on the fakeregfile macros'
typical-only view with a 10% derate, so it is an estimate. Scan flops are not
inserted yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - part_place_1
     - ``mpa_part``
     - detailed placement
     - -68.6
     - -34.13
     - -17.0 (before the tree)
     - 3 (estimate)
     - not routed
     - core 15,533 um2, 52.8%
   * - part_place_2
     - ``mpa_part``
     - detailed placement
     - -61.5
     - -11.80
     - -14.9 (before the tree)
     - 5 (estimate)
     - not routed
     - core 15,533 um2, 53.0%
   * - part_place_3
     - ``mpa_part``
     - detailed placement
     - -25.0
     - -1.49
     - -10.6 (before the tree)
     - 5 (estimate)
     - not routed
     - core 15,533 um2, 52.9%

part_place_1: first placement of the real partition
---------------------------------------------------

The first synthesis of the full RTL gave 26,292 cells and 5,142 flops, with
3,599 um2 of cells and 4,307 um2 in the 18 macros. The core was sized from that
area at 52% (123.98 x 125.28 um) and placement reached 52.8%.

Every path met at placement except the partition's ``pair_data`` outputs, 805
endpoints at -68.6 ps. The partition keeps 178 ps of the period on this port
(its output delay is 711 ps), 151 ps after uncertainty::

    u_vertex_path/u_pair_out/g_gate[7].copy -> pair_data[451]
    DFFHQNx3 clock-to-Q 93, BUFx10 driving 28 loads 49, NOR2 39, port buffer 39
    arrival 219.6 ps, required 151 ps

Each of the 12 copies of the send flag gated 64 output bits, and the fanout had
to be buffered. Putting the pins in index order, so each copy's pins sit
together, only moved the slack to -65.9 ps and raised wirelength by 9%, so the
cause was the copy count and not the pin order.

part_place_2 and part_place_3: more copies of the send flag
-----------------------------------------------------------

With 32 copies (each a triangle's three slots over 8 bits, 24 gates) the
resizer still put a BUFx6f on every copy (-61.5 ps). With 64 copies (4 bits, 12
gates) the path is::

    DFFHQNx2 clock-to-Q 66.5, BUFx5 52.5, NOR2x1 19.2, port buffer BUFx2 37.3
    arrival 176.0 ps, required 151 ps, slack -25.0 ps

That is 2.8% of the period, inside the 5% allowed at placement. The 52 extra
flops cost 0.3 points of utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - part_place_1
     - part_place_3
   * - WNS (ps)
     - -68.6
     - -25.0
   * - TNS (ns)
     - -34.13
     - -1.49
   * - cells
     - 28,249
     - 28,303
   * - flops
     - 5,142
     - 5,194

Left for the clock-tree and repair stages: the remaining buffer on each copy and
the port buffer are the obvious places for SLVT (0% SLVT now). The next tightest
register path is ``u_link_rx/free_quads`` at +27 ps, which scan's mux will eat
into.
