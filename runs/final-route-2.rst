Second clock tree and global routing of the final revision, run final-route-2
=============================================================================

``make REVISION=final build/darbuka_ni_final/6_1_grt.odb`` on the RTL patch of commit ba1c8c1, in
which the link is written a cycle late from registers and the link table is read in two steps, on
2026-12-21 with 8 threads. It was stopped during repair on the global routes.

=========================================  ===============================  ===============================
Step                                       final-route-1                    final-route-2
=========================================  ===============================  ===============================
synthesized cells, flops                   62,712, 16,145                   63,903, 16,383
placed cells, utilization of the L         70,435, 58.5%                    72,118, 59.3%
placed, setup WNS / TNS at SS              -16.3 ps / -77 ps                -43.3 ps / -732 ps
tree built                                 -149.7 ps, hold -62.5 ps         -163.1 ps, hold -77.3 ps
after the three repair passes              +10.1 ps, hold +3.3 ps           +10.1 ps, hold +7.2 ps
global routing time                        371 s                            1,808 s
global route, before repair                -232.6 ps / -82.4 ns,            -390.0 ps / -40.5 ns,
                                           hold -60.3 ps                    hold -339.3 ps
=========================================  ===============================  ===============================

The global router needed all 50 of its extra iterations to clear the overflow, and the paths show
where it detoured. The worst setup endpoints were ``lookup_slot`` and the new group registers
``lookup_groups`` of the read (-390.0 ps and -355.1 ps), and the worst hold endpoints were the
link registers of one slot, ``u_dispatcher.g_link[98].link[*]`` (-339.3 ps), whose gated clock came
about 300 ps late. The two-step read does not shorten the wires through the table, and the table's
region, which already held the worst congestion in final-route-1, now also held the group
registers. Estimated with placement parasitics after the tree, the same design met setup by
10.1 ps, so the cause is the routing around the table, not its logic depth.

The next run (final-route-3) spreads the 3,072 link registers and their 128 clock gates for
placement by a padding of 10 sites on each side (setting ``LINK_TABLE_PADDING``, 0 for the base).
