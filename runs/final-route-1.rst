First clock tree and global routing of the final revision, run final-route-1
============================================================================

``make REVISION=final build/darbuka_ni_final/6_2_route.odb`` on the placement of run final-place-2
(RTL patch of commit fe0e088), on 2026-12-21 with 8 threads beside the base's runs. It was stopped
at the start of detailed routing, because the repaired global routes missed the clock by 141 ps.

=========================================  ================================
Step                                       Setup WNS / TNS, hold WNS at SS
=========================================  ================================
tree built                                 -149.7 ps / -26.1 ns, -62.5 ps
repaired at SS, FF and SS again            +10.1 ps / 0, +3.3 ps
global route                               -232.6 ps / -82.4 ns, -60.3 ps
repaired on the global routes              -141.1 ps / -12.4 ns, +3.1 ps
=========================================  ================================

The global router ended without overflow, but the wire length rose to 868,365 um, 45% above the
base's 598,743 um for 33% more cells, and it needed its extra iterations to clear overflow. A
second global routing of the same database in a session of its own (setup -119.7 ps, TNS -8.9 ns)
gave these worst endpoints:

* the clock gate enables of the link registers (``ICGx1`` ``ENA``, up to -119.7 ps), from a source's
  count through the tail multiplexer and the slot decode, with a 50 um wire into the table,
* the next head registers ``second_fields`` and ``second`` of every source (up to -98.0 ps), from
  ``lookup_slot`` through the 128-to-1 read of the link table and back, about 100 um of wire,
* the same-line hold flags ``u_reorder_buffer.g_source[*].hold`` (up to -109.4 ps), from
  ``enqueue_hash`` across the block to the reorder entries' hashes in the east and back,
* ``link_out_data`` (up to -54.5 ps).

The congestion map shows the cause of the first two: the 3,072 link registers, their clock gates and
the read tree form the block's most congested region, about 50 by 45 um west of the dispatcher's
per-source registers. The link is now written a cycle after its request joins, from registers, and
the lookup reads the table in two steps with group registers beside the table (section "Final
revision" of the design plan). The hold flag paths are the base's and were not changed.

The map is ``doc/figures/final_congestion_route1.png``, drawn by ``flow/pictures.tcl`` from the run's
database.

Not run: detailed routing, ECO, sign-off.
