Routing, run route-1
====================

Global and detailed routing, fill and the GDS stream of the design of run cts-3, on commit a2f957b
for the routing stages and 0601010 for fill, on 2026-12-21 with 8 threads. Routing uses M2 to M7,
with clock nets on M4 and above.

Global routing
--------------

The global router reserves half of the M2 tracks, which also carry the cell pins and rails, and a
quarter of those on M3 to M7. It ended with no overflow on any layer:

=====  ===========  ==============  ========
Layer  Usage        Overflow (H/V)  Note
=====  ===========  ==============  ========
M2     39.9%        0 / 0
M3     34.9%        0 / 0
M4     28.6%        0 / 0
M5     13.5%        0 / 0
M6     31.7%        0 / 0
M7     1.9%         0 / 0           power mesh every 5.4 um
total  25.4%        0               605 mm of wire
=====  ===========  ==============  ========

The congestion picture of this run (``make pictures``, doc/figures/congestion.png, since drawn again
on later builds) showed the logic at 60 to
80% of its resources, densest between the request bank and the inner corner of the L. The notch
and the macros are drawn at 100% because they have no routing resources of their own.

On the global routes, setup at SS fell from +10.3 ps after the tree to -37.6 ps (TNS -612 ps), on
the reorder buffer's completion search (``complete_flag_head``, ``bank_write``, ``r_matched``)
and on the enables of clock gates, and hold to -13.5 ps on scan links. The stage now repairs on the
global routes and reroutes what it moved, with 67 setup endpoints repaired, 13 buffers and 58 hold
cells added:

::

    route: global route, default setup WNS -37.6 ps TNS -612 ps, hold WNS -13.5 ps
    route: repaired on global routes, default setup WNS 10.2 ps TNS 0 ps, hold WNS 2.6 ps

Detailed routing
----------------

The router took 2,599 s and seven passes to reach no violations, with 489 mm of wire and 624,264
vias. No antenna violation was found afterwards, so no antenna round ran.

=====  ==========
Pass   Violations
=====  ==========
0      16,528
1      2,410
2      1,687
3      51
4      6
5      6
6      0
=====  ==========

The first fill stopped, because the list held only RVT fill cells and LVT cells need LVT fill for
their implant layer. Fill now runs as a stage of its own with the fill cells of all three
threshold voltages. The GDS (84.6 MB) is streamed by KLayout from the final DEF with the kit's cell
layouts. Each register file is kept as an empty cell, because the kit has no layout for it.
